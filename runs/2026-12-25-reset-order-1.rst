Testbench: the ``registers`` run releases the three resets in one instant (runs reset-order-1, bench-10, gatesim-eco-1, rate-switch-4, ci-19)
=============================================================================================================================================

A one-line fault in ``cfg_regs``, the reset value of the ``clk_core`` copy
of ``PORT_ENABLE`` changed from 0xFFFF to 0xFFFE, passed every run of the
test command at commit 10fe2a1. Commit f9a4435 adds the test that it
lacked; the RTL is unchanged.

Cause
-----

``cfg_regs`` keeps ``clk_core`` copies of ``PORT_ENABLE``,
``RETRY_TIMEOUT`` and ``GROUP_WAIT``. They take their reset values while
the register block's reset is asserted, and after its release the block
sends its settings once (state ``BOOT``), through the toggle handshake into
``clk_core``. ``tx_partition`` and the port state of ``tx_path`` load the
enabled ports from the ``clk_core`` copy while the core reset is asserted.
Every run released ``rst_cfg_n`` first, ``rst_pcs_n`` 37 ns and
``rst_core_n`` 78 ns after it. A trace of the faulty copy in a scratch copy
of the repository, with a print of the copy and of its reset added there
(``DBG`` lines, times in ps, ``workload`` run of the bench of 10fe2a1),
shows the transfer arriving 25.5 ns after ``rst_cfg_n`` (released at
150 ns), before ``rst_core_n`` is released at 228 ns:

.. code-block:: text

   [                   0] DBG port_enable=0000 settings_rst_n=0
   [              470500] DBG port_enable=fffe settings_rst_n=0
   [           166086500] DBG settings_rst_n=1
   [           175496500] DBG port_enable=ffff settings_rst_n=1

The transmit side therefore never saw the copy's reset value. In the
``resets`` run the copy takes its reset value during the register reset
alone, but the transmit side loads it only in a core reset, and each core
reset there comes after the transfer, so no run could show the fault.

Test
----

The ``registers`` run now releases ``rst_cfg_n``, ``rst_pcs_n`` and
``rst_core_n`` in one instant, as at power-on; the other eleven runs keep
their order. The transfer then reaches the copy about 27 ``clk_core``
cycles after the release, when the core side has left reset, and the
transmit side takes its enabled ports from the copy's reset value. The
run's ``link_up`` waits for every port's restart handshake, so a port whose
bit resets low never restarts and fails the run.

Run reset-order-1 built the bench with the sign-off command's own build
commands (the ``.cmd`` files of its bench check) in a scratch clone outside
the repository, once on the RTL of f9a4435 and once with the faulty reset
value, and ran the ``registers`` run from seeds 1 to 8, each from zero,
all-ones and random starts (``+verilator+rand+reset+0``, ``1``, ``2``):

.. list-table::
   :header-rows: 1

   * - RTL
     - bench
     - result
   * - faulty reset value
     - 10fe2a1, all twelve runs (``signoff run --only design,bench``)
     - ``PASS  bench  18 of 18 items passed``: the fault passes
   * - faulty reset value
     - f9a4435, ``registers``, 24 runs
     - 24 of 24 fail: ``ERROR port 0: restart handshake not complete``
       at 8.56 to 8.57 us, then ``BENCH FAIL``
   * - f9a4435
     - f9a4435, ``registers``, 24 runs
     - 24 of 24 pass (``link up on 16 ports`` at 4.80 us); for each seed
       the output is the same line for line from the three starts

The trace above came from a print in the scratch copy's RTL; the runs of
the table were built without it.

Sign-off command and other runs on the new bench
------------------------------------------------

``make bench`` in the repository's folder, on the bench of f9a4435 (run
bench-10): lock, design, bench, coverage and mutants pass, with the same
five survivors as run release-6 and the same bench figures.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        18 of 18 items passed, 58 s
   PASS  coverage     3 of 3 items passed, 76 s
   PASS  mutants      2 of 2 items passed, 713 s
         all: 90 % (at least 85), 27 of 30 caught
         control: 90 % (at least 70), 18 of 20 caught
         survivors 9, 21, 25 (all), 105, 108 (control)
   figures: bench_rx_gbps=200.09 bench_fec_latency_cycles=73 bench_tx_rate_4_ports_pct=49.8 bench_tx_rate_16_ports_pct=14.6

Lines 99.37% (1,879 of 1,891) and branches 98.05% (754 of 769). The twelve
runs' simulated wall times add up to 29.4 s, 1.6 s of them in
``registers``.

The machine had been replaced, so ``make views-fec_channel eco-keila_fec``
rebuilt release 1.3's layout from a clean clone of 10fe2a1, whose layout
inputs equal those of 8bd030d. The ECO swapped or added 268 cells, as in
run release-6. A plain ``make eco-keila_fec`` from the empty build stopped
at the top's clock stage: ``cat: build/fec_channel/views/fec_channel_fast.lib:
No such file or directory``. The stage's stamp reads the partition's fast
view, which is not among its prerequisites, and ``make signoff`` builds
that view first through the partition's sign-off; the missing prerequisite
is not fixed here.

``signoff run signoff/keila_fec_eco.toml --only gatesim -j 8`` on that
layout with the bench of f9a4435 (run gatesim-eco-1): every run passes on
the synthesized and the ECO'd final netlist from seeds 1 to 3 and from all
ones. Both ``registers`` logs read ``link up on 16 ports`` after the
release in one instant.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 792 s

``make rate-switch`` (run rate-switch-4), whose runs copy the bench with
their own runs added: ``rate: PASS: 5 cases``.

``.ci/run`` from a clean clone of a87a543 with an empty home folder (run
ci-19): ``11 passed, 0 failed`` in 1,146 s, with the mutant check's same
five survivors. The clone had no locked limits beside it, so its lock
check read N/A; in the repository's own folder the lock check passed in
run bench-10.

Not run on the new bench: a whole ``make signoff`` and the four-state
simulator. Release 1.3 stays the sign-off of 8bd030d (run release-6); the
layout and every layout check are unchanged.

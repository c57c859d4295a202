Testbench: latency comparison, open-group time-out and reply verdict bound (run bench-9)
========================================================================================

The top's gate-level runs failed from seed 3 only, in ``latency`` and
``replay`` (run gatesim-fix-1), and an older RTL failed ``resets`` on the
same seed. Each miss came from the testbench, not the design (reviews P5,
P13 and P14). Commit 4eeefdc changes the three checks, and the RTL is
unchanged.

Causes and fixes
----------------

Latency (P5). Each mode's rounds began wherever the previous step left
``clk_pcs``, so the bus's idle cycle fell on other codewords in the two
modes. In the bench's strict turn the idle cycle always takes port 3's beat,
and inside a codeword it moves port 3's rows by four cycles. From seed 3
that put another port's row ahead of one codeword's last row in mode B
only. The run now locks ``clk_pcs`` half a ``clk_core`` period after
``clk_core`` in each mode, starts the rounds 172 ``clk_pcs`` cycles after
an idle cycle, counts the start gates in ``clk_pcs`` cycles, and only then
sets the 300 ppm offset. Both modes therefore see the same traffic from the
same phase, the next idle cycle falls between port 3's fourth and fifth
codewords, and each mode still sweeps one full turn of the crossing phase.
The comparison stays exact.

Open-group replay (P14). Port 1's slow random traffic gave a replay after
an open group on most seeds, but from seed 3 its retry timer ran out just
after a full group had closed. Port 1 now sends one flit whose acks are
lost and a second flit ``RETRY_TIMEOUT`` less half a ``GROUP_WAIT`` after
it, so the time-out finds the second flit's group open. The check is made
on that step alone. The slow random traffic follows as before.

Reply verdict bound (P13). The bound was ``GROUP_WAIT`` plus 1,000 cycles,
and the interface lets the verdict wait for the open group and ride the
next one. The bound is now the reply's decode time (200 ``clk_core``
cycles in mode A, 400 in mode B), the open group and the next one at
``GROUP_WAIT`` plus 200 cycles each, and 24 quiet cycles: 1,648 cycles at
the default ``GROUP_WAIT`` of 512 in mode A. The verification plan gives
the steps.

Results
-------

The twelve runs passed on the RTL from seeds 1 to 8 in Verilator (96 of
96, 17 to 21 s a seed with four seeds side by side) and from seeds 1 and 3
in the four-state simulator. The gate-level check passed every run from
every start on the release netlists, copied from the release build. Its one
failed item asked for the pending row to go, which this run removes:

.. code-block:: text

   FAIL  gatesim      24 of 25 items passed, 1006 s
         fail pending/*: nothing fails under the pending row keila_fec:gatesim: remove the row

.. code-block:: text

   final/run.test=latency.seed3: mode A latency: worst 73 clk_fec cycles over 20 codewords
                                 mode B latency: worst 73 clk_fec cycles over 20 codewords
   final/run.test=replay.seed3:  REPLAYS reads 4, 4 seen on txo, 3 after an open group

.. list-table::
   :header-rows: 1

   * - case
     - before (bench of commit 4babf15)
     - after (commit 4eeefdc)
   * - ``latency``, seed 3, RTL
     - 73 in mode A, 75 in mode B: fails
     - 73 and 73: passes
   * - ``latency``, seeds 1 to 8, RTL
     - seed 3 fails
     - 73 and 73 on every seed
   * - ``replay``, seed 3, RTL
     - no replay after an open group: fails
     - 3 replays after an open group: passes
   * - ``resets``, seed 3, RTL of commit 37dcb5f
     - port 6 without a verdict for 1,513 cycles: fails
     - verdict after 1,569 cycles against 1,648: passes
   * - longest reply verdict on the current RTL, every run but
       ``latency``, seeds 1 to 4
     - 1,440 cycles against 1,512
     - 1,440 cycles against 1,648
   * - gate-level, 12 runs from 4 starts on both netlists
     - 92 of 96 (``latency`` and ``replay`` from seed 3)
     - 96 of 96

Each changed check still fails on a scratch copy of the RTL, outside the
repository, that carries a fault in the behaviour it checks (seeds 1 and
3 each):

.. list-table::
   :header-rows: 1

   * - fault
     - run
     - result
   * - the beat FIFO shows a corrected beat one ``clk_fec`` cycle late in
       mode B only
     - ``latency``
     - fails: 73 cycles in mode A, 74 in mode B
   * - the retry time-out waits until no group is open
     - ``replay``
     - fails: no replay began while a group was open
   * - a running port that takes a reply owes no ack E - 1
     - ``resets``, ``restart``
     - fail: port 14 without a verdict for 1,649 cycles after a reply

Bench, coverage and mutants
---------------------------

``signoff run signoff/keila_fec.toml --only lock,design,bench,coverage,mutants
-j 4`` on commit 1bd22bd gives the same survivors as run bench-8:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 50 s
   PASS  coverage     3 of 3 items passed, 168 s
   PASS  bench        18 of 18 items passed, 170 s
   PASS  mutants      2 of 2 items passed, 1044 s
   figures: bench_rx_gbps=200.09 bench_fec_latency_cycles=73 bench_tx_rate_4_ports_pct=49.8 bench_tx_rate_16_ports_pct=14.6

.. list-table::
   :header-rows: 1

   * - item
     - run bench-8
     - run bench-9
   * - coverage, lines and branches
     - 99.4%, 98.3%
     - 99.4%, 98.0%
   * - mutants, all modules (bar 85%)
     - 27 of 30, survivors 9, 21 and 25
     - 27 of 30, survivors 9, 21 and 25
   * - mutants, control logic (bar 70%)
     - 18 of 20, survivors 105 and 108
     - 18 of 20, survivors 105 and 108

Branch coverage reads 754 of 769 points. The RTL has changed since run
bench-8. A line and branch coverage build of the current RTL in Verilator,
run once with the bench before and once with the bench after this change
(twelve runs each, default seed), covers the same RTL points.

The ``latency`` run waits up to 4,096 ``clk_pcs`` cycles for the idle
cycle in each mode and now simulates about 13 us more, which adds well
under a second to the twelve runs.

Not checked
-----------

The gate-level check was not run again after the pending row was removed,
because its one failed item was that row. The longest reply verdict was
read with a probe in a scratch copy of the bench. Every reply to a running
port comes in mode A, at a link-up or in the restart cases, so the bound's
mode B term is not exercised.

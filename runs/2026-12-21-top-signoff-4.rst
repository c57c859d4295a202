Whole sign-off run of the top on run top-route-4
================================================

``signoff run signoff/keila_fec.toml -j 8 --record`` on the layout of run
top-route-4 (flow of commit 70547ce, frozen RTL of commit 4f8c600), after
the partition's whole run fec-signoff-4 had passed on the same partition
GDS. It ran from 16:18 to 19:22, 3 hours 4 minutes, most of it in the
single-threaded timing audits of the three modes (about 30 minutes each)
and the DRC (55 minutes). It recorded 17 figures into
``runs/signoff.csv``.

.. code-block:: text

   PASS  lock, size, structure, design, bench, coverage, equiv, crossings, rtl, grid,
         placement, mutants, lvs, parasitics, electrical, corners, power, exceptions,
         sdc, routing, levels, goals
   OPEN  gatesim      20 of 24 items passed
         fail synth/test=latency, final/test=latency: from seed 3, latency differs
              between modes: 73 clk_fec cycles in A, 75 in B
         fail synth/test=replay, final/test=replay: from seed 3, no replay began
              while a group was open
   OPEN  slack        64 of 66 items passed
         fail setup/mode_a/SS: -0.020897 ns, rxf_ready to
              u_rx_path.u_rx_arbiter.rxf_data[188]; 68 of 37361 endpoints miss, by 0.4007 ns in all
         fail setup/mode_b/SS: -0.048897 ns, rxf_ready to
              u_rx_path.u_rx_arbiter.rxf_data[188]; 329 of 37381 endpoints miss, by 5.424 ns in all
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 2.7196 % (at most 2), 19 mV at g_channel[2].g_fragment[0].u_fragment.u_macro
         fail drop/VSS: 2.6426 % (at most 2), 18.5 mV at g_channel[2].g_fragment[0].u_fragment.u_macro
         note: static, with ideal supplies: VDD over its 24 pin shapes on M9; VSS over its 25 pin shapes on M9
   FAIL  drc          3 of 4 items passed    fail pending/*: nothing fails under the pending row keila_fec:drc
         note: the deck ran on 350 of the die's 1749 windows; --seed draws others
   FAIL  constrained  26 of 27 items passed  fail pending/*: nothing fails under the pending row
   FAIL  clocks       27 of 28 items passed  fail pending/*: nothing fails under the pending row
   FAIL  macros       15 of 16 items passed  fail pending/*: nothing fails under the pending row
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL keila_fec (not signed off): 22 passed; failed: macros, drc, clocks,
   constrained; open: gatesim, ir, slack; not applicable: frozen, antenna, rebuilt,
   faults, record

The four failed checks failed only on their pending rows: DRC, the
constraint coverage, the clock checks and the macro checks passed every
item of their own, and their rows, written before any whole run had
reached them, were stale. The rows are removed after this run; with them
gone the same results give SIGNOFF OPEN (gatesim, slack and ir open). That
verdict was not confirmed by another run: the DRC and the timing audits
alone take about two and a half hours. The DRC judged 350 of the die's
1,749 windows, which the command draws.

.. list-table::
   :header-rows: 1

   * - figure
     - this run
   * - setup, SS, mode A / mode B / scan shift
     - -20.9 / -48.9 / +4,279.8 ps
   * - hold, worst (FF, mode A and scan shift)
     - +9.5 ps
   * - clock latency, skew (the top's own registers)
     - 750.3 ps, 733.1 ps
   * - port skew, clock slew
     - 30.0 ps, 24.4 ps
   * - power, workload (partitions counted with their own run)
     - 319.1 mW
   * - static IR drop, VDD / VSS
     - 2.72% / 2.64% (limit 2%)
   * - cells placed at the top, at all levels
     - 99,649, 312,205
   * - utilization
     - 61.5%
   * - router and DRC violations
     - 0, 0
   * - lines and branches covered
     - 99.4%, 98.4%
   * - mutants killed, all / control
     - 86.7% / 80.0%

Flat timing of the same layout (``make check-flat-timing``, run
top-route-4) reads worse: mode A -38.1 ps and mode B -65.1 ps at SS, on
other paths (a beat FIFO's ``clk_fec2`` write pointer into ``clk_core``
read data, and a channel switch's core request into a lane's
``lane_phase``). The two runs time the layout differently: the sign-off
run with its own extraction and each partition as its Liberty view, the
flat run with the flow's extraction and both netlists with their
parasitics. Both are listed in ``signoff/pending``.

``make check-ir-share`` read this run and the partition's run
fec-signoff-4. It stopped at first with "the ir check did not run
(open)", because it took only a passed or failed check as one that had
run; a check that is open has run and has its figures. With that fixed it
gives its verdict:

.. code-block:: text

   ir: keila_fec VDD: 2.720% ABOVE its share of 2%
   ir: keila_fec VSS: 2.643% ABOVE its share of 2%
   ir: VDD: 2.720 + 0.327 = 3.046% ABOVE 3%
   ir: VSS: 2.643 + 0.308 = 2.951% within 3%
   ir: FAIL: keila_fec VDD 2.720% above 2%; keila_fec VSS 2.643% above 2%; VDD sum 3.046% above 3%

Its fault target still fails as it must (the partition's VDD set to 2.000%
at one pin: sum 4.720%).

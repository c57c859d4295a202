Gate-level runs and the review's open functional findings
=========================================================

The top was synthesized from the RTL of commit ba138cc (the verdict queue of
review P8 and the writer's abort count of review P9), and the sign-off
command's gate-level check ran on that netlist from all ones and from three
random starts, as the whole sign-off runs it. It ran again on the netlist of
commit 5b29323, which adds the abort of a late start (run
gatesim-findings-2), with the same result, and the excerpts below are from
that run. No final netlist was built, so the check's final half could not
run and reads open. The other runs named in the design review were made on
the RTL with the testbench of the repository, or with a copy of it outside
the repository that prints more or drives one case.

.. code-block:: text

   OPEN  gatesim      10 of 13 items passed, 628 s
         error final/build: files.def: there is no file build/keila_fec/final/final.def
         fail synth/test=latency: fails from seed3: [22.171 us] ERROR latency differs
              between modes: 73 clk_fec cycles in A, 75 in B
         fail synth/test=replay: fails from seed3: [20.376 us] ERROR no replay began
              while a group was open
   PASS  size         2 of 2 items passed (synth_cells=49064)
   PASS  bench        18 of 18 items passed, 54 s
   figures: bench_rx_gbps=200.09 bench_fec_latency_cycles=73
            bench_tx_rate_4_ports_pct=49.8 bench_tx_rate_16_ports_pct=14.6
   PASS  coverage     3 of 3 items passed, 98 s
   PASS  mutants      2 of 2 items passed, 1139 s (8 survivors, the same
                      as in run top-signoff-4, none in the changed RTL,
                      and the same on commit ba138cc)
   PASS  sdc, constrained, exceptions (early run on the synthesized
         netlist: 68,537 timed endpoints, 36 exceptions)

Causes
------

The misses from seed 3 follow the testbench, not the start state. The
simulator seed sets both the random start and the bench's own choices (the
phase of ``clk_pcs``, data, traffic). With the seed fixed, every run gives
the same output line for line from zero, all-one and random starts, on the
RTL before the fixes and at commits ba138cc and 5b29323 for all twelve runs
and seeds 1 to 3 (run start-compare-1, 72 comparisons each) and on this
netlist for ``latency``, ``replay`` and ``resets`` from seed 3.

Latency (P5). A codeword's count moves by one cycle with the crossing's
phase, and in these runs by two more when its last row arrived while the
syndrome reader was feeding another port's row. The bus's idle cycle, one in
4,096 ``clk_pcs`` cycles, falls on other codewords in the two modes, and
with seed 3 it moves one mode B codeword's last row behind another port's
row: 52 cycles from the descriptor to the first corrected group against 49
or 50 for the others. The design's counts are the same in both modes for the
same traffic. The specification now states how the latency is measured and
compared.

.. list-table:: Worst first-flit latency in clk_fec cycles, seed 3
   :header-rows: 1

   * - run
     - case
     - mode A
     - mode B
   * - latency-phase-1
     - ``clk_pcs`` start phase swept over 20 values
     - 73 at every phase
     - 73 (6 phases), 74 (6), 75 (8)
   * - latency-idle-1
     - bus idle cycle left out, four phases
     - 73
     - 73
   * - latency-idle-1
     - idle cycle at one of five places, same in both modes, four phases
     - 73 to 75
     - 73 to 75

Port 6 without a verdict (P13). On the RTL of commit 37dcb5f, from which run
top-route-1's netlist was made, ``resets`` from seed 3 fails as it did on
that netlist (run p13-trace-1). A reply reached port 6 while a data group
without a verdict was open. The owed verdict rode the next group, whose
first flit left 676 cycles after the reply, and the peer saw it when that
group closed at ``GROUP_WAIT``, about 1,570 cycles after the reply ended,
against the 1,512 that the bench allows. The interface allows this.

No replay while a group is open (P14). Port 1's retry timer expired six
cycles after its tenth flit had completed a group, so the replay began a new
group as it should, and the run had no other replay (run p14-trace-1).

Fixes
-----

Lost verdict of a neighbour (P8). A writer drop reaches its lane as one beat
that can follow the last beat of the codeword before it in the next cycle.
The verdict queue kept one verdict per channel between the channel's turns,
so the second verdict overwrote the first. The queue now holds four.

Merged aborts (P9). The same overwrite lost verdicts in the overload, and a
port's waiting abort was one bit, so codewords of a port dropped while the
descriptor FIFO stayed almost full shared one abort and one nak. Each port
now counts its waiting aborts. A late start, one that follows the end of the
port's codeword in the same beat after a gap, was dropped without any abort,
and now adds to that count too.

.. list-table:: Drops and verdicts, before and after the fixes
   :header-rows: 1

   * - run
     - case
     - before
     - after
   * - p8-cut-1
     - five port 9 codewords cut while port 10 is busy, seeds 1 to 3
     - 83, 85 and 84 of port 10's 87 verdicts
     - 87 of 87
   * - p9-overload-1
     - ``rate_switch`` overload (2 us), lane verdicts lost in the queue
     - 1 or 2 each in channels 2 and 3
     - 0
   * - p9-overload-1
     - 10 us overload, channel 0: drops, drop verdicts
     - 93, 79
     - 93, 93
   * - p9-overload-1
     - 30 us overload, channel 0: drops, drop verdicts
     - 268, 250
     - 268, 268
   * - bench-findings-1
     - the twelve runs, seed 1
     - pass (200.09 Gb/s, 73 cycles, 49.8% and 14.6%)
     - pass, same figures
   * - gatesim-findings-1
     - gate-level, 12 runs from 4 starts
     - 46 of 48 (run top-signoff-4)
     - 46 of 48, the same two, on both netlists
   * - late-start-1
     - one start after a gap on port 5
     - 101 of 102 verdicts
     - 102 of 102
   * - gatesim-findings-2
     - sign-off cell count
     - 47,523
     - 49,064 (limit 51,000; 48,941 on commit ba138cc)

At most three aborts waited on one port in the 30 us overload, against the
count's 15. The queue keeps five verdicts of one channel in consecutive
cycles, which a unit test outside the repository confirmed (six at one a
cycle overflowed it at the turn phase tried). The receive unit benches pass
(20 of 20) and the four-state reset check passes.

Not checked
-----------

The final netlist, equivalence, timing and layout of the changed RTL were
not run; the fixes add 1,541 cells to the top. The testbench holds neither
the P8 case nor an overload that counts verdicts exactly, and its
``latency``, ``replay`` and ``resets`` checks still miss from seed 3 or have
the bound of P13. Codewords cut short on every port of a channel in quick
succession can still give more verdicts in a row than the queue holds. The
testbench sends no late start (one after a gap in the beat where the port's
codeword ends); the writer's fix for it was checked by a test outside the
repository only.

Whole sign-off of both levels from a clean checkout (runs release-2, release-3, record-probe-1, ci-8 to ci-12, yosys-read-probe-1)
===================================================================================================================================

``make -k signoff`` built both levels from a clean checkout into an empty
build folder linked under /var/cache, signed off the partition and started
the top's whole run (run release-2). That run was stopped in its top run,
because the checkout's ``signoff/pending`` still held the row of the top's
record of figures, which a run with ``--record`` fails on (run
record-probe-1). The row was dropped, and ``make -k signoff
RECORD=keila_fec`` ran again from a clean checkout of the new commit on the
same build (run release-3): the flows found their inputs unchanged and
rebuilt nothing but the GDS and the pictures, which run every time, and both
sign-off runs and the project's own checks ran whole. Both levels say
SIGNOFF PASS; every own check passes but the pulse width of the channel
clocks, which stands in ``signoff/pending``.

What ran, in order
------------------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what
     - result
   * - ci-8
     - 8b12316
     - ``.ci/run`` from a clean clone with an empty home folder
     - 11 passed, 0 failed, 971 s
   * - release-2
     - 8b12316
     - ``make -k signoff RECORD=keila_fec`` from a clean checkout, empty
       build
     - both levels to GDS; partition SIGNOFF PASS (28 checks, its record
       compared: 15 of 15); the top's run stopped after 28 minutes, with
       every check passed so far (size to mutants), once the probe below
       had shown that it would fail on the record row
   * - record-probe-1
     - 8b12316
     - ``signoff run signoff/fec_channel.toml --only size --record`` in a
       scratch clone with a row ``fec_channel:record`` added; then the
       same with the row removed six seconds after the start
     - ``FAIL record: nothing fails under the pending row
       fec_channel:record: remove the row`` both times: the pending list
       is read when the run starts
   * - release-3
     - 8dca8f3
     - ``make -k signoff RECORD=keila_fec`` from a clean checkout on the
       build of run release-2
     - SIGNOFF PASS at both levels; own checks pass but the pulse width
       (pending); 8811 s

The layout is that of run top-route-8 and of the release build (run
release-1): the top's synthesis netlist, its final netlist and DEF and the
partition's final DEF equal those of the release build byte for byte. The
size check counts 49,905 cells without buffers and ties (50,021 in its
``synth_cells`` figure); the synthesis log of the same netlist counts 50,045,
the figure that the records of the release runs gave.

The partition's run (release-3)
-------------------------------

.. code-block:: text

   PASS  slack        45 of 45 items passed      (setup +36.7 ps SS, hold +11.3 ps FF)
   PASS  gatesim      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        3 of 3 items passed        (21.9 mW)
   PASS  ir           2 of 2 items passed        (0.30% VDD, 0.26% VSS)
   PASS  mutants      2 of 2 items passed        (90%, 85% control)
   PASS  goals        1 of 1 items passed        (die 19,862 um2, at most 19,900)
   PASS  record       15 of 15 items passed
   SIGNOFF PASS fec_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's run (release-3)
-------------------------

.. code-block:: text

   PASS  size         2 of 2 items passed, 44 s        49905 cells (at most 51000), buffers and ties aside
   PASS  bench        18 of 18 items passed, 95 s
   PASS  coverage     3 of 3 items passed, 136 s       lines 99.4%, branches 98.0%
   PASS  equiv        6 of 6 items passed, 178 s
   PASS  crossings    16 of 16 items passed, 534 s
   PASS  gatesim      24 of 24 items passed, 712 s
   PASS  mutants      2 of 2 items passed, 1562 s      90%, 90% control
   PASS  lvs          7 of 7 items passed, 2044 s
   PASS  drc          3 of 3 items passed, 2175 s
   PASS  slack        66 of 66 items passed, 2883 s
     setup/mode_a/SS   0 ns (at least 0), u_tx_path.arrive_data[321]$_DFFE_PP_/QN to scan_lockup_6/D
     hold/mode_a/SS    0.04471 ns, u_clock_gen.g_channel[0].u_sleep.idle_count[4]$_SDFFE_PP0P_/QN to ...idle_count[9]$_SDFFE_PP0P_/SI
     setup mode B at FF +22.7 ps, mode A at FF +50.7 ps; hold +8.6 ps at FF in modes A and B
   PASS  power        5 of 5 items passed, 3041 s      318.1 mW on the workload, mode A, TT
   PASS  ir           2 of 2 items passed, 4592 s
     drop/VDD   0.83886 % (at most 2), 5.87 mV at clkbuf_leaf_106__017968_ (358.344, 33.75)
     drop/VSS   0.66014 % (at most 2), 4.62 mV at clkbuf_leaf_13__017968_ (209.466, 26.46)
   PASS  macros       15 of 15 items passed, 5637 s
   PASS  clocks       27 of 27 items passed, 6826 s
   PASS  constrained  26 of 26 items passed, 6827 s
   PASS  exceptions   3 of 3 items passed, 6827 s
   PASS  sdc          32 of 32 items passed, 6833 s
   PASS  routing      6 of 6 items passed, 7092 s
   PASS  goals        3 of 3 items passed              die 172,985 um2 (at most 173,000); 200.09 Gb/s; 73 cycles
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS keila_fec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures that it wrote replace those of run top-signoff-4 in
``runs/signoff.csv``: setup -48.9 ps to 0.0 ps, hold +9.5 ps to +8.6 ps,
47,523 to 50,021 cells from synthesis, 14,004 to 14,850 um2 of cells,
319.1 to 318.1 mW, 36 to 35 exceptions and 115,556 to 116,744 timed
endpoints. The transfer into the replay SRAMs and the lockup latch of the
transmit path meet setup with no margin (0.0 ps), as in run release-top-1.

The project's own checks (release-3)
------------------------------------

.. code-block:: text

   scan: PASS                                    (both levels; top chains 2239 to 4015 shifts)
   reset-x: PASS
   vt: PASS: SLVT is 0.4% of 71632 cells, within 28%
   vt: PASS: SLVT is 0.3% of 366831 cells, within 28%
   clock: PASS in mode_a, mode_b and scan_shift  (both levels, SS and FF)
     mode A, SS: clk_core 504.0 to 542.4 ps (skew 38.4), partitions' registers up to 545.8 ps, hierarchy 70.4 ps
     mode B, SS: partitions' registers up to 559.4 ps, hierarchy 71.7 ps
     scan shift, SS: scan_clk across both levels 496.1 to 566.5 ps, 70.4 ps
   power: standby is 0.1% of full load, limit 15%   (partition, 22.052 mW)
   power: standby is 12.8% of full load, limit 15%  (top, 141.004 mW)
   ir: VDD: 0.839 + 0.304 = 1.143% within 3%
   ir: VSS: 0.660 + 0.260 = 0.920% within 3%
   ir: PASS
   flat: mode        corner    setup ps   hold ps  unmatched  unconstrained  unlisted
   flat: mode_a      SS            -0.0      43.5          0             39         0
   flat: mode_a      FF            34.1       7.4          0             39         0
   flat: mode_b      SS            -0.0      43.5          0             19         0
   flat: mode_b      FF             6.1       7.4          0             19         0
   flat: scan_shift  SS          4195.7      43.5          0             16         0
   flat: scan_shift  FF          4536.6       7.4          0             16         0
   flat: PASS
   pulse: RESULT mode_a SS checked 26 misses 26 cell_misses 0
   pulse: RESULT mode_a FF checked 26 misses 26 cell_misses 0
   pulse: RESULT mode_b SS checked 34 misses 10 cell_misses 0
   pulse: RESULT mode_b FF checked 34 misses 10 cell_misses 0
   pulse: RESULT scan_shift SS checked 26 misses 0 cell_misses 0
   pulse: RESULT scan_shift FF checked 26 misses 0 cell_misses 0
   make: *** [tests/rate_switch/rate_switch.mk:48: check-pulse-width] Error 1

The pulse width misses are those of row ``pulse_width`` in
``signoff/pending``: in mode A the channel clock is ``clk_core`` itself,
whose phases are exactly 470.5 ps at the port, so every clock pin after a
real buffer reads below the figure (419.0 ps low phase at the partition
pins); in mode B the ten misses are the divider's clock pin and the four
``clk_core`` leg gates, which carry ``clk_core``, while the channel clock
pins read 899.7 ps and more. No cell's own pulse width limit fails. The
make run therefore ends with an error, on this check alone.

Continuous integration
----------------------

Run ci-8 ran ``.ci/run`` on commit 8b12316, the Makefile's new ``RECORD``
variable included: 11 passed, 0 failed, in 971 s.

Run ci-9 ran it on commit 829c565, with nothing else running, and failed in
52 s: the sign-off command's mutant check could not read the RTL, because
Yosys stopped in its OPT_CLEAN pass after flattening the top:

.. code-block:: text

   7. Executing OPT_CLEAN pass (remove unused cells and wires).
   double free or corruption (!prev)
   FAIL  mutants   error run: Yosys cannot read the RTL: double free or corruption (!prev)

Run ci-6 had stopped at the same pass. The probe yosys-read-probe-1 ran the
same Yosys script of that check 112 times outside the command, six to
fourteen reads at a time: with the shell's environment and with the CI
run's, beside 8 and 30 busy processes, and with and without Yosys's log. Every read passed. Yosys 0.69
runs on 15 threads on this machine unless ``YOSYS_MAX_THREADS`` says
otherwise (1 thread with the variable set to 1, seen in /proc), and a
double free in a pass that runs on threads fits a race between them. The
Makefile therefore exports ``YOSYS_MAX_THREADS = 1`` from commit 141d424.
The guard is not proven, because the crash was not reproduced; the sign-off
command and its checks are unchanged. Run ci-10 on commit 141d424 passed
11 of 11 in 891 s, the mutant check in 619 s against 662 s in run ci-8,
and the command's Yosys ran there on one thread. Run ci-11 on commit
42eb2e8, which adds only records and the README, passed 11 of 11 in 894 s,
and run ci-12 on commit 248fa82, with the new pending rows and the unit
bench case of review P11, passed 11 of 11 in 936 s.

The commits between 8b12316 and 141d424 change ``signoff/pending``,
``runs/signoff.csv`` and documents, which the CI runs do not use in a way
that changes their result: their sign-off runs are partial and leave out
the record check.

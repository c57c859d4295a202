Release runs of the closed clock trees (runs release-1, release-fec-1 to -3, fec-record-1, release-top-1)
=========================================================================================================

``make -k signoff`` ran from a clean checkout of commit 9ef2983 into an empty
build folder linked under /var/cache (run release-1), and the sign-off
command's release runs followed on the same build. The flows gave the
layout of run top-route-8 again: the same flat timing, clock tables and
scan chains.

What ran, in order
------------------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what
     - result
   * - release-1
     - 9ef2983
     - ``make -k signoff``: both levels to GDS, the partition's sign-off
       run, the project's own checks
     - the partition's run could not build the bench, because its file
       list lacked the new clock stop wrapper; make therefore skipped the
       top's run; the own checks passed but for the shared IR budget,
       which had no sign-off run to read, and the pulse width (pending)
   * - release-fec-1
     - fe4efc4
     - partition, ``--release``, with the bench's file list mended
     - gate-level runs fail from seed 2 on the writer's new assertion,
       which fired before any reset; stopped
   * - release-top-1
     - fe4efc4
     - top, ``--release``
     - see below
   * - release-fec-3
     - 0185c2f
     - partition, ``--release``, with the assertions held off until reset
     - every check passes but the record, whose power figure fell from
       22.4 to 21.9 mW with the SLVT clock tree
   * - fec-record-1
     - 0185c2f
     - partition, ``--record``
     - SIGNOFF PASS, 27 checks; the figures went into
       ``runs/signoff.csv``
   * - release-fec-4
     - fa355be
     - partition, ``--release``
     - stopped by the full disk in its mutant check
   * - release-fec-5
     - fa355be
     - partition, ``--release``, again after the disk was freed
     - SIGNOFF PASS, 28 checks
   * - release-top-2
     - fa355be
     - top, ``--only`` the checks that release-top-1 failed or had not
       reached
     - gate-level runs and power pass; IR still running at the time of
       writing

A plain sign-off run of the top, started beside its release run on commit
fe4efc4, was killed by the kernel for memory six minutes in, while both
runs and a partition run filled their first parallel checks (47 GB in all);
only the release run of the top was kept.

The project's own checks of run release-1
-----------------------------------------

.. code-block:: text

   scan: PASS                                    (both levels)
   reset-x: PASS
   vt: PASS: SLVT is 0.4% of 71632 cells, within 28%
   vt: PASS: SLVT is 0.3% of 366831 cells, within 28%
   clock: PASS in mode_a, mode_b and scan_shift  (both levels, SS and FF)
   power: standby is 0.1% of full load, limit 15%   (partition, 21.954 mW)
   power: standby is 12.8% of full load, limit 15%  (top, 141.031 mW)
   flat: PASS
   ir: FAIL: no sign-off run of keila_fec         (the top's run had not run)
   pulse: RESULT mode_a SS checked 26 misses 26 cell_misses 0

The partition's release run
---------------------------

Runs release-fec-3 (commit 0185c2f) and release-fec-5 (commit fa355be,
with the bench of run bench-9) gave:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  gatesim      2 of 2 items passed
   PASS  ir           2 of 2 items passed      (0.30% VDD, 0.26% VSS)
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  record       14 of 15 items passed
           fail power_mw: 21.923, recorded as 22.427 (within 0.449)
   SIGNOFF PASS fec_channel: 27 passed                (run fec-record-1)
   SIGNOFF PASS fec_channel: 28 passed                (run release-fec-5, --release)

The top's release run
---------------------

The top's release run (release-top-1, commit fe4efc4) stopped after 2 h
with "No space left on device": the scratch builds of the closure trials had
filled the disk, and were deleted. By then it had judged these checks:

.. code-block:: text

   PASS  size         2 of 2 items passed        (50,045 cells in the synthesis log; the check counts 49,905, run release-3)
   PASS  bench        18 of 18 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   FAIL  gatesim      10 of 24 items passed      (seed 3; an assertion at time 0)
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed        (27 of 30, 18 of 20)
   PASS  drc          3 of 3 items passed
   FAIL  crossings    13 of 16 items passed      (the new end of the last scan chain)
   PASS  electrical   19 of 19 items passed
   PASS  slack        66 of 66 items passed      (setup 0.0 ps at SS, hold +8.6 ps at FF)
   PASS  corners      14 of 14 items passed

The two failures were mended in commits 0185c2f (assertions held off until
reset), fa355be (the bench of reviews P5, P13 and P14) and e3b8a6a (the scan
chain's end listed as a crossing). The checks that the stopped run had not
reached, and the two mended ones, then ran on commit fa355be on the same
build (run release-top-2):

.. code-block:: text

   PASS  gatesim      24 of 24 items passed      (every start, both netlists)
   PASS  crossings    (passed in run fixcheck-crossings-1, 16 of 16, on commit e3b8a6a)
   PASS  power        5 of 5 items passed

   The run was still solving the static IR drop of VDD when this record
   was written, and the end of the working session stopped it there, about
   an hour into the solve: it gave no IR, clocks, sdc, constrained,
   exceptions, routing, macros or goals result and wrote no report. Run
   top-ir-2 gave 0.80% on VDD and 0.75% on VSS on the same grid; the
   release layout's own IR figure comes from the next whole run.

The top's sign-off figures in ``runs/signoff.csv`` are still those of run
top-signoff-4, because no whole run of the top with ``--record`` fitted in
after the disk was freed; its record check will read the new figures as
changed until such a run writes them.

Continuous integration
----------------------

``.ci/run`` from a clean clone with an empty home folder passed on commit
4babf15 (11 of 11, 1052 s, run ci-5). On commit a134024, run beside two
sign-off runs, its mutant check stopped while Yosys read the RTL, with no
error in its log (run ci-6); on commit a3f2c7f, with nothing else heavy
running, it passed 11 of 11 in 950 s (run ci-7).
Run ci-7's bench printed the README's performance figures:

.. code-block:: text

   figures: bench_rx_gbps=200.09 bench_fec_latency_cycles=73 bench_tx_rate_4_ports_pct=49.8 bench_tx_rate_16_ports_pct=14.6

Release 1.3: the own checks of run release-6, its hand-off views and the Yosys item again (runs checks-9, handoff-6, yosys-retry-5, ci-18, lock-3)
==================================================================================================================================================

The own checks of run release-6 (checks-9)
------------------------------------------

Run release-6 (``make signoff RECORD=keila_fec_eco`` from a clean clone of
commit 8bd030d into an empty build) gave SIGNOFF PASS at both levels and
then ran ``make checks``. Its make was stopped during the standby power
check, while the partition's workload simulation ran, so the shared IR
drop, flat timing, pulse width and routed-delay rate switch checks had not
run. The scan shift, reset X, threshold share and clock checks had passed
by then, with the figures below.

``make -k checks`` then ran whole in the same clone and build (run
checks-9, 04:50 to 06:02 on 2026-12-24, make rc=0). The clone was clean
but for ``runs/signoff.csv``, which release-6 had written. Make found
every layout stage's inputs unchanged and ran no layout stage, so every
check read the layout of release-6. The standby check of the partition
took its standby activity from release-6's own simulation, which had ended
before the stop (the check reuses an activity file newer than the netlists
and benches); every other simulation and timing run was made again. Each
check passes:

.. code-block:: text

   scan: SHIFT PASS, 803 bits compared                      (fec_channel, 4 chains)
   scan: SHIFT PASS, 32382 bits compared                    (keila_fec, 20 chains)
   reset-x: XCHECK PASS, 2754 samples of each control output
   vt: PASS: SLVT is 0.4% of 71632 cells, within 28%
   vt: PASS: SLVT is 0.9% of 397231 cells, within 28%
   clock: PASS in mode_a, mode_b, scan_shift at SS and FF   (both levels)
   clock: together  mode_a SS 477.8 to 541.6 ps, 63.8 ps;   FF 272.7 to 347.6 ps, 74.9 ps
   clock: together  mode_b SS 496.6 to 562.8 ps, 66.2 ps;   FF 289.4 to 364.2 ps, 74.8 ps (clk_half 516.1 / 303.1 ps)
   clock: together  scan_shift SS 498.5 to 562.4 ps, 63.8 ps; FF 284.7 to 359.6 ps, 74.9 ps
   power: standby is 0.1% of full load, limit 15%          (fec_channel, 22.052 mW full load)
   power: standby is 12.8% of full load, limit 15%         (keila_fec, 17.992 against 140.766 mW)
   ir: VDD: 0.837 + 0.304 = 1.141% within 3%
   ir: VSS: 0.660 + 0.260 = 0.920% within 3%
   flat: mode        corner    setup ps   hold ps  unmatched  unconstrained  unlisted  loose first
   flat: mode_a      SS            -0.0      39.6          0             43         0            0
   flat: mode_a      FF            36.7      11.3          0             43         0            0
   flat: mode_b      SS            -0.0      15.8          0             23         0            0
   flat: mode_b      FF             8.7       4.8          0             23         0            0
   flat: scan_shift  SS          4201.5      30.9          0             19         0            0
   flat: scan_shift  FF          4539.2      11.3          0             19         0            0
   flat: 125 first stages in mode A and 129 in mode B, 0 above 941 ps
   pulse: RESULT cell_misses 0 distortion_misses 0 band_misses 0 polarity_misses 0 (every mode, SS and FF)
   pulse: mode_a FF registers, 2292 pins, high 466.8 to 479.8 ps
   pulse: mode_a SS clk_core, 11067 pins, high 491.1 to 504.5 ps
   SDF partition registers 8965 high_ps min 475.1 ... max 477.7 (SS), min 476.9 ... max 478.4 (FF)
   SDF GLITCH PASS: 0 of 1093 channel clock pins with a phase in or after a switch shorter than their shortest steady mode A phase (SS, FF)
   SDF BAND MET: high 462.7 to 473.3 ps (SS), 463.9 to 477.0 ps (FF)

Every figure equals the one that the working build's checks gave for the
same layout (runs checks-7, checks-8). The shared IR drop is 1.14% of
``VDD`` and 0.92% of ``VSS`` against 3%, as on release 1.2: the ECO's cells
on the top's clock network leave the top's own drop at 0.837% and 0.660%
(release-6's sign-off run), and the partition is unchanged.

The hand-off views (handoff-6)
------------------------------

``make -k -j2 handoff check-views-keila_fec check-views-keila_fec-fault``
ran in a clean clone of commit 077327f, whose build held a copy of
release-6's ``fec_channel``, ``keila_fec`` and cell model folders (run
handoff-6, 04:52 to 04:57 on 2026-12-24, beside checks-9). Make found
every layout stage's inputs unchanged; it wrote the GDS of both levels
again, as it does on every call, and the GDS merge check passed. The commit
differs from 8bd030d only in documents and records.

.. code-block:: text

   gds merge: fec_channel in the top holds 656907 shapes on 11 layers and 1090265 instances; the block's GDS 656907, 11 and 1090265
   gds merge: PASS
   manifest: 32 files at commit 077327f74a14 (clean) in build/handoff/manifest.json and .txt
   view check: 196 of 200 figures agree within 2.0 ps (largest gap among them 1.7 ps); table in build/handoff/check/views.txt
   miss: mode_a_slow rst_input setup: database 238.3, view 751.7
   miss: mode_a_fast rst_input setup: database 575.3, view 890.2
   miss: mode_b_slow rst_input setup: database 238.3, view 751.7
   miss: mode_b_fast rst_input setup: database 575.3, view 890.2
   view check: 3 of 34 figures agree within 2.0 ps (largest gap among them 0.0 ps)   (the fault run, which must fail)

The view check fails on the reset ports only, as on release 1.2 (runs
handoff-4 and handoff-5, 752.1 against 238.5 ps): the views cannot carry
the 941 ps maximum delay from the reset ports that ignores clock latency.
This stays the pending item ``handoff_views``. The fault run, the slow view
timed as the fast one, fails as it must. Each Liberty view was written in a
session with its one corner loaded.

The integration notes take their clock latency, reference register
arrivals and port slack from this run's ``database_*`` results and their
``.budget`` tables (the slack at the hand-off budgets with their reference
registers). Against release 1.1's figures (handoff-2), the latest
``clk_core`` register in mode B moved from 533.5 to 527.0 ps at SS, and
the ``clk_core`` reference register from 444 to 471 ps to 441 to 465 ps.

The Yosys item again (yosys-retry-5)
------------------------------------

The test command's sign-off run of lock, design, bench, coverage and
mutants ran at commit 077327f without the one-thread guard on Yosys
(``YOSYS_MAX_THREADS`` unset, ``-j 8``, 04:53 to 05:13 on 2026-12-24,
beside checks-9 and handoff-6). It passed, with the mutant check
in 1,209 s and the same five survivors (9, 21, 25, 105, 108). With the
crash rate seen before the guard (2 of 7 runs), five passes in a row come
about a fifth of the time, so the guard stays and the pending item
``signoff_yosys_read`` stays open.

CI and lock (ci-18, lock-3)
---------------------------

- ci-18: ``.ci/run`` from a clean clone of commit 9ad5ddc with an empty
  home folder: 11 passed, 0 failed, 1,829 s.
- lock-3: ``signoff lock`` in the repository's own folder at commit
  9ad5ddc: 0 of 2 locked files missing or changed, LOCK PASS.

Release 1.3: the ECO'd top of commit 8bd030d signed off from a clean checkout (runs release-6, checks-8, lock-2)
================================================================================================================

``make signoff RECORD=keila_fec_eco`` ran from a clean clone of commit
8bd030d with ``build`` linked to an empty folder (run release-6, from 21:59
on 2026-12-23). It built the partition and the top from their RTL, routed
release 1.1's top from the constraints in ``eco/base``, applied the clock
ECO with the half leg chain, and ran the sign-off command on the partition
and on the ECO'd top, the top's with its record written to
``runs/signoff.csv``. The ECO changed the same cells as in the working
build (the two ``changed.txt`` files are equal). The top's sign-off run
took about 4.8 hours, longer than release-5's because CI and the working
build's checks shared the machine for its first part. Its make was stopped
during the own checks' standby power check, after the scan shift, reset X,
threshold share and clock checks had passed; ``make checks`` then ran whole
in the same clone and build, and every own check passed (run checks-9,
:doc:`2026-12-24-release-6-checks`).

.. code-block:: text

   SIGNOFF PASS fec_channel: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   eco: 268 cells swapped or added
   eco: 322 nets to route again
   eco: 0 violations left after detailed routing
   PASS  frozen       8 of 8 items passed, 1001 s
   PASS  crossings    16 of 16 items passed, 3294 s
   PASS  slack        66 of 66 items passed, 6653 s
   PASS  clocks       27 of 27 items passed, 15489 s
   PASS  routing      6 of 6 items passed, 17060 s
   figures: synth_cells=50021 die_area_um2=1.7298e+05 power_mw=317.87 setup_slack_ns=0 hold_slack_ns=0.008343 exceptions=35 ...
   SIGNOFF PASS keila_fec_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The top's figures against release 1.2 (release-5): setup 0.0 ps in both,
hold +8.3 ps in both (8.343 against 8.274 ps), power 317.87 against
317.86 mW, top IR drop 0.837% VDD in both, 49,905 logic cells in both.
The partition's figures equal release-5's.

Before checks-9, the own checks of the same layout ran in the working build
at commit 8bd030d (checks-7 in the closure record, and checks-8 here):

.. code-block:: text

   scan: SHIFT PASS, 803 bits compared (partition); SHIFT PASS, 32382 bits compared (top)
   reset-x: PASS
   vt: PASS: SLVT is 0.4% of 71632 cells, within 28%; 0.9% of 397231 cells, within 28%
   power: standby is 0.1% of full load (partition); 12.8% of full load (top), limit 15%

The shared IR drop check (``check-ir-share``) ran in checks-9 on this run's
build, and ``make handoff`` with its view check in handoff-6 on a copy of
it.

``signoff lock`` in the repository's own folder at commit 94b61c6 (run
lock-2): 0 of 2 locked files missing or changed, LOCK PASS.

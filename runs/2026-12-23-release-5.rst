Release 1.2: the ECO'd top of commit b94ec11 signed off from a clean checkout (runs release-5, lock-1, gates-1, checks-6, faults-3, faults-4, handoff-4, handoff-5, yosys-retry-2, yosys-retry-3, ci-14, ci-15, ci-16)
======================================================================================================================================================================================================================

``make signoff RECORD=keila_fec_eco`` ran from a clean clone of commit
b94ec11 with ``build`` linked to an empty folder, on a replaced machine (run
release-5, 04:06 to 07:47, 220 minutes). It built the partition and the top
from their RTL, routed release 1.1's top, applied the clock ECO to it, ran
the sign-off command on the partition and on the ECO'd top, the top's with
its record of figures written to ``runs/signoff.csv``, and then every own
check. ``make`` ended with exit 0.

.. code-block:: text

   SIGNOFF PASS fec_channel: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   eco: 257 cells swapped or added
   eco: 322 nets to route again
   eco: 0 violations left after detailed routing
   PASS  frozen       8 of 8 items passed, 580 s
   PASS  equiv        6 of 6 items passed, 516 s
   PASS  gatesim      24 of 24 items passed, 1384 s
   PASS  lvs          7 of 7 items passed, 1858 s
   PASS  mutants      2 of 2 items passed, 2388 s
   PASS  drc          3 of 3 items passed, 2941 s
   PASS  slack        66 of 66 items passed, 4102 s
   PASS  clocks       27 of 27 items passed, 9180 s
   PASS  routing      6 of 6 items passed, 9642 s
   figures: synth_cells=50021 die_area_um2=1.7298e+05 power_mw=317.86 setup_slack_ns=0 hold_slack_ns=0.008274 ...
   SIGNOFF PASS keila_fec_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   make rc=0

The ECO's lines and the own checks' figures that run eco-21 recorded on the
previous machine (clock, pulse width, routed-delay simulation, flat timing)
are the same here, line for line. Both
sign-off runs list the lock check as not applicable, because the clone had
no locked limits in the folder beside it. The same command's lock
comparison, ``signoff lock`` in the repository's own folder at commit
b94ec11 (run lock-1), passed: 0 of 2 locked files missing or changed.

The frozen check compares the ECO'd top with release 1.1's routed DEF: 253
cells resized (the 249 swapped clock buffers and the four matched delays),
4 added (the clock delay cell after channel 1's join and three hold cells),
36 moved by legalization, 461 nets changed, and ports, pins, pin order,
outline, logic and the rest of the placement and clock tree unchanged.

Own checks of the run:

.. code-block:: text

   scan: PASS (803 bits, the partition; 32382 bits, the top)
   reset-x: PASS, 2754 samples of each control output
   vt: PASS: SLVT is 0.4% of 71632 cells (partition); 0.9% of 397257 cells (top with partitions)
   clock: fec_channel and keila_fec PASS in mode_a, mode_b, scan_shift at SS and FF
   clock: together  -  -  -  477.8  541.8  64.0  -/100  ok          (keila_fec, mode A, SS)
   clock: together  -  -  -  496.6  565.5  68.9  -/100  ok          (keila_fec, mode B, SS)
   clock: level  scan_clk  16140  539.6  498.5  562.5  64.0  -/80  ok   (scan shift, SS)
   clock: level  scan_clk  16140  337.9  284.7  359.6  74.9  -/80  ok   (scan shift, FF)
   power: standby is 0.1% of full load (partition, 22.05 mW); 12.8% of full load (top, 17.99 of 140.76 mW)
   ir: VDD: 0.837 + 0.304 = 1.141% within 3%
   ir: VSS: 0.660 + 0.260 = 0.920% within 3%
   flat: mode_a SS -0.0 / 35.8, FF 36.7 / 11.3; mode_b SS -0.0 / 8.9, FF 8.7 / 4.7 (setup / hold ps); PASS
   pulse: RESULT mode_a, mode_b, scan_shift at SS and FF: cell_misses 0 distortion_misses 0 band_misses 0 polarity_misses 0
   pulse: registers, 2292 pins, high 466.7 to 479.8 ps, low 461.2 to 474.3 ps, distortion up to 9.3 ps (mode A, FF)
   pulse: clk_core, 11067 pins, high 491.1 to 504.5 ps, low 436.5 to 449.9 ps, distortion up to 34.0 ps (mode A, SS)
   SDF partition registers 8965 high_ps min 475.1 max 477.7 (SS); min 476.9 max 478.4 (FF)
   SDF GLITCH PASS: 0 of 1093 channel clock pins with a phase in or after a switch shorter than their shortest steady mode A phase (SS and FF)
   SDF BAND MET: high 462.5 to 473.2 ps, low 467.8 to 478.5 ps (SS); high 463.8 to 476.9 ps, low 464.1 to 477.2 ps (FF)

.. list-table:: Release 1.1 (release-3) against release 1.2 (release-5)
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - top setup, sign-off, every mode
     - 0.0 ps (``scan_lockup_6``, borrowing 307.1 ps)
     - 0.0 ps (``scan_lockup_6``, borrowing 270.0 ps of 436.1 ps in mode A
       and 298.0 ps in mode B at SS)
   * - top hold, sign-off
     - +8.6 ps
     - +8.3 ps (scan shift, FF)
   * - flat timing, setup / hold
     - 0.0 / +7.4 ps
     - 0.0 / +4.7 ps
   * - latest register, mode A / B (SS)
     - 545.8 / 559.4 ps
     - 541.8 / 565.5 ps
   * - skew across the hierarchy, mode A / B; ``scan_clk`` in scan shift (SS)
     - 70.4 / 71.7 ps; 70.4 ps
     - 64.0 / 68.9 ps; 64.0 ps (74.9 ps at FF)
   * - IR drop, top and shared
     - 0.84% / 1.14% VDD
     - 0.837% / 1.141% VDD
   * - power, sign-off workload
     - 318.1 mW
     - 317.9 mW
   * - steady high phase at the partition pins, SS (timer)
     - 487.1 to 496.4 ps
     - 468.3 to 472.1 ps
   * - channel clock pins outside 461.1 to 479.9 ps (simulation, SS / FF)
     - 1,088 / 1,011
     - 0 / 0

The band is met with 0.1 ps to spare at its upper end by the timer at FF
(479.8 ps at a group of channel 1's registers); the simulation reads the
same pins 2.5 to 3.3 ps lower. The ECO's sizing holds each sink's high
phase within 3 ps of its aim at SS only; FF is not part of its cost.

Lock-up latch and budget (run gates-1)
--------------------------------------

The release run's sign-off timing reads ``scan_lockup_6`` borrowing 298.0 ps
of 436.1 ps in mode B at SS, where the specification's budget of 150 ps for
the steady distortion had been taken from its spare window in mode A alone.
A timer session on the release build, the flat timing check's script with
reports added in a scratch folder outside the repository, read the worst
setup into the clock gates' enables and into each of the seven lock-up
latches in every mode at SS and FF:

.. code-block:: text

   mode_a SS   gate enables 102.8 ps   scan_lockup_6 borrows 301.4 of 455.1 ps (open edge uncertainty 28.0 ps)
   mode_b SS   gate enables  74.8 ps   scan_lockup_6 borrows 329.4 of 455.1 ps (open edge uncertainty 56.0 ps)
   mode_a FF, mode_b FF, scan_shift SS and FF: no lock-up latch borrows
   scan_lockup_0 to scan_lockup_5: no borrowing in any mode

The least spare window is 125.7 ps, in mode B at SS by the flat timing, so
commit 12b6407 lowers the budget to 120 ps in the specification and in
``check-pulse-width``. The largest steady distortion is 34.0 ps, so no verdict
changes: ``make check-pulse-width`` on the build of release-5 at commit
12b6407 passed in every mode and corner with the new budget (run checks-6),
and ``make check-pulse-width-fault`` failed as it must, with 13,372 pins over
the budget at SS and at FF (run faults-4). ``make signoff`` was not run whole
at commit 12b6407; that commit changes this budget and documents only.

Other runs of this release
--------------------------

- faults-3 (commit b94ec11, the layout of eco-21, previous machine): the four
  fault runs fail as they must. ``make check-pulse-width-fault`` finds 13,372
  pins over the budget of 150 ps with ``clk_core``'s fall 300 ps late;
  ``make check-pulse-width-band-fault`` finds release 1.1 out of the band at
  2,304 pins at SS and 2,271 at FF; ``make rate-switch-sdf-fault`` finds a
  100 ps phase at ``u_chan0/clk_fec``; ``make rate-switch-sdf-band-fault``
  finds one pin out of the band.
- handoff-4 (commit b94ec11, previous machine): ``make handoff`` and
  ``make check-views-keila_fec`` on the layout of eco-21. 196 of 200 figures
  agree within 2 ps (largest gap 1.7 ps); the reset ports' setup reads
  752.1 ps in the view and 238.5 ps in the database at SS (890.4 against
  575.4 ps at FF), the known miss in ``signoff/pending``, for which the
  target exits with an error.
- handoff-5 (commit 12b6407, the build of release-5): ``make handoff``
  exited 0 and wrote the views and the manifest from the ECO'd top;
  ``make check-views-keila_fec`` gave the figures of handoff-4 again, 196 of
  200 within 2.0 ps (largest gap 1.7 ps) and the reset ports at 752.1
  against 238.5 ps (SS) and 890.4 against 575.4 ps (FF), and exited with an
  error.
- yosys-retry-2 and yosys-retry-3 (commit b94ec11, previous machine): the test
  command's sign-off run of lock, design, bench, coverage and mutants, without
  the one-thread guard on Yosys, passed twice. With the crash rate seen
  before the guard, three passes in a row come about a third of the time, so
  the guard stays.
- ci-14: ``.ci/run`` from a clean clone of b94ec11 with an empty home folder,
  previous machine: 11 passed, 0 failed, 1,042 s.
- ci-15: ``.ci/run`` from a clean clone of f0f5e90 with an empty home folder,
  on the replaced machine: 11 passed, 0 failed, 975 s.
- ci-16: the same from a clean clone of a9d94f7, which adds the pending row
  for the surviving mutants and its line in the README: 11 passed, 0 failed,
  986 s. The later commit adds this line and its row only.

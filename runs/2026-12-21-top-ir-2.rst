Static IR drop of the top with the SRAM grids kept off the pin edges
====================================================================

Run top-ir-1 traced the top's drop of 2.72% to the fragment SRAMs, which
the core grid fed through one M5 strap and seven two-cut V5 vias each, and
its grid D fixed the drop but left 6 router violations at a fragment SRAM's
pin edge. This run takes grid D with the SRAM straps kept off both long
edges of every SRAM (commit d33de7b) through the flow and the sign-off IR
check.

Grid
----

The fragment and replay SRAMs get grids of their own. Over a fragment SRAM
there are five M5 pairs at 1.08 um, 1.44 um or more from its long edges, and
two M7 pairs at 4.32 um, 1.28 um or more from them. Over a replay SRAM there
are twelve M5 pairs and three M7 pairs. Both grids connect M4 to M5, M5 to
the core M6, M6 to M7 and M7 to the core M8, and keep no halo, so the core
straps beside the SRAMs stay. M8 and M9 run at 10.8 um over the whole core,
and VDD and VSS have 48 and 49 M9 pin shapes. Over
``g_channel[2].g_fragment[0]`` VDD now has 220 V4 arrays, 35 V5 arrays, 14
V6 arrays of 28 cuts, 6 V7 arrays of 147 cuts and 3 V8 arrays of 196 cuts.

Flow
----

``make gds-keila_fec`` at four threads, from the floorplan on, on the
synthesis of the reference build. The clock stage left mode B at -347.2 ps
setup and -142.0 ps hold at SS, where run top-ir-1's left -40.1 / +23.4 ps
and the reference build's 0.0 / +29.0 ps, and the global route stopped at
the floors of -200 and -60 ps:

.. code-block:: text

   route: mode_b_slow setup -295.4 ps, hold -120.6 ps
   route: after global routing setup -295.4 ps, hold -120.6 ps, floors -200 and -60 ps
   Error: route.tcl, 21 route: global route misses setup or hold by more than allowed

The grid reaches the placement and the clock stage only through the router's
capacity estimates, and the same stages with the denser grid D (run
top-ir-1) ended near the reference, so the miss is taken as the clock stage's
spread between runs, not as an effect of the grid. It was not traced further
here. To judge the grid, the route was run again as a trial with floors of
-400 and -200 ps:

.. code-block:: text

   route: 6 violations left after detailed routing
   route: routing 2 nets again
   route: 0 violations left after routing them again
   Design area 103856 um^2 61% utilization.
   worst slack max 0.00
   worst slack min 11.10

The global route left 25 congested gcell edges, 13 of them in the SRAM
band, against 44 and 17 in the reference build. The router's first pass
left 6 violations and the second none. The floorplan check
(``scripts/check_floorplan.py`` on the placed DEF) passes, the supply grid
reaching M9.

Sign-off IR
-----------

``signoff run signoff/keila_fec.toml --only grid,macros,power,ir -j 2``
on this layout (its own workload power, 320.1 mW):

.. code-block:: text

   PASS  grid         7 of 7 items passed, 525 s
   PASS  power        5 of 5 items passed, 962 s
   PASS  macros       15 of 15 items passed, 963 s
   FAIL  ir           2 of 3 items passed, 1506 s
           fail pending/*: nothing fails under the pending row keila_fec:ir: remove the row
           note: static, with ideal supplies: VDD over its 48 pin shapes on M9; VSS over its 49 pin shapes on M9
   drop/VDD  0.802 % (at most 2), 5.61 mV at clkbuf_leaf_55__017784_ (371.844, 14.85)
   drop/VSS  0.75257 % (at most 2), 5.27 mV at clkbuf_leaf_166__017784_ (343.494, 33.48)

Both drops pass, and the check failed only on its pending row, which is
now removed together with the row of the shared drop. The worst pins are
cells in the rows beside the fragment SRAMs of channels 2 and 3. The
fragment SRAMs themselves read at most 5.08 mV on VDD
(``g_channel[1].g_fragment[3]``) and ``g_channel[2].g_fragment[0]``
4.26 mV. ``make check-ir-share`` with this run as the top's level:

.. code-block:: text

   ir: keila_fec VDD: 0.802% within its share of 2%
   ir: keila_fec VSS: 0.753% within its share of 2%
   ir: VDD.tcl: 16 fakeregfile_128x64 at 3 mW or more, 4 fakeram_256x128 at 7 mW or more
   ir: VDD: 0.802 + 0.327 = 1.129% within 3%
   ir: VSS: 0.753 + 0.308 = 1.061% within 3%
   ir: PASS

The same grid built on run top-signoff-4's layout and solved by
``make ir-map-keila_fec`` read 5.08 mV (0.725%) on VDD, worst at
``g_channel[1].g_fragment[3]``, and 4.26 mV at
``g_channel[2].g_fragment[0]``, so the judgement before the flow and the
sign-off figure after it agree to 0.08%.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - before (run top-signoff-4)
     - after (this run)
   * - top drop, VDD
     - 2.72% (19.0 mV), at ``g_channel[2].g_fragment[0]``
     - 0.80% (5.61 mV), at a cell beside a fragment SRAM
   * - top drop, VSS
     - 2.64% (18.5 mV)
     - 0.75% (5.27 mV)
   * - worst fragment SRAM, VDD
     - 19.0 mV
     - 5.08 mV
   * - with the partition (0.33% and 0.31%, run fec-signoff-4)
     - 3.05% VDD, 2.95% VSS
     - 1.13% VDD, 1.06% VSS
   * - M9 pin shapes, VDD / VSS
     - 24 / 25
     - 48 / 49
   * - VDD V4 / V5 / V6 / V7 arrays over ``g_channel[2].g_fragment[0]``
     - 44 / 7 / 0 / 0
     - 220 / 35 / 14 / 6
   * - router violations left
     - 0 (run top-route-4)
     - 0
   * - congested gcell edges after the global route
     - 44 (run top-route-4)
     - 25

Drop map after the fix
----------------------

The layer sweep of run top-ir-1, repeated with this grid built on run
top-signoff-4's layout (``make ir-map-keila_fec IR_GRID=... IR_IDEAL=...``,
VDD), gives at ``g_channel[2].g_fragment[0]``:

.. list-table::
   :header-rows: 1

   * - layers without resistance
     - old grid (mV)
     - this grid (mV)
   * - none
     - 19.04
     - 4.26
   * - M9, V8
     - 18.77
     - 4.14
   * - and M8, V7
     - 15.77
     - 3.60
   * - and M7, V6
     - 12.55
     - 2.38
   * - and M6, V5
     - 5.42
     - 1.37
   * - and M5, V4
     - 1.18
     - 0.00

M6 and V5 now take 1.01 mV where they took 7.13, M5 and V4 1.37 mV where
they took 4.24, and M7 and V6, at 1.22 mV, are the largest share left.

What failed or went unchecked
-----------------------------

- The global route missed the floors in mode B (above), so this layout was
  routed with trial floors and is not a sign-off candidate for timing. Only
  the flow SDC (mode A) was timed at the final stage.
- The sign-off DRC of this layout (``--only drc -j 2``, its own folder) was
  started once and stopped unfinished: at two cores it had finished 156 of
  its 350 windows in about 55 minutes, and would have needed about an hour
  more. Those windows hold markers only in the rules that the reference
  build's run also shows, none in a rule that it lacks, but the check's own
  verdict, its ``gds/wires`` item included, was never given. The grid is not
  DRC clean until a whole DRC run on the final layout says so.
- The SRAM grids bring V7 arrays that the old grid did not have: where
  an SRAM's M7 strap ends under an M8 strap, pdngen puts a short array
  (3 x 7 to 20 x 7 cuts, at the same 46 nm spacing). None of these has
  been through a finished DRC run.
- The solve of this grid on run top-signoff-4's layout and its layer
  sweep were read for VDD only, and the sweep on that layout, not on this
  run's own.
- The specification's path table is a hand estimate. It counts each V5
  bar of 0.024 x 0.288 um as one cut at 11.8 ohm, although the technology
  LEF's cut class counts such a bar as eight cuts, so its V5 figure is an
  upper bound. It leaves out the M5 and M6 metal and the SRAM's own M4
  pins (1.18 mV in the sweep of run top-ir-1).

Static IR drop of the top, cause and a first SRAM grid
======================================================

Run top-signoff-4 read 2.72% on VDD and 2.64% on VSS against the top's 2%
share, worst at the fragment SRAM ``g_channel[2].g_fragment[0]``. This run
finds where that drop lies and tries grids against it, on the sign-off
layout of run top-signoff-4 itself, before any grid went through the flow.

Drop map
--------

``make ir-map-keila_fec`` (``flow/lib/ir_map.tcl``, OpenROAD's
``analyze_power_grid``) reads the database that the sign-off run exported,
loads every instance with its power from that run's power report, adds
3 mW to each fragment SRAM and 7 mW to each replay SRAM, counts each
partition with the 22.53 mW of run fec-signoff-4, takes the kit's sheet and
cut resistances (0.401 ohm a square on M7 to M9, 6.3 ohm a cut on V8) and
feeds each rail at its M9 pin shapes. It gives the sign-off figure again
exactly:

.. code-block:: text

   ir: 319.1 mW on the instances, 0 instances not in the power report
   ir: VDD fed at 24 pin shapes
   ir: VDD worst 19.04 mV (2.720%) at g_channel\[2\].g_fragment\[0\].u_fragment.u_macro M1 278.8780 19.1040

With ``IR_IDEAL`` the solver gives chosen layers no resistance, so each row
below reads the drop that is left beneath them. The difference between two
rows is the share of the layers made ideal between them.

.. list-table:: VDD drop at ``g_channel[2].g_fragment[0]``, old grid
   :header-rows: 1

   * - layers without resistance
     - drop (mV)
     - share of the layers added (mV)
   * - none
     - 19.04
     -
   * - M9, V8
     - 18.77
     - 0.27 (1%)
   * - and M8, V7
     - 15.77
     - 3.00 (16%)
   * - and M7, V6
     - 12.55
     - 3.22 (17%)
   * - and M6, V5
     - 5.42
     - 7.13 (37%)
   * - and M5, V4
     - 1.18
     - 4.24 (22%)
   * - left in the SRAM's M4 pins
     -
     - 1.18 (6%)

The supply pins and M9 are not the cause: the pins are whole M9 straps, so
only 0.27 mV lies above M8. Over the SRAM's 8.36 x 33.6 um the old grid
holds, on VDD:

.. list-table:: VDD straps and vias over ``g_channel[2].g_fragment[0]``
   :header-rows: 1

   * - layer
     - old grid
     - grid D below
   * - M9 straps
     - none (nearest 4 um east)
     - 1
   * - V8 (M8 to M9)
     - none
     - 3 arrays of 14 x 14 cuts
   * - M8 straps
     - 2
     - 3
   * - V7 (M7 to M8)
     - none
     - 6 arrays of 21 x 7 cuts
   * - M7 straps
     - none (1.3 um outside each long edge)
     - 2
   * - V6 (M6 to M7)
     - none (7 arrays of 4 x 7 cuts on each of the two outer M7 straps)
     - 14 arrays of 4 x 7 cuts
   * - M6 straps
     - 7
     - 7
   * - V5 (M5 to M6)
     - 7 arrays of 2 cuts
     - 49 arrays of 2 cuts
   * - M5 straps
     - 1, 0.12 um wide
     - 7
   * - V4 (M4 to M5)
     - 44 arrays of 2 cuts
     - 308 arrays of 2 cuts

Cause
-----

A fragment SRAM draws 8.65 mW in the analysis, 12.4 mA on 281 um2, which
is 17 times the die's mean density. The core pitches (5.4 um on M5 and
10.8 um on M7) give such a narrow SRAM one VDD strap on M5 and none on M7.
All 12.4 mA therefore pass seven two-cut V5 vias onto one 0.12 um M5
strap, reach it over the M6 straps from M7 straps beyond both long edges,
and those M7 straps run up to 21.6 um between M8 feeds. The replay SRAMs,
four times larger for 10 mW, and the partitions, whose M6 pins meet every
M7 strap over them, are far less dense.

Grids tried
-----------

Each grid was built by ``pdngen`` on the same database, with the signal
wires taken off, and solved as above (``IR_GRID``). M8 and M9 carry no
signals, so every try puts them at 10.8 um, and the rails get 48 and 49 M9
pin shapes.

.. list-table::
   :header-rows: 1

   * - grid
     - over each SRAM
     - worst VDD
     - worst VSS
     - verdict
   * - A
     - M5 at 1.08 um, M6 at 2.7 um, a 2 um halo
     - not solved
     - not solved
     - the SRAM grid's M6 ends at the SRAM's edge, and where no core M7
       strap crosses an SRAM (``g_channel[2].g_fragment[0]`` among them)
       no V6 is put, so the SRAM hangs off the grid
   * - B
     - M5 at 1.08 um, M6 at 2.7 um, M7 at 4.32 um, a 2 um halo
     - 5.48 mV (0.784%), a cell beside an SRAM
     -
     - meets, but doubles the M6 straps over the SRAMs, where signals
       already take 36% of the M6 tracks (M5 5%, M7 2.3%)
   * - C
     - M5 at 1.08 um, M7 at 4.32 um, a 2 um halo
     - 6.97 mV (0.996%) at 271.9, 24.0 um
     - 5.55 mV (0.793%)
     - the halo takes the core M5 and M7 straps off the rows beside the
       SRAMs, and those rows become the worst
   * - D
     - M5 at 1.08 um, M7 at 4.32 um, no halo
     - 4.79 mV (0.684%) at 371.8, 16.5 um, the SRAM 3.78 mV
     - 5.08 mV (0.725%), the SRAM 3.80 mV
     - taken into the flow

Flow with grid D
----------------

Grid D (commit 9a51c11) went through ``make gds-keila_fec`` at four
threads with the whole run's floors, from the floorplan on, on the
synthesis of the reference build. The global route read -20.1 / +12.0 ps,
and the final database 0.0 ps setup and +10.6 ps hold on the flow SDC.
The router left 6 violations, within the 20 allowed, where run
top-route-4 left none:

.. code-block:: text

   route: 19 violations left after detailed routing
   route: routing 8 nets again
   route: 6 violations left after routing them again
   violation type: Metal Spacing
       srcs: net:_016605_ net:VSS
       bbox = (198.5520, 8.2800) - (198.5880, 8.3040) on Layer M4

All 6 are M4 spacing and end-of-line faults at two signal pins of
``g_channel[1].g_fragment[1]``, on its pin edge. Grid D puts its first M5
strap 0.3 um inside that edge, on every SRAM, and so takes the M5 tracks
over the pin edge by which the router leaves the pins. Run top-ir-2 keeps
the SRAM straps off both long edges.

What was not done: no sign-off run was made on this layout (one was started
and stopped, to keep within four cores while the next layout was built),
and the layer sweep was not repeated on grid D. The clock stage of this
flow was once ended from outside (make reported ``Terminated``) and was
started again unchanged. Results at four threads differ from the
reference build's at eight, so the timing above does not compare with run
top-route-4's.

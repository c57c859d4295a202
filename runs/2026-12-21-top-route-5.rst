New clock trees at both levels (run top-route-5)
================================================

Commit 6369c5e, both levels from the floorplan through GDS with the sign-off
floors (setup -200 ps, hold -60 ps, 20 router violations), eight threads for
the top and four for the partition. The trials before it ran the top's clock
stage alone on the placed database of run top-route-4.

Where the insertion went
------------------------

On the routed database of run top-route-4 the partitions' registers were
reached 799 ps after the ``clk_core`` port in mode A and 773 ps in mode B,
against 600 and 700 ps. The clock stage's log showed why the trees were
deep: the leaves aimed at a 37.5 ps slew, so each leaf buffer drove six or
seven pins, and the ``clk_core`` tree took 11 to 22 levels of RVT buffers.
The matched delays hung behind the ``clk_core`` tree's root buffer, with
another buffer after each, and the partition's own tree took 253.7 ps.

.. code-block:: text

   [INFO LPN-0154] Where the rows have room, leaves of the tree aim at a slew of 37.5 ps ...
   [INFO CTS-0017]     Max level of the clock tree: 22.
   [INFO CTS-0901]  Latency 531.5 - 842.0 ps, skew 310.5 ps, largest slew at a register 43.5 ps

Trials of the top's clock stage (tree only, slow corner, placement
estimates), each changing one thing more:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - ``clk_core`` mean (ps)
     - partitions' registers (ps)
   * - x3
     - matched delays and divider on the bare root
     - 651
     - 705 to 740
   * - x1
     - and a 50 ps leaf slew, buffers 100 um apart
     - 630
     - 703 to 759
   * - x2
     - and LVT tree buffers
     - 524
     - 704 to 791
   * - x4
     - and LVT generator cells
     - 496
     - 624 to 664
   * - x6
     - and SLVT for both
     - 465
     - 506 to 577

A larger root gate and join (ICGx4, OR2x4) gave nothing. The partition's
tree took 272.7 ps at this estimate with RVT buffers, 216.3 ps with LVT and
183.8 ps with SLVT, and 161.3 ps routed with SLVT.

What changed
------------

- Both levels build their trees from SLVT buffers with a 50 ps leaf slew at
  SS (24.4 ps was the typical-corner clock slew of run top-signoff-4,
  against the 60 ps limit). Repair may not use SLVT.
- The generator's clock cells are swapped for their SLVT twins in the flow.
- The divider and the matched delays hang on the bare output of the root
  mux, off the tree while it is built.
- The ``clk_half`` net carries no tree, but one strong buffer after the stop
  gate: a tree there had waited for the ``clk_core`` tree and put the half
  legs 220 ps late, and the stop gate alone took 134 ps to drive its sixteen
  pins. Synthesis had left two inverters between the divider and the stop
  gate, which the flow takes out.
- The ``clk_core`` tree is delayed at its root, behind the divider and the
  matched delays, to the mean of the four channels' registers.
- The constraints name ``clk_half`` at the stop gate and each ``clk_fec`` at
  its join, since the old lookups found a tree buffer once the nets had
  trees.
- The enable registers of the ``clk_core`` legs run on the ``clk_core`` tree
  (commit b27b3bb), because on the leg they sat 350 ps ahead of every other
  ``clk_core`` register.

Results
-------

.. list-table:: Insertion at SS, routed (the flow's own report)
   :header-rows: 1

   * - registers
     - top-route-4 (ps)
     - top-route-5 (ps)
   * - ``clk_core``, mean and latest
     - 647.8, 793.3
     - 484.1, 496.3
   * - partitions' registers, mode A
     - 724.3 to 767.3
     - 477.3 to 514.5
   * - top's ``clk_fec`` registers
     - 719.8 to 745.6
     - 466.3 to 519.6
   * - ``clk_half`` registers
     - 249.1
     - 176.6

.. list-table:: Flat timing (make check-flat-timing)
   :header-rows: 1

   * - mode, corner
     - top-route-4 setup / hold (ps)
     - top-route-5 setup / hold (ps)
   * - mode A, SS
     - -38.1 / +12.7
     - +17.3 / +34.4
   * - mode A, FF
     - n/a / +4.3
     - +197.5 / +8.9
   * - mode B, SS
     - -65.1 / n/a
     - -9.6 / +27.9
   * - mode B, FF
     - n/a
     - +164.5 / -1.8
   * - scan shift, SS
     - n/a / -35.9
     - +4278 / +17.8
   * - scan shift, FF
     - n/a / -17.6
     - +4630 / +1.4

The router left no violation. The worst path left in mode B ran from a
lock-up latch into the ``SI`` pin of a ``clk_half`` leg register, which the
scan swap had taken into a chain since the stop gate came in (review C2,
fixed in run top-route-6). The unconstrained endpoints (53, 19 and 30) were
not listed yet.

Not run here: the sign-off command, the clock check on this database (it ran
on an earlier trial of the same tree), and the scan shift simulation.

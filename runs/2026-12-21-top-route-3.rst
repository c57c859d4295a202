Routed top with the LVT twins
=============================

The frozen RTL (commit 4f8c600) through the flow of commit 282bbff:
placement and the clock stage's repair may take a cell's LVT twin, every
mode is timed with wires before each repair, the global route repairs hold
and then setup without ``repair_design``, and the clock generator's root
muxes and joins are kept from repair. It was built in a separate folder as
trial top-closure-3 and taken on through detailed routing, fill, GDS and
picture with the whole run's floors (``ROUTE_SETUP_FLOOR=-200``,
``ROUTE_HOLD_FLOOR=-60``, ``ROUTE_VIOLATIONS_ALLOWED=20``); the database was
then copied into the main build folder for run top-signoff-3.

.. code-block:: text

   route: after global routing setup -46.7 ps, hold 12.0 ps, floors -200 and -60 ps
   route: 13 violations left after detailed routing
   route: routing 8 nets again
   route: 0 violations left after routing them again
   Design area 103978 um^2 61% utilization.
   setup wns -36.4 ps  tns -46.2 ps  hold wns 9.1 ps      (final, flow SDC)

The first final stage stopped with DPL-0050 (no fillers for the LVT
implant); the LVT fillers now fill the gaps beside LVT cells.

Flat timing (``make check-flat-timing``):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
     - unconstrained endpoints
   * - mode A
     - SS
     - -36.4
     - +28.8
     - 39
   * - mode A
     - FF
     - +214.7
     - +8.8
     - 39
   * - mode B
     - SS
     - -35.7
     - +28.8
     - 19
   * - mode B
     - FF
     - +216.3
     - +8.8
     - 19
   * - scan shift
     - SS
     - +4039.1
     - -55.0
     - 16
   * - scan shift
     - FF
     - +4505.7
     - -29.1
     - 16

Against run top-route-2 (RVT only), setup gained 81.2 ps in mode A and
60.6 ps in mode B, and scan shift hold lost 26.5 ps at SS.

Clock trees (``make check-clock-keila_fec``, slow corner, the clock stage's
database): ``clk_core`` registers 660.7 ps mean (90.3 to 777.0, the divider
included), the top's ``clk_fec`` registers 750.2 to 767.5 ps and the
partitions' registers 782.8 to 813.5 ps in mode A against 600 ps; the
partitions' registers 772.1 to 840.2 ps in mode B against 700 ps; skew
across the hierarchy 726.6 ps in mode A, 753.2 ps in mode B and 726.6 ps
in scan shift against 100 ps. The trees themselves are unchanged in kind
(RVT buffers); these figures move only with placement.

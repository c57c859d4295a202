Routed top on the frozen RTL
============================

The frozen RTL (commit 4f8c600) with the clock stage of commit fab6ade was
taken from synthesis through placement, clock trees, global and detailed
routing, fill, GDS and picture at eight threads, with the floors that the
whole sign-off run uses (commit 7c3146b: ``ROUTE_SETUP_FLOOR=-200``,
``ROUTE_HOLD_FLOOR=-60``, ``ROUTE_VIOLATIONS_ALLOWED=20``). The global route
repeats run top-gr-2 exactly.

.. code-block:: text

   route: after global routing setup -148.8 ps, hold -33.7 ps, floors -200 and -60 ps
   route: 0 violations left after detailed routing          (123.5 s)
   Design area 104432 um^2 62% utilization.
   setup wns -117.6 ps  tns -15035.7 ps  hold wns 8.6 ps   (final, flow SDC)

The detailed route ended clean; the three violations of run top-route-1
beside a fragment SRAM's supply pin are gone with the new netlist.

Flat timing of this layout (``make check-flat-timing``, both levels'
netlists and parasitics, each partition's under its instance path):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
     - unconstrained endpoints
   * - mode A
     - SS
     - -117.6
     - +33.0
     - 39
   * - mode A
     - FF
     - +24.8
     - +8.6
     - 39
   * - mode B
     - SS
     - -96.3
     - +33.0
     - 19
   * - mode B
     - FF
     - -0.0
     - +8.6
     - 19
   * - scan shift
     - SS
     - +3986.7
     - -28.5
     - 16
   * - scan shift
     - FF
     - +4525.6
     - -33.5
     - 16

Scan shift hold, -681.0 ps at SS on run top-route-1, is now -28.5 ps: the
clock stage repairs hold in all three modes. The unconstrained endpoints
in mode A are the unread register-port inputs (``cfg_addr[1:0]``,
``cfg_wdata[31:16]``) and the channel switches' half-leg registers, whose
clock mode A stops by case analysis.

Clock trees of this layout (``make check-clock-keila_fec``, slow corner,
the clock stage's database):

.. list-table::
   :header-rows: 1

   * - mode
     - sinks
     - insertion mean (ps)
     - limit (ps)
     - skew (ps)
   * - mode A
     - ``clk_core`` registers, the divider included
     - 697.9 (103.1 to 792.4)
     - 600
     - 689.3
   * - mode A
     - ``clk_fec0`` to ``clk_fec3`` top registers
     - 783.9 to 797.5
     - 600
     - 56.4 to 64.4
   * - mode A
     - partitions' registers, through the pin
     - 793.6 to 826.2
     - 600
     - 5.9
   * - mode B
     - partitions' registers, through the pin
     - 804.2 to 853.4
     - 700
     - 5.9
   * - scan shift
     - ``scan_clk``, every register
     - 800.9 (155.7 to 978.6)
     - none
     - 823.0

Skew across the hierarchy reads 726.4 ps in mode A, 753.6 ps in mode B and
823.0 ps in scan shift against 100 ps; the divider, clocked from the bare
root on purpose, is counted there as a ``clk_core`` register.

Commands:
``make gds-keila_fec route-keila_fec build/keila_fec/final/layout.png ROUTE_SETUP_FLOOR=-200 ROUTE_HOLD_FLOOR=-60 ROUTE_VIOLATIONS_ALLOWED=20``,
``make check-flat-timing``, ``make check-clock-keila_fec``.

First routed top
================

The top was taken from the placement of run top-place-4 through the clock
trees, global and detailed routing, fill, GDS and picture at eight threads
(commit bcce37c). This is the first full pass: the detailed route was
started with the global route 108.6 ps short of setup, under a trial floor
(``ROUTE_SETUP_FLOOR=-200``), and the later stages went on with three
routing violations left (``ROUTE_VIOLATIONS_ALLOWED=3``), so that the
sign-off run could list every class of miss.

.. code-block:: text

   route: after global routing setup -108.6 ps, hold 12.0 ps
   route: 3 violations left after routing them again
   Design area 103852 um^2 61% utilization.
   worst slack max -108.13   worst slack min 10.74      (final, flow SDC)

.. list-table:: Clock arrival at the final stage, slow corner (flow's own report)
   :header-rows: 1

   * - sinks
     - mean (ps)
     - range (ps)
   * - ``clk_core`` registers (the divider included)
     - 640.0
     - 96.4 to 775.2
   * - ``clk_fec0`` top registers
     - 717.8
     - 707.8 to 760.8
   * - ``u_chan0`` registers, through the pin
     - 738.2
     - 733.7 to 743.5
   * - ``clk_pcs`` registers
     - 497.7
     - 491.5 to 511.7

Two floorplan causes were found on the way. With 6 um between facing
fragment SRAMs, whose M4 pins stand 0.144 um apart, the trial route on the
earlier netlist left 2,723 violations; 20 um channels left 8, all where the
replay SRAMs abutted. Parting the replay SRAMs by 2 um moved every macro off
its track alignment and gave 1,724 violations at the fragment SRAMs' pins;
2.16 um, a whole number of rows, sites and tracks, taken from the west
channel, left 3 violations on one net beside a fragment SRAM's supply pin,
which a second route of that net did not clear.

Flat timing of this layout (``make check-flat-timing``, both levels'
netlists and parasitics):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - unconstrained endpoints
   * - mode A
     - -108.1
     - -3.8
     - -0.6
     - 39
   * - mode B
     - -129.9
     - -94.0
     - -33.8
     - 19
   * - scan shift
     - +3669.5
     - -681.0
     - -362.7
     - 16

The flow's repair saw only mode A (the layout SDC times each switch's
``clk_core`` leg), so mode B and scan shift were left with hold misses;
the clock stage of commit fab6ade repairs hold in all three modes. Clock
insertion is over the 600 ps limit everywhere (design review R9), because
the partitions add about 250 ps behind their pins and the clock generator's
cells lay apart.

The project's clock report on these trees (``make check-clock-keila_fec``,
slow corner, no derates, partitions' registers counted through their pins):

.. code-block:: text

   mode_a  clk_core   10931  mean 704.2  min 112.3  max 803.5  skew 691.2  600/80  MISS insertion, skew
   mode_a  clk_fec0     526  mean 796.3  min 762.0  max 817.0  skew  54.9  600/80  MISS insertion
   mode_a  u_chan0     8965  mean 828.0  min 825.4  max 831.3             600/-   MISS insertion
   mode_a  together                      min 112.3  max 843.0  skew 730.7  -/100  MISS skew
   mode_b  u_chan0     8965  mean 913.5                                    700/-   MISS insertion
   scan    together                      min 127.2  max 1015.2 skew 888.0  -/100  MISS skew

The ``clk_core`` minimum is the divider, which is clocked from the bare
root on purpose; the report counts it as a ``clk_core`` register.


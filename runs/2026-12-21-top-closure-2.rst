Where the top's setup misses come from (run top-route-4)
========================================================

A probe of the final database of run top-route-4, outside the flow and
with nothing kept: the layout tool's own list of failing paths, which
splits each path's time into skew, logic, buffers and wire, and a try of
its own command that evens out standing clock trees. Both were run from
scripts in the build cache; neither is part of the flow.

The failing setup paths fall into four groups (slow corner, layout SDC):

.. list-table::
   :header-rows: 1

   * - group
     - worst slack (ps)
     - clock skew on the path (ps)
     - what dominates
   * - a channel's top ``clk_fec`` register (beat FIFO write pointer) into
       a ``clk_core`` register (beat FIFO read data and pointer)
     - -38.1
     - -176 to -191
     - skew: the capture registers sit on early leaves of the
       ``clk_core`` tree
   * - a channel switch's core request synchronizer (on the leg after the
       matched delay) into ``lane_phase`` of a receive lane
     - -37.1
     - -213 to -216
     - skew, then about 480 ps of repair buffers across the die
   * - ``rxf_ready`` into the receive arbiter's output registers
     - -26.4
     - -103
     - the port's 380 ps budget and a buffer tree of about 330 ps over
       several hundred enables
   * - ``transport_data`` into the replay SRAMs' write data and the
       transmit west registers
     - -26.3
     - -85 to -94
     - wire: 310 to 360 um between the transport register and the SRAMs

By the timer the ``clk_core`` registers lie about 235 ps apart and the
tree builder's own estimate of the tree's skew is 162 ps, against its
40 ps aim: the branches behind the inferred clock gates are balanced
coarsely against the free ones. The command that evens out a standing
tree tried one round on ``clk_core`` and the channel clocks, which cost
41.6 ps of hold and was undone; only ``clk_pcs`` and ``clk_cfg`` moved
(skew 47.4 to 45.4 ps and 83.6 to 34.1 ps). Setup slack stayed where it
was.

So the top's remaining setup misses are mostly clock skew inside and
between the ``clk_core`` and ``clk_fec`` trees, which is also what the
clock report's insertion and skew misses measure. Closing them needs a
tree whose gated branches are balanced with the free ones (an own trunk
with the leaf nets listed, or the clock gates' branches built as trees of
their own and delayed at their roots), not more data-path repair.

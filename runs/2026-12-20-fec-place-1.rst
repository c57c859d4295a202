First placement of the channel partition
========================================

The partition was floorplanned from the synthesized area at a starting
utilization of 52%, with its pins on the edges that face the fragment SRAMs
(south) and the beat FIFO, the grid on M1 to M6 with supply pins on M6, and
scan flip-flops swapped in after the floorplan. Four chains of 2,242
flip-flops were stitched by location after global placement.

Without timing repair, placement ended at -52.2 ps in mode A. The worst
paths ran from the syndrome unit's closed-codeword register through the end
alignment into its output register, and from the key solver's discrepancy
register into the locator update, both XOR trees whose wires placement had
stretched. Setup repair after placement was added to the stage, and the same
database then reached +32.9 ps for 0.2% more area. The current RTL placed
with it as follows (slow corner, 5% derate, locked uncertainty, ideal clock,
placement parasitics):

.. code-block:: text

   Design area 10383 um^2 54% utilization.
   setup wns 47.36297607421875 tns 0.0
   hold wns 15.656713485717773

.. list-table::
   :header-rows: 1

   * - figure
     - without repair
     - with repair
   * - mode A WNS
     - -52.2 ps
     - +47.4 ps
   * - utilization
     - 54%
     - 54.1%
   * - core
     - 92.4 x 207.9 um
     - 92.4 x 207.9 um

Not checked in this run: the clock tree, hold after the tree, mode B and
scan shift slack, and routing.

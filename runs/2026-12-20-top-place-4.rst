Fourth placement of the top, with the transmit path split across the die
========================================================================

The top was placed from commit 91cc183 at eight threads, after the
transmit path was split into an east control, a mid-die transport stage and
a west output queue, the free-row FIFOs became free-row maps, and the
channel clocks gained their sleep gates. Synthesis gives 47,832 cells
(15,697 registers), within the 51,000 that the planned 34,000 allows. The
die is now 526 x 329 um (the planned 1.6:1), with a north band of 66.8 um.

.. code-block:: text

   Design area 101625 um^2 60% utilization.
   mode A: worst slack max -21.12   worst slack min -4.90
   mode B: worst slack max -13.33   worst slack min -4.90

.. list-table:: Worst setup, mode A, before and after
   :header-rows: 1

   * - figure
     - top-place-2
     - this run
   * - mode A WNS
     - -783.7 ps
     - -21.1 ps
   * - mode B WNS
     - not recorded
     - -13.3 ps
   * - top cells
     - 49,741
     - 47,832
   * - transmit rate, 4 ports
     - 36.7% of cycles
     - 49.8% (run bench-4)

Several placements on the way found the causes that the RTL and the
floorplan now answer. The transport registers drifted to one end of their
paths once the guide boxes were lifted (-192 ps), so the registers of the
middle box and of the partitions' reset boxes are now legalized and fixed
after the first placement. A box kept as a region instead caught repair
buffers and strung them back and forth across the die (-639 ps). Each
partition's ``rst_n`` pin lies on its north edge, and its reset register had
been guided to the south band (-382 ps). The phase signal and its next value
were computed from the divider that also clocks ``clk_half``, so their nets
counted as clock nets and were never buffered (-630 ps and -171 ps); the
switches now use a copy of the divider. The core reset reached the west
beat FIFO (-310 ps), and the dropped-codeword sum spanned all four writers
(-336 ps); both now have a register stage near their loads.

Left: the worst mode A path is a scan lock-up latch into a free-row map
register (-21.1 ps), and the ``txi_data`` inputs miss by up to 4.9 ps at the
east edge; in mode B the transport stage into ``txo_data`` (-13.2 ps) and
one window path (-13.3 ps). Hold (-4.9 ps) is before hold repair.

Third placement of the top, with a split transmit path (not kept)
=================================================================

This run tried the structure that the second placement called for. The
transmit path was split into an east input side (a two-flit FIFO and
``txi_ready`` driven from east registers only), a transport register stage,
and a west output side that makes every decision on the transport copy.
All twelve bench runs passed, and placement improved a lot:

.. code-block:: text

   setup wns -207.3 (mode A), -235.3 (mode B)   hold wns +13.1

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-2 (kept)
     - this run
   * - mode A WNS
     - -783.7 ps
     - -207.3 ps
   * - top cells
     - 49,741
     - 51,760
   * - transmit rate, 4 ports
     - 36.7% of cycles
     - 26.4% of cycles
   * - acceptance to ``txo_*``
     - 2 cycles
     - 3 cycles

It was not kept. The top's cell count went over the 51,000 that its planned
size allows, and the transmit rate at four ports fell below the 36.8% of
cycles that 200 Gb/s needs, because each of the two FIFO entries stays busy
for five cycles. The remaining failures were the transport registers, which
placement pulled to the west end (-192 ps after the entry-select mux), and
the west slot decision into ``txo_link`` and ``txo_data`` (-207 ps).

Next: a third FIFO entry for the rate, paid for by the 128-entry free-row
FIFOs (5,300 cells over four channels, replaceable by a free-row bitmap in
``clk_pcs``); a placement band in mid-die for the transport registers; and a
registered slot choice at the west edge.

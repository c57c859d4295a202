First placement of the top
==========================

The top was synthesized with the partitions as macros (74,316 cells against
the planned 34,000) and placed at 72% utilization. Mode A missed badly:

.. code-block:: text

   setup wns -703.8388671875 tns -632390.6986083984
   hold wns 6.27377986907959

The worst paths started at ``txi_valid`` and ``txi_data`` (input delay
380 ps, east edge) and ended at ``u_tx_path.txo_link`` and ``txo_data``
registers (west edge), through the transmit decision logic and about 300 um
of buffered wire. The transmit path took a new flit straight from the input
port into the output slot when nothing waited. Smaller misses came from
asynchronous reset paths bounded at 941 ps into synchronizer first stages
(-105 ps) and from partition outputs into beat FIFOs that placement had put
far from their partition.

Fix: every accepted transmit flit is now registered at the east edge before
it is decoded, so a flit leaves two cycles after acceptance; the beat FIFOs
and writers were constrained beside their partitions, and the reset bounds
were reviewed. The cell count against the size limit is listed as open.

Scan shift of the top with the divider at the head of the first chain
=====================================================================

``make check-scan-keila_fec`` and ``make check-scan-keila_fec-fault`` on
the placed netlists of commit 70547ce, whose flow starts the top's first
chain with the clock generator's switch flag, the clock divider and the
divider's copy (review P15), and puts each lock-up latch beside the flop
that it feeds. The RTL is the frozen RTL; the partition's netlist is that
of its own placement at the same commit.

.. code-block:: text

   scan: chain 16: 3969 flops, 6 lock-up latches, inverting
   scan: chain 19: 3967 flops, 1 lock-up latches, inverting
   scan: all 15874 scan flops of keila_fec lie on the chains checked
   scan: wrote .../scan_shift_tb.sv: 8138 shift cycles, the first 3969 unchecked, 200 or more bits compared on each chain
     SHIFT PASS, 31646 bits compared
   scan: simulation ended with exit 0 after 32 s
   scan: PASS

The fault run ties the scan enable of
``u_rx_path.g_lane[3].u_beat_fifo.storage[3][59]`` on chain 16 low and
fails as it must:

.. code-block:: text

   ERROR: .../scan_shift_tb.sv:349: SHIFT FAIL, 97 of 31646 bits wrong

Against run scan-top-1 (31,044 of 31,646 bits wrong), every channel clock
now leaves X on the first shift. An earlier try with the divider as the
very first flop of the chain also passed the shift, but its scan input
port, timed from the tree's mean arrival, reached the divider (clocked at
the bare root) a whole tree late and missed mode B setup by 232 ps at the
global route; the switch flag now stands between them.

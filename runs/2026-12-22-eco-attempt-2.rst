Clock ECO attempt 2: inverter pairs in runs of single-load buffers (run eco-1)
=============================================================================

An inverter pair puts the clock buffers between its two inverters on the
inverted clock, where each buffer's extra falling-edge delay shortens the
high phase instead of lengthening it. The second attempt kept the matched
delays of attempt 1 and swapped pairs of clock buffers for inverters inside
runs of buffers that each drive a single pin, so that no other load sees the
inverted clock. A greedy search (``eco/choose_swaps.tcl`` at 1efbba3) took
the runs from the root of each channel tree down and chose the pair that
best centred the sinks below it, judged at SS. The ECO script swapped the 84
cells on the routed top of release 1.1, legalized them, routed their 134 nets
again and extracted the result (``make eco-keila_fec``, run eco-1, no
routing violation).

.. code-block:: text

   eco: 84 cells swapped
   eco: 134 nets to route again
   eco: 0 violations left after detailed routing

.. code-block:: text

   pins                                  high, SS              high, FF
   leg gates                             473.9 to 474.4        473.3 to 473.4
   root gates                            477.9 to 478.2        474.3 to 474.4
   partition pins                        475.2 to 479.8        475.4 to 477.8
   top's clk_fec registers               462.7 to 495.8       472.8 to 482.5
   top's clk_fec registers out of band   1,816 of 2,104       1,495 of 2,104

The gates and the partition pins reached the band at both corners. Most of
the top's registers on the channel clocks did not, by up to 25 ps at SS,
because the channel trees branch at almost every level: few runs of
single-load buffers exist, and those near the root feed sinks of very
different distortion, so a pair there cannot centre them all. Setup was
unchanged (0.0 ps, the latch that borrows) and hold rose from 7.4 to 17.5 ps
in the router's report. The search was replaced by the one of attempt 3.

Gate-level simulation of the partition after the assertion was moved
====================================================================

The sign-off command's gate-level simulation ran alone on the routed
partition (its synthesized and final netlists inside the RTL top, from
three random starts and from all ones), after the clock-switch assertion
had been moved to the clock unit bench and the partition's reset registers
had been given an asynchronous clear. The time-zero assertion is gone, and
three of the four starts pass. Seed 2 fails on both netlists:

.. code-block:: text

   fail synth/test=workload: fails from seed2: BENCH FAIL (13 errors), after:
   [0.360 us] ERROR reset value: register 0x20 reads 0x00000010, expected 0x00000000
   fail final/test=workload: fails from seed2: BENCH FAIL (9 errors), after:
   [8.610 us] ERROR port 12: restart handshake not complete

A probable cause: the channel clock switch turns both of its legs off while
``rst_core_n`` is held, so the partition gets no ``clk_fec`` edge during the
core reset and keeps its random start state until its synchronous reset acts
after the release. Whatever it drives toward the receive path in those
cycles can count as corrected symbols and disturb port 12's restart. Not
checked yet: whether the receive path's beat FIFO, which is held in reset
with the pool, still lets such beats through. Listed in ``signoff/pending``.

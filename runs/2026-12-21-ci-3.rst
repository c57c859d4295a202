Clean-checkout CI run on the flow of run top-route-4
====================================================

``.ci/run`` ran from a fresh clone of commit 513369f with an empty home
folder, as CI does, while the top's whole sign-off run (top-signoff-4)
was in its single-threaded timing audit. It passed in 1331 s:

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        18 of 18 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   check: 0 failed                                   (partition floorplan and scan)
   equiv: PASS, fec_channel netlist equals its RTL
   PASS  exceptions, constrained, sdc                (early run of the partition)
   PASS  constrained, exceptions, sdc                (early run of the top)
   scan: PASS                                        (partition chains)
   vt: PASS: SLVT is 0.0% of 72898 cells, within 28%
   reset-x: PASS
   ci: done in 1331 s
   11 passed, 0 failed

This is the first CI run with the flow changes of this machine: the scan
lead patterns, the lock-up latch step and the GDS without time stamps.
The lock check had nothing to compare in the clone's location.

Clean-checkout CI run on the frozen RTL
=======================================

``.ci/run`` ran from a fresh clone of commit 05ffeba with an empty home
folder, as CI does. It passed in 2037 s:

.. code-block:: text

   PASS  bench        18 of 18 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   equiv: PASS, fec_channel netlist equals its RTL
   scan: PASS
   vt: PASS: SLVT is 0.0% of 72898 cells, within 28%
   ci: done in 2037 s
   11 passed, 0 failed

The early sign-off runs of both levels passed their constraint checks, the
partition's placement held its floorplan and scan targets, and the
four-state reset check found no unknown control output. The lock check had
nothing to compare in the clone's location. The commits after 05ffeba
change documents, run records and ``signoff/pending`` only.

Global route of the frozen RTL with the clock cluster
=====================================================

The frozen RTL (commit 4f8c600) was placed and taken through the clock
stage and the global route of commit fab6ade, which places the clock
generator as one cluster and repairs hold in mode A, mode B and scan shift.
The worst slack after the global route, by mode and corner:

.. code-block:: text

   route: mode_b_slow setup -46.4 ps, hold 32.6 ps
   route: mode_b_fast setup 178.6 ps, hold 8.7 ps
   route: scan_shift_slow setup 4181.4 ps, hold 22.5 ps
   route: scan_shift_fast setup 4617.9 ps, hold 8.7 ps
   route: after global routing setup -148.8 ps, hold -33.7 ps

The last line is the worst of all, which here is mode A on the layout SDC.
Mode B and scan shift meet hold, where run top-route-1 had missed it by up
to 681 ps.

The detailed route was not started, because the stage's floor refuses a
global route that misses hold. The same flow on the earlier netlist had met
hold in modes A and B after the global route (mode B hold from -20.8 to
+25.7 ps, scan shift from -665.3 to +7.9 ps at SS), so the next pass starts
from this stage with mode A's paths. It was run in a separate build folder,
and its timing reports by path were not read.

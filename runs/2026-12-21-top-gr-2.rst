Global route of the frozen RTL with the clock cluster
=====================================================

The frozen RTL (commit 4f8c600) was placed and taken through the clock
stage and the global route of commit fab6ade, which places the clock
generator as one cluster and repairs hold in mode A, mode B and scan shift.
The worst slack over the three modes after the global route:

.. code-block:: text

   route: after global routing setup -148.8 ps, hold -33.7 ps

The detailed route was not started, because the stage's floor refuses a
global route that misses hold. The same flow on the earlier netlist had met
hold in modes A and B after the global route (mode B hold from -20.8 to
+25.7 ps, scan shift from -665.3 to +7.9 ps at SS), so the next pass starts
from this stage with the paths of this run. It was run in a separate build
folder, and its per-mode reports were not written.

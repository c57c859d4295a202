Standby power of the routed top with the LVT twins
==================================================

``make check-standby-power-keila_fec`` on the layout of run top-route-3
(commit 282bbff), with the RVT and LVT views and the run-time LVT cell
models of commit 69d1984. Both states were simulated at gate level with the
top's and the four partitions' final netlists and summed at the typical
corner with the routed parasitics. The 20 SRAMs are left out, as the check
counts standard cells only.

.. code-block:: text

   power: state         cells   annotated   internal mW   switching mW   leakage mW   total mW
   power: standby      388277      100.0%        12.277          5.932       0.1063     18.315
   power: workload     388277      100.0%        87.858         54.433       0.0738    142.365
   power: standby is 12.9% of full load, limit 15%
   power: PASS

The first power step stopped on the fillers, which have no Liberty view:
the sum, which now stops on a kit cell without one, had left such cells
out silently before. Fillers and taps, physical cells without power, are
now passed by name, and any other cell without a view still stops the
check. The SLVT share of the same layout (``make check-vt-keila_fec``):

.. code-block:: text

   vt: whole design: 367464 logic cells, RVT 355850 (96.8%), LVT 11614 (3.2%), SLVT 0 (0.0%)
   vt: PASS: SLVT is 0.0% of 367464 cells, within 28%

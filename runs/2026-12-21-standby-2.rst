Standby power of the routed top
===============================

``make check-standby-power-keila_fec`` on the layout of run top-route-2
(commit 7c3146b, the check's script as of the commit that records this
run). Both states were simulated at gate level with the top's final
netlist and the four partitions' final netlists (1,257 s for the workload),
and summed at the typical corner with the routed parasitics of the top and
of each partition under its instance path. The 20 SRAMs are left out, as
the check counts standard cells only.

.. code-block:: text

   power: state         cells   annotated   internal mW   switching mW   leakage mW   total mW
   power: standby      393383      100.0%        12.301          5.872       0.0717     18.244
   power: workload     393383      100.0%        88.582         55.193       0.0516    143.827
   power: standby is 12.7% of full load, limit 15%
   power: PASS

The workload run is the testbench's full-load traffic (200.13 Gb/s on
port 0, 0 uncorrectable codewords). The first attempt stopped in the power
step (STA-0100): the top's nets into the partitions also reach their
hierarchical pins, which the annotation refused; the script now annotates
leaf pins only.

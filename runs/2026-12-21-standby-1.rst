Standby power of the partition with the channel sleep gates
===========================================================

``make check-standby-power-fec_channel`` ran on the routed partition with
the top's RTL of commit 4997afb, which closes each channel's root gate after
1,024 idle cycles, and with the clocks' activity taken from the simulation:

.. code-block:: text

   power: standby.saif: 76851 nets, 0 of them switching, over 4300.0 ns
   power: standby       72898      100.0%         0.000          0.000       0.0128      0.013
   power: workload      72898      100.0%        14.863          7.719       0.0092     22.591
   power: standby is 0.1% of full load, limit 15%
   power: PASS

.. list-table::
   :header-rows: 1

   * - figure
     - before the sleep gates
     - this run
   * - standby
     - 17.464 mW
     - 0.013 mW
   * - full load
     - 24.245 mW
     - 22.591 mW
   * - ratio
     - 72.0%
     - 0.1%

Before the sleep gates the partition's flip-flops and clock tree ran in
standby as at full load. The earlier measurement also read the mode A SDC,
whose clock counted edges that a stopped gate never passes; the check now
reads no SDC. The top's own figure needs a gate-level workload simulation of
the routed top with its four partitions, which was not run.

Standby power and Vt share of run top-route-4
=============================================

``make check-standby-power-keila_fec`` and ``make check-vt-keila_fec`` on
the layout of run top-route-4 (commit 70547ce). Both states were simulated
at gate level with the top's and the four partitions' final netlists and
summed at the typical corner with the routed parasitics; the 20 SRAMs are
left out, as the check counts standard cells only.

.. code-block:: text

   power: standby.saif: 414785 nets, 5673 of them switching, over 4300.0 ns
   power: workload.saif: 414785 nets, 403708 of them switching, over 21601.6 ns
   power: state         cells   annotated   internal mW   switching mW   leakage mW   total mW
   power: standby      391241      100.0%        11.630          5.897       0.0894     17.617
   power: workload     391241      100.0%        87.074         54.772       0.0633    141.909
   power: standby is 12.4% of full load, limit 15%
   power: PASS

   vt: whole design: 368815 logic cells, RVT 357166 (96.8%), LVT 11649 (3.2%), SLVT 0 (0.0%)
   vt: PASS: SLVT is 0.0% of 368815 cells, within 28%

The workload simulation took 682 s, the standby one 40 s. Against run
standby-3 (top-route-3): 12.4% against 12.9%, with 0.5 mW less full-load
power.

Hand-off views of run top-route-4 and their check
=================================================

``make handoff``, ``make check-views-keila_fec`` and the fault targets of
both hand-off checks at commit 477b858, on the final databases of runs
fec-signoff-4 and top-route-4 (flow of commit 70547ce). No stage of
either level was rebuilt: the stamps matched, and only the GDS merges and
pictures ran again, because their scripts were newer. Both GDS files came
out byte for byte the same as the ones that the sign-off runs judged
(``keila_fec`` sha256 b6a43431...). ``make handoff`` took 151 s, 15 router
sessions at four threads of at most 13 s and 1.4 GB each, and wrote 32
files with a clean manifest.

.. code-block:: text

   gds merge: 4 placements of fec_channel in keila_fec
   gds merge: fec_channel in the top holds 661030 shapes on 11 layers and 1092884 instances; the block's GDS 661030, 11 and 1092884
   gds merge: PASS
   views: ports with a path through an SRAM: 0; clocks that reach an SRAM: clk_core clk_pcs
   manifest: 32 files at commit 477b8581d1a9 (clean) in build/handoff/manifest.json and .txt

The view check timed the top's views against the routed database in each
mode at SS and FF, with the same port delays on both sides. 196 of 200
figures agree within 0.8 ps. The four that differ are the reset ports in
modes A and B:

.. code-block:: text

   view check: 196 of 200 figures agree within 2.0 ps (largest gap among them 0.8 ps)
   view check: DIFFER mode_a_slow rst_input setup: database 319.4, view 954.4
   view check: DIFFER mode_a_fast rst_input setup: database 629.6, view 973.3
   view check: DIFFER mode_b_slow rst_input setup: database 319.4, view 954.4
   view check: DIFFER mode_b_fast rst_input setup: database 629.6, view 973.3

The constraints bound each reset port to its synchronizers by a 941 ps
maximum delay that ignores clock latency. The view has no place for that
exception, so it times the reset as an ordinary setup check against the
clock pin with the whole tree behind it, 344 to 635 ps more optimistic
than the database. The integration notes tell the integrator to constrain
the reset paths from the SDC, and the miss stands in ``signoff/pending``
as ``handoff_views``. The router also warns that the views leave out the
exceptions with ``-through`` or ``-to``, so a port path into a
synchronizer's first stage is timed to the clock in the view, which is
tighter, not looser, than the 941 ps bound.

Four faults of the check itself were found on the way and fixed before
this run. With an ideal clock on the view's side, the router's timer put
the view's clock pin early by its own tree (-794.7 ps at SS), so the view
side now propagates its clocks. Output delays against a reference register
were first shifted by its arrival with the wrong sign. The latency of
``clk_core`` in the view covers the ``clk_fec`` and ``clk_half``
registers as well, which the first comparison left out at FF. A port group
that held a clock pin was left out whole, which dropped ``scan_in`` in
scan shift.

.. list-table:: Mode A figures of the first check and of this run (ps)
   :header-rows: 1

   * - figure
     - first check, database / view
     - this run, database / view
   * - ``rxf_ready`` setup, SS
     - 68.7 / 0.5
     - 68.7 / 68.7
   * - ``rxf_ready`` hold, SS
     - 201.9 / 996.5
     - 201.9 / 201.9
   * - ``txi_ready`` setup, SS
     - 200.3 / -292.8
     - 220.2 / 219.8
   * - ``txi_ready`` hold, SS
     - 174.3 / 1376.0
     - 194.1 / 193.8
   * - ``clk_core`` latency max, FF
     - 405.0 / 425.2
     - 425.2 / 425.2

In the first check the database side kept its reference registers for the
outputs, so its ``txi_ready`` figures differ from this run's, where both
sides count from the clock pin.

The fault targets fail as they must. The slow view of mode A timed as the
fast one differs in 31 of 34 figures (input hold -82.0 ps against
+95.3 ps, output hold +439.2 ps against +70.3 ps on ``cfg_*``), which is
what a view written with both corners loaded would hide. The top's GDS
with its partition cell emptied fails the merge check on shapes and box.

Two probes by hand, outside any make target, read the results back. Each
hand-off SDC, read on its own level's final database and SPEF at SS, gives
the same worst setup, hold and total negative slack as the project's own
SDC of that mode, with no warning (top: mode A -38.1 / +12.7 / -2,640.7 ps,
mode B -65.1 / +12.7 / -9,985.4 ps, scan shift +4,213.8 / +12.7 / 0 ps;
partition: mode A +27.5 / +38.9 / 0 ps). Every one of the top's 1,951
signal pins in its LEF abstract has the name, layer and rectangle of the
same pin in the final DEF.

Not checked: the typical views against the database, the partition's
views (reused from run fec-signoff-4, mode A only), the hand-off SDC in
any tool but the router, and the netlist without fill and taps against the
full one by an equivalence proof. The three SPEF files of each level are
the same extraction, since the platform's rules hold one corner.

Hand-off views of the release layout (run handoff-2)
====================================================

``make handoff``, ``make check-views-keila_fec`` and ``make check-gds-keila_fec``
on the build of the release run (commit fe4efc4, the layout of run
top-route-8), four threads, 284 s in all. The manifest names commit fe4efc4
with a clean tree and the two final databases.

.. code-block:: text

   view check: 196 of 200 figures agree within 2.0 ps (largest gap among them 1.7 ps); table in build/handoff/check/views.txt
   view check: DIFFER mode_a_slow rst_input setup: database 235.9, view 748.6
   view check: DIFFER mode_a_fast rst_input setup: database 573.9, view 888.7
   view check: DIFFER mode_b_slow rst_input setup: database 235.9, view 748.6
   view check: DIFFER mode_b_fast rst_input setup: database 573.9, view 888.7
   gds merge: PASS

As in run handoff-1, only the reset ports differ, because a Liberty view
cannot hold the 941 ps maximum delay from them that ignores clock latency;
the row ``handoff_views`` in ``signoff/pending`` keeps it open, and the
integration notes tell you to constrain those paths from the SDC. The make
call rewrote both GDS files and the top's picture from the same databases,
since the partition's GDS was older than a rule's inputs; the GDS is
written without time stamps, and the merge check passed on the rewritten
files.

Not run here: the TT views against the database, and an equivalence proof
of the netlist without fill and taps against the full one.

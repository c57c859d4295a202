Whole sign-off run on the routed frozen RTL, stopped
====================================================

``signoff run signoff/keila_fec.toml -j 8 --record`` on run top-route-2
(commit 0576a88), with the [[crossing]] entries in the configuration for
the first time. It was stopped after 75 minutes, once run top-route-3 had
shown a layout 81 ps better in setup, so that the whole run and its record
would be made on the layout that the flow now builds (run top-signoff-3).
It recorded nothing.

.. code-block:: text

   PASS  lock, size, structure, design, bench, placement, coverage, equiv, rtl, mutants
   FAIL  grid         7 of 8 items passed   (only the stale pending row)
   FAIL  crossings    16 of 17 items passed (only the stale pending row)
   OPEN  gatesim      20 of 24 items passed

Crossings pass with the 12 entries: every crossing of modes A and B has a
scheme whose structure the netlist has; the scan_out entry is taken on its
reason alone. The gate-level runs failed from seed 3 only: ``latency``
read 73 ``clk_fec`` cycles in mode A against 75 in mode B (review P5), and
``replay`` gave no replay that began while a group was open (review P14),
on the synthesized and the final netlist alike. ``resets`` passed from
every start.

The timing, clock, power, IR, LVS, DRC and level checks had not reported
when it was stopped.

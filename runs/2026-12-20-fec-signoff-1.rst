First whole sign-off run of the routed partition
================================================

The partition was taken from placement through the clock tree, global and
detailed routing, fill and the GDS merge, and the sign-off command ran all
its checks on it (34 minutes). The layout and timing checks passed:

.. code-block:: text

   setup_slack_mode_a_SS_ns 0.035683     hold_slack_mode_a_FF_ns 0.011695
   setup_slack_mode_b_SS_ns 0.574051     hold_slack_scan_shift_FF_ns 0.011695
   clock_latency_ns 0.2537   clock_skew_ns 0.0160   clock_slew_ps 25.6
   port_skew_ns 0.0075       router_violations 0    drc_violations 0
   utilisation_pct 55.5      logic_cells 66188      registers 8965

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - placement, grid, routing, drc, lvs
     - pass (15,945 markers in rules that stock blocks also break are not
       judged; the deck ran on 44 of 220 windows)
   * - slack, clocks, electrical, corners, parasitics
     - pass
   * - sdc, constrained, exceptions
     - pass
   * - size, equiv, rtl, crossings
     - pass (56 of 26,971 compare points rest on random cycles)
   * - structure
     - fail: ``test_mode`` unread; listed under ``[[allow]]`` with its
       reason, and passed in a separate structure run
   * - bench, coverage, mutants, gatesim, power, ir
     - could not run: the partition's configuration lacked the SRAM
       models that the top's bench needs, and a transmit-path edit was in
       progress in the working tree; both are fixed since
   * - record
     - could not run: no row in ``runs/signoff.csv`` yet

Not run: the top level. The partition's mean clock latency (253.7 ps slow,
184.6 ps typical, 144.8 ps fast) is what the top must deliver ``clk_fec``
early by.

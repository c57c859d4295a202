Whole sign-off of the partition on a rebuilt machine
====================================================

The partition was built from a clean build folder with the flow of commit
70547ce and signed off whole with ``signoff run signoff/fec_channel.toml
-j 6``. The flow's changes since run fec-signoff-3 (the scan lead
patterns, the lock-up latch step and GDS without time stamps) do nothing
to a level without lock-up latches or lead patterns: the routed DEF is
byte for byte that of the earlier build (sha256 1e75eeb0...), and the GDS
differs from it only by its missing time stamps. A second build of the GDS
from the same DEF gave the same file (sha256 8460e3f1...).

.. code-block:: text

   PASS  lock, size, structure, design, crossings, placement, equiv, bench, coverage, lvs,
         grid, electrical, parasitics, corners, slack, routing, gatesim, power, rtl, drc,
         ir, mutants, record
   figures: bench_rx_gbps=200.09 synth_cells=66929 die_area_um2=19862 core_area_um2=19209
            cell_area_um2=10592 power_mw=22.535 period_ns=0.941 setup_slack_ns=0.035683
            hold_slack_ns=0.011695 timed_endpoints=54039 exceptions=6 excepted_endpoints=0
   SIGNOFF PASS fec_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt,
   levels, goals, faults

.. list-table::
   :header-rows: 1

   * - figure
     - this run
   * - setup, mode A, SS
     - +35.7 ps
   * - hold, mode A, FF
     - +11.7 ps
   * - clock latency and skew, SS
     - 253.7 ps, 16.0 ps
   * - power, workload
     - 22.5 mW
   * - static IR drop
     - 0.33% (2.29 mV)
   * - lines and branches covered
     - 98.0%, 96.4%
   * - mutants killed
     - 90% (control 85%)

The run took 21 minutes; mutants were the last check to end.

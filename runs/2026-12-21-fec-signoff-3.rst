Whole sign-off of the partition, signed off
===========================================

The sign-off command ran whole on the routed partition, with the top's RTL
and testbench of commit 37dcb5f (the partition's own RTL and layout are
those of run fec-signoff-2), and recorded its figures:

.. code-block:: text

   PASS  bench        4 of 4 items passed
   PASS  gatesim      2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        45 of 45 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS fec_channel: 26 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - fec-signoff-2
     - this run
   * - verdict
     - OPEN (gatesim)
     - PASS
   * - setup, mode A, SS
     - +35.7 ps
     - +35.7 ps
   * - hold, FF
     - +11.7 ps
     - +11.7 ps
   * - clock latency and skew
     - 253.7 ps, 16.0 ps
     - 253.7 ps, 16.0 ps
   * - power, workload
     - 23.4 mW
     - 22.4 mW
   * - static IR drop
     - 0.34%
     - 0.32%
   * - coverage, lines and branches
     - not recorded
     - 98.0%, 96.4%
   * - mutants
     - not recorded
     - 90% (control 80%)

Gate-level simulation passes from every start now that the channel clocks
run through a core reset (run fec-gatesim-2). A run just before this one
failed only on its record, because the workload power had moved from
23.4 mW to 22.4 mW with the top's changes; the power row of
``runs/signoff.csv`` was set to the new figure and this run was started
with ``--record``. The partition's views and GDS are unchanged, so the
top's placement and routing stand.

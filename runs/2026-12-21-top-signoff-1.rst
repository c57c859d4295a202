First whole sign-off run of the top
===================================

The sign-off command ran whole on the first routed top (run top-route-1,
commit bcce37c, RTL of commit 37dcb5f), with ``--record``, after the
partition's own run had passed (run fec-signoff-3). This is the first full
pass: it exists to show every class of miss, and its timing was not closed.

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        18 of 18 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  gatesim      20 of 24 items passed
   OPEN  crossings    2 of 4 items passed
   electrical, parasitics, corners: every item passes but a stale pending row
   power: every item passes but the stale pending row; each partition
          counts with the 22.43 mW of its own run
   lvs:   every item passes but the stale pending row; the SRAMs are black
          boxes taken as their LEF pins, and the partitions are traced to
          their pins

.. list-table:: Worst slack from the run's timing reports (partitions by their views)
   :header-rows: 1

   * - mode
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
   * - mode A
     - -100.5
     - +30.0
     - not read
   * - mode B
     - -110.2
     - -57.0
     - -14.8
   * - scan shift
     - +4077 (TT)
     - -618.5
     - -318.9

Worst path of each miss, from the run's reports:

.. code-block:: text

   mode_a SS setup  -100.5 ps  g_channel[3].u_writer.in_port[1] -> clockgate$_1666 (405 endpoints)
   mode_b SS setup  -110.2 ps  rxf_ready -> u_rx_path.u_rx_arbiter.rxf_data[359] (920 endpoints)
   mode_b SS hold    -57.0 ps  scan_in[1] -> u_chan0
   scan_shift SS hold -618.5 ps u_cfg_regs.setting_toggle -> u_cfg_regs.u_setting_request.first

The mode A path is the one that the PCS input register of commit 4f8c600
answers; the hold paths are those that the three-mode repair of commit
fab6ade answers.

Classes of miss found:

- Gate-level simulation from random starts: run ``latency`` reads 74
  ``clk_fec`` cycles in mode A against 72 in mode B (review P5), and run
  ``resets`` finds port 6 without a verdict for 1,513 cycles after a reply
  (review P13, not understood yet).
- Crossings: 3,037 crossings have no ``[[crossing]]`` entry; the drafts
  that the command wrote are not reviewed yet.
- Timing: setup in both rate modes and hold in mode B and scan shift, since
  the layout repaired hold in mode A only. The clock trees are over the
  insertion limit (row ``top_clock_tree`` of ``signoff/pending``).
- Routing: three violations on one net beside a fragment SRAM's supply pin.
- Structure: the scan lock-up latches and the register port's unread bits
  were not listed; the configuration now lists them with their reasons, and
  a run of the structure check alone then passed.
- Several checks failed only because ``signoff/pending`` still held rows
  from before the top was routed (antenna, equivalence, RTL against the
  netlist, placement); those rows are gone.

The run took over 90 minutes, most of it in the nine timing sessions and
the DRC. The checks still running when this record was written (grid, routing, IR drop, DRC, levels, record)
had not ended when this record was written, and stand in
``signoff/pending`` as not judged yet.

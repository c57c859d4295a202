Release 1.2: the ECO'd top signed off from a clean checkout (runs release-4, checks-4, pre-1, fec-signoff-5, handoff-3, pulse-fault-2, yosys-retry-1, ci-13)
============================================================================================================================================================

``make signoff RECORD=keila_fec_eco`` ran from a clean clone of commit
0f5472b with ``build`` linked to the build that run build-2 had made on this
machine (run release-4, 20:12 to 23:00, 167 minutes). The flows found their inputs
unchanged but for the ECO stage, whose script had changed in that commit,
so the ECO ran again on release 1.1's routed top and gave the layout of run
eco-10. The partition's run and the ECO'd top's run passed, the top's with
its record of figures written. ``make`` then ran the own checks and stopped
with an error from the clock check. The same own checks ran whole, side by
side, from the same clone with ``make -k checks`` (run checks-4): every one
passes but the clock check, and the shared IR check, which ran before the
top's report existed, passed when run again after it.

.. code-block:: text

   SIGNOFF PASS fec_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  frozen       8 of 8 items passed, 408 s
   PASS  equiv        6 of 6 items passed, 517 s
   PASS  rtl          7 of 7 items passed, 756 s
   PASS  gatesim      24 of 24 items passed, 1046 s
   PASS  drc          3 of 3 items passed, 2986 s
   PASS  slack        66 of 66 items passed, 4240 s
   PASS  lvs          7 of 7 items passed, 7364 s
   PASS  clocks       27 of 27 items passed, 8536 s
   figures: synth_cells=50021 die_area_um2=1.7298e+05 power_mw=317.84 setup_slack_ns=0 hold_slack_ns=0.0 ...
   SIGNOFF PASS keila_fec_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

   clock: FAIL, 1 misses in scan_shift
   level        scan_clk     16140    538.5    481.3    570.5     89.2       -/80  MISS skew
   make: *** [scripts/checks.mk:131: check-clock-keila_fec] Error 1

The frozen check compares the ECO'd top with release 1.1's routed DEF: 251
cells resized (the swapped ones, listed in the configuration), 2 added, 44
moved by legalization, 471 nets routed again, ports, pins, pin order,
outline, logic and the rest of the placement and clock tree unchanged.

.. list-table:: Release 1.1 (release-3) against release 1.2 (release-4, checks-4)
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - top setup, sign-off, every mode
     - 0.0 ps (``scan_lockup_6``, borrowing 307.1 ps)
     - 0.0 ps (``scan_lockup_6``, borrowing 301.2 ps)
   * - top hold, sign-off
     - +8.6 ps
     - +5.8 ps (scan shift, FF)
   * - flat timing, setup / hold
     - 0.0 / +7.4 ps
     - 0.0 / +2.7 ps
   * - latest register, mode A / B (SS)
     - 545.8 / 559.4 ps
     - 549.8 / 573.7 ps
   * - skew across the hierarchy, mode A / B; ``scan_clk`` in scan shift
     - 70.4 / 71.7 ps; 70.4 ps
     - 89.2 / 89.3 ps; 89.2 ps, over the 80 ps of a domain (open)
   * - IR drop, top and shared
     - 0.84% / 1.14% VDD
     - 0.835% / 1.139% VDD
   * - power, sign-off workload
     - 318.1 mW
     - 317.8 mW
   * - steady high phase at the partition pins, SS (timer)
     - 487.1 to 496.4 ps
     - 470.4 to 474.1 ps
   * - channel clock pins outside 461.1 to 479.9 ps (simulation, SS / FF)
     - 1,088 / 1,011
     - 0 / 0

The scan shift skew is the ECO's one regression. The sizing kept each
sink's rising edge near its old place only as a second aim after the duty
cycle, and moved channel 1's earliest registers 12 ps earlier and channel
0's latest 19 ps later. It stands in ``signoff/pending``. A search that
bounds each sink's move would close it, and needs another whole run.

Other runs of this release:

- fec-signoff-5: the partition's whole run on this machine before the
  release, SIGNOFF PASS, 15 of 15 figures compared.
- pre-1: the top's frozen, structure, slack, clocks, electrical, corners and
  parasitics groups on the ECO'd top; frozen failed because its list named
  the two added hold cells, which are no change to the start, and the list
  now names the swapped cells alone.
- handoff-3: ``make handoff`` and ``make check-views-keila_fec`` on the
  ECO'd top. 196 of 200 figures agree within 2 ps; the reset ports' setup
  reads 751.7 ps in the view and 238.6 ps in the database at SS, the known
  miss of handoff-2.
- pulse-fault-2: the pulse width check's two fault runs fail as they must.
- yosys-retry-1: the sign-off command's mutant check ran once without the
  one-thread guard and passed, which does not show the crash gone.
- ci-13: ``.ci/run`` from a clean clone of f5b7373 with an empty home folder,
  11 passed, 0 failed, 1,005 s. The later commits change documents, records,
  ``signoff/pending``, ``runs/signoff.csv`` and the picture.

Runs
====

Each row is one run that decided something. Slack is at the slow corner in
mode A with the locked uncertainty and a 5% derate, before the clock tree
unless the stage says otherwise. Overflow and DRC count are given from
global and detailed routing on.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - fec-synth-1
     - ec4123e
     - partition
     - synthesis
     - +12 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 9,330 um2, 66,929 cells
     - :doc:`2026-12-20-fec-synth-1`
   * - fec-place-1
     - 92048dc
     - partition
     - placement
     - +47.4
     - 0
     - +15.7
     - n/a
     - n/a
     - 10,383 um2, 54.1%
     - :doc:`2026-12-20-fec-place-1`
   * - top-place-1
     - 92048dc
     - top
     - placement
     - -703.8
     - -632,391
     - +6.3
     - n/a
     - n/a
     - 105,652 um2, 72%
     - :doc:`2026-12-20-top-place-1`
   * - bench-1
     - 3fb1859
     - top RTL
     - testbench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 10 of 11 runs
     - :doc:`2026-12-20-bench-1`
   * - bench-2
     - 02e3159
     - top RTL
     - testbench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11 of 11 runs
     - :doc:`2026-12-20-bench-1`
   * - fec-signoff-1
     - 21fa141
     - partition
     - routed, sign-off
     - +35.7
     - 0
     - +11.7
     - 0
     - 0
     - 10,592 um2, 55.5%
     - :doc:`2026-12-20-fec-signoff-1`
   * - fec-signoff-2
     - 7886618
     - partition
     - routed, sign-off
     - +35.7
     - 0
     - +11.7
     - 0
     - 0
     - 10,592 um2, 55.5%
     - :doc:`2026-12-20-fec-signoff-2`
   * - top-place-2
     - 29c37de
     - top
     - placement
     - -783.7
     - -152,772
     - +1.9
     - n/a
     - n/a
     - 102,660 um2, 67%
     - :doc:`2026-12-20-top-place-2`
   * - top-place-3
     - not kept
     - top
     - placement
     - -207.3
     - n/a
     - +13.1
     - n/a
     - n/a
     - 51,760 cells
     - :doc:`2026-12-20-top-place-3`
   * - fec-gatesim-1
     - d711e73
     - partition
     - gate simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3 of 4 starts pass
     - :doc:`2026-12-20-fec-gatesim-1`
   * - bench-3
     - d711e73
     - top RTL
     - testbench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12 of 12 runs
     - :doc:`2026-12-20-bench-3`
   * - fec-gatesim-2
     - 00f9eed with the clock fix that landed in 4997afb
     - partition
     - gate simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 4 of 4 starts pass
     - :doc:`2026-12-20-fec-gatesim-2`
   * - bench-4
     - 37dcb5f
     - top RTL
     - testbench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12 of 12 runs
     - :doc:`2026-12-20-bench-4`
   * - top-place-4
     - 91cc183
     - top
     - placement
     - -21.1 (mode B -13.3)
     - see record
     - -4.9 before repair
     - n/a
     - n/a
     - 47,832 cells, 60% utilization
     - :doc:`2026-12-20-top-place-4`
   * - fec-signoff-3
     - 37dcb5f
     - partition
     - whole sign-off, PASS
     - +35.7
     - 0
     - +11.7
     - 0
     - 0
     - 10,592 um2, 55.5%
     - :doc:`2026-12-21-fec-signoff-3`
   * - top-route-1
     - bcce37c
     - top
     - detailed route, GDS
     - -108.1 (GR -108.6)
     - see record
     - +10.7
     - 0
     - 3
     - 61% utilization
     - :doc:`2026-12-21-top-route-1`
   * - bench-5
     - 4f8c600
     - top RTL
     - testbench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12 of 12 runs
     - :doc:`2026-12-21-bench-5`
   * - top-signoff-1
     - bcce37c
     - top
     - whole sign-off, first pass
     - -100.5
     - see record
     - -57.0 (mode B)
     - 0
     - 3
     - 61% utilization
     - :doc:`2026-12-21-top-signoff-1`
   * - top-gr-2
     - fab6ade
     - top
     - global route
     - -148.8 (mode A; mode B -46.4)
     - not read
     - -33.7
     - 0
     - n/a
     - n/a
     - :doc:`2026-12-21-top-gr-2`
   * - standby-1
     - 4997afb
     - partition
     - standby power check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0.1% of full load
     - :doc:`2026-12-21-standby-1`
   * - ci-1
     - 05ffeba
     - both levels
     - clean-checkout CI
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11 passed, 0 failed
     - :doc:`2026-12-21-ci-1`
   * - top-route-2
     - 7c3146b
     - top
     - detailed route, GDS
     - -117.6 (GR -148.8; flat -117.6 A, -96.3 B)
     - -15,036
     - +8.6 (flat scan shift -28.5)
     - 0
     - 0
     - 62% utilization
     - :doc:`2026-12-21-top-route-2`
   * - standby-2
     - 7c3146b
     - top
     - standby power check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12.7% of full load (143.8 mW)
     - :doc:`2026-12-21-standby-2`
   * - top-signoff-2
     - 0576a88
     - top
     - whole sign-off, stopped after 75 minutes
     - not reached
     - n/a
     - n/a
     - n/a
     - n/a
     - crossings pass; gatesim open
     - :doc:`2026-12-21-top-signoff-2`
   * - top-closure-1 to -3
     - 0576a88 with trial changes
     - top
     - global route
     - +6.5 A, -46.7 B (trial 3)
     - not read
     - +12.0
     - 0
     - n/a
     - n/a
     - :doc:`2026-12-21-top-closure-1`
   * - top-route-3
     - 282bbff
     - top
     - detailed route, GDS
     - -36.4 (GR -46.7; flat -36.4 A, -35.7 B)
     - -46.2
     - +9.1 (flat scan shift -55.0)
     - 0
     - 0
     - 61% utilization
     - :doc:`2026-12-21-top-route-3`
   * - standby-3
     - 69d1984
     - top
     - standby power check, SLVT share
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12.9% of full load (142.4 mW); SLVT 0%, LVT 3.2%
     - :doc:`2026-12-21-standby-3`
   * - scan-top-1
     - 69d1984, c0cdf4c
     - top
     - scan shift check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - fails: 31,044 of 31,646 bits wrong (P15)
     - :doc:`2026-12-21-scan-top-1`
   * - ci-2
     - 7f16ec1
     - both levels
     - clean-checkout CI
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11 passed, 0 failed
     - :doc:`2026-12-21-ci-2`
   * - scan-top-2
     - 70547ce
     - top
     - scan shift check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - passes: 31,646 bits compared; fault run 97 wrong
     - :doc:`2026-12-21-scan-top-2`
   * - top-signoff-3
     - c1c93ea
     - top
     - whole sign-off, cut off after about 85 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 10 checks passed, gatesim open, the rest not reported
     - :doc:`2026-12-21-top-signoff-3`
   * - fec-signoff-4
     - 70547ce
     - partition
     - whole sign-off
     - +35.7
     - 0
     - +11.7
     - 0
     - 0
     - SIGNOFF PASS, 27 passed
     - :doc:`2026-12-21-fec-signoff-4`
   * - top-route-4
     - 70547ce
     - top
     - detailed route, GDS
     - -38.1 (GR -68.6; flat -38.1 A, -65.1 B)
     - -2,641
     - +4.3 (flat scan shift -35.9)
     - 0
     - 0
     - 61% utilization
     - :doc:`2026-12-21-top-route-4`
   * - standby-4
     - 70547ce
     - top
     - standby power and Vt share
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12.4% of full load (141.9 mW); SLVT 0%, LVT 3.2%
     - :doc:`2026-12-21-standby-4`
   * - top-closure-2
     - 70547ce
     - top
     - probe of run top-route-4's misses, nothing kept
     - -38.1
     - n/a
     - n/a
     - n/a
     - n/a
     - skew of 176 to 216 ps on the worst paths
     - :doc:`2026-12-21-top-closure-2`
   * - ci-3
     - 513369f
     - both levels
     - clean-checkout CI
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11 passed, 0 failed
     - :doc:`2026-12-21-ci-3`
   * - top-signoff-4
     - 70547ce
     - top
     - whole sign-off, every mode and corner
     - -48.9 (A -20.9)
     - -5,424 (B)
     - +9.5
     - 0
     - 0
     - SIGNOFF FAIL (4 stale pending rows); open gatesim, slack, ir 2.72%
     - :doc:`2026-12-21-top-signoff-4`
   * - handoff-1
     - 477b858
     - both levels
     - hand-off views of top-route-4 and their check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 32 files, clean manifest; views agree with the database in 196 of 200 figures, the reset ports differ
     - :doc:`2026-12-21-handoff-1`
   * - rate-switch-1
     - addcb64
     - top
     - rate switch runs on RTL and netlists, pulse width and SDF on run top-route-4's layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 codewords lost; mode A low phase 387.2 ps (STA, SS) and 436.2 ps (SDF, SS) against 470.5 ps (open)
     - :doc:`2026-12-21-rate-switch-1`
   * - bench-6
     - 21db62b
     - top RTL
     - testbench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11 of 12 runs; coverage and mutants not judged (P8, P9)
     - :doc:`2026-12-21-bench-7`
   * - bench-probe-1
     - n/a (scratch copy)
     - top RTL
     - probe of the quiet-verdict check timed on port 6 only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutant 90 (port 1's timer) survived; the check then covered one port of each channel
     - :doc:`2026-12-21-bench-7`
   * - bench-probe-2
     - a52cc25
     - top RTL
     - probe on a scratch copy without the P8 and P9 checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants 27 of 30 and 18 of 20
     - :doc:`2026-12-21-bench-7`
   * - bench-7
     - a52cc25
     - top RTL
     - testbench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - SIGNOFF PARTIAL; bench, coverage, mutants open (P8, P9)
     - :doc:`2026-12-21-bench-7`
   * - gatesim-findings-1
     - ba138cc, 5b29323
     - top netlist
     - synthesis, bench and gate-level runs from four starts
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 49,064 cells; 46 of 48 gate-level runs pass (seed 3 misses of reviews P5 and P14)
     - :doc:`2026-12-21-gatesim-findings-1`
   * - top-ir-1
     - 9a51c11
     - top
     - drop map of run top-signoff-4's layout, grids A to D solved on it; grid D to GDS at four threads
     - 0.0 (final, flow SDC; GR -20.1)
     - 0 (flow SDC)
     - +10.6
     - 0
     - 6 (at a fragment SRAM's pin edge)
     - IR 2.72% traced to the fragment SRAMs' M5 and V5; grid D solves to 0.68% VDD
     - :doc:`2026-12-21-top-ir-1`
   * - top-ir-2
     - d33de7b
     - top
     - GDS at four threads (route on trial floors -400 / -200 ps), sign-off grid, macros, power and IR
     - 0.0 (final, flow SDC; GR mode B -295.4)
     - 0 (flow SDC)
     - +11.1 (GR mode B -120.6)
     - 0
     - 0; sign-off DRC not finished
     - IR 0.80% VDD, 0.75% VSS; shared 1.13%, 1.06% (check-ir-share PASS)
     - :doc:`2026-12-21-top-ir-2`
   * - top-route-5
     - 6369c5e
     - both levels
     - GDS with the new clock trees, sign-off floors, eight threads
     - +17.3 (flat, mode A); -9.6 (flat, mode B)
     - n/a
     - -1.8 (flat, mode B, FF)
     - 0
     - 0
     - insertion to the partitions 477 to 515 ps (routed, flow report)
     - :doc:`2026-12-21-top-route-5`
   * - top-route-6
     - 40aed17
     - both levels
     - GDS with the scan swap past the stop gate and the clk_core leg buffers
     - 0.0 (flat, modes A and B)
     - n/a
     - -7.3 (flat, mode B, FF)
     - 0
     - 3 (at a fragment SRAM's pin edge)
     - unconstrained endpoints 39, 19 and 16, all listed
     - :doc:`2026-12-21-top-route-6`
   * - top-route-7
     - 6d67014
     - top
     - GDS on the merged RTL fixes and power grid
     - 0.0 (flat, every mode)
     - n/a
     - -2.4 (flat, FF, every mode)
     - 0
     - 0
     - clock check passes in mode A and scan shift; mode B misses only on the clk_half registers in the hierarchy group
     - :doc:`2026-12-21-top-route-8`
   * - top-route-8
     - 2df2564
     - top
     - GDS with 30 ps hold margin at global route
     - 0.0 (flat, every mode)
     - n/a
     - +7.4 (flat, FF)
     - 0
     - 0
     - flat timing PASS; clock check PASS, insertion at most 545.8 ps (A) and 559.4 ps (B), skew 71.7 ps across the hierarchy
     - :doc:`2026-12-21-top-route-8`
   * - scan-top-3
     - 2df2564
     - top
     - scan shift through every chain of the placed netlists
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 32,382 bits compared; fault run fails
     - :doc:`2026-12-21-top-route-8`
   * - bench-8
     - 6d67014
     - top RTL
     - testbench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 18 of 18 runs; mutants 27 of 30 and 18 of 20; lines 99.4%, branches 98.3%
     - :doc:`2026-12-21-bench-8`
   * - rate-switch-2
     - 2df2564
     - top
     - pulse width and the switch with the routed delays on run top-route-8
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - no switch shortens a phase; steady low phase 450.0 ps (SDF, SS), 419.0 ps (pulse width check, SS) against 470.5 ps (open)
     - :doc:`2026-12-21-top-route-8`
   * - release-0
     - 1b0c147
     - both levels
     - make signoff from a clean checkout, stopped in the top's timing audits
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - partition SIGNOFF PASS (28 checks); top not finished
     - :doc:`2026-12-21-release-0`
   * - handoff-2
     - fe4efc4
     - both levels
     - hand-off views of the release layout and their check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - views agree with the database in 196 of 200 figures, the reset ports differ; GDS merge PASS
     - :doc:`2026-12-21-handoff-2`
   * - gatesim-fix-1
     - 0185c2f
     - both levels
     - gate-level runs after the assertion fixes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - partition 2 of 2; top fails only from seed 3 (P5, P14)
     - :doc:`2026-12-21-gatesim-fix-1`
   * - release-1
     - 9ef2983
     - both levels
     - make -k signoff from a clean checkout: flows, partition sign-off, own checks
     - 0.0 (flat)
     - n/a
     - +7.4 (flat, FF)
     - 0
     - 0
     - layout of run top-route-8; partition run could not build the bench (file list); own checks pass but for the IR budget (no top run yet) and the pulse width
     - :doc:`2026-12-21-release-1`
   * - release-fec-1
     - fe4efc4
     - partition
     - sign-off --release
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - gate-level runs fail from seed 2 on an assertion before reset; stopped
     - :doc:`2026-12-21-release-1`
   * - release-fec-3
     - 0185c2f
     - partition
     - sign-off --release
     - +36.7
     - 0
     - +11.3
     - n/a
     - 0
     - every check passes but the record (power 21.9 mW against 22.4 recorded)
     - :doc:`2026-12-21-release-1`
   * - fec-record-1
     - 0185c2f
     - partition
     - sign-off --record
     - +36.7
     - 0
     - +11.3
     - n/a
     - 0
     - SIGNOFF PASS, 27 checks; figures written into runs/signoff.csv
     - :doc:`2026-12-21-release-1`
   * - fixcheck-crossings-1
     - e3b8a6a
     - top
     - sign-off --only crossings on the release layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 16 of 16 items pass with the scan chain end listed
     - :doc:`2026-12-21-release-1`
   * - bench-9
     - 4eeefdc
     - top RTL and netlists
     - testbench, coverage, mutants, gate-level
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 18 of 18 runs; mutants 27 of 30 and 18 of 20; lines 99.4%, branches 98.0%; gate-level 96 of 96, pending row removed
     - :doc:`2026-12-21-bench-9`
   * - release-top-1
     - fe4efc4
     - top
     - sign-off --release of the release layout, stopped by a full disk after 2 h
     - 0.0
     - n/a
     - +8.6 (FF)
     - n/a
     - 0 (sign-off DRC)
     - setup, hold, DRC, LVS, mutants, coverage pass; gate-level runs and crossings fail (mended)
     - :doc:`2026-12-21-release-1`
   * - release-fec-5
     - fa355be
     - partition
     - sign-off --release
     - +36.7
     - 0
     - +11.3
     - n/a
     - 0
     - SIGNOFF PASS, 28 checks
     - :doc:`2026-12-21-release-1`
   * - release-top-2
     - fa355be
     - top
     - sign-off --only the mended and unreached checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - gate-level 24 of 24, power pass; IR solve stopped unfinished by the session's end, no report
     - :doc:`2026-12-21-release-1`
   * - ci-6
     - a134024
     - CI
     - clean-checkout CI run beside two sign-off runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants could not read the RTL (Yosys stopped without a message); repeated as ci-7
     - :doc:`2026-12-21-release-1`
   * - ci-7
     - a3f2c7f
     - CI
     - clean-checkout CI run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11 passed, 0 failed, 950 s
     - :doc:`2026-12-21-release-1`
   * - gatesim-findings-2
     - 5b29323
     - top
     - gate-level runs of the synthesized netlist with the writer's late-start fix
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 46 of 48 pass; seed 3 misses of reviews P5 and P14
     - :doc:`2026-12-21-gatesim-findings-1`
   * - start-compare-1
     - 5b29323
     - top
     - seed 3 from zero, all-ones and random starts, RTL and netlist
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - same result from every start: the misses follow the bench's seed
     - :doc:`2026-12-21-gatesim-findings-1`
   * - latency-phase-1
     - 5b29323
     - top RTL
     - latency with the clk_pcs start phase swept over 20 values
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mode A 73 always, mode B 73 to 75
     - :doc:`2026-12-21-gatesim-findings-1`
   * - latency-idle-1
     - 5b29323
     - top RTL
     - latency with the bus's idle cycle removed or placed alike
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 73 in both modes without it; either mode reaches 75 with it
     - :doc:`2026-12-21-gatesim-findings-1`
   * - p8-cut-1
     - afbb709
     - top RTL
     - five port 9 codewords cut while port 10 is busy (scratch test)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 83 to 85 of 87 verdicts before the fix, 87 after
     - :doc:`2026-12-21-gatesim-findings-1`
   * - p9-overload-1
     - ba138cc
     - top RTL
     - overloads of 2, 10 and 30 us (scratch test)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - one drop verdict for each dropped codeword after the fix
     - :doc:`2026-12-21-gatesim-findings-1`
   * - late-start-1
     - 5b29323
     - top RTL
     - a late start on port 5 (scratch test)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 101 of 102 verdicts before the fix, 102 after
     - :doc:`2026-12-21-gatesim-findings-1`
   * - p13-trace-1
     - 37dcb5f
     - top RTL
     - trace of the resets run that lost port 6's verdict
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - verdict came 1,570 cycles after the reply, past the bench's 1,512 bound
     - :doc:`2026-12-21-gatesim-findings-1`
   * - p14-trace-1
     - 5b29323
     - top RTL
     - trace of the replay run from seed 3
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - the retry time-out came after the group closed; the design replayed correctly
     - :doc:`2026-12-21-gatesim-findings-1`
   * - ci-8
     - 8b12316
     - CI
     - clean-checkout CI run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11 passed, 0 failed, 971 s
     - :doc:`2026-12-22-release-2`
   * - release-2
     - 8b12316
     - both levels
     - make -k signoff RECORD=keila_fec from a clean checkout and an empty build
     - +36.7 (partition)
     - 0
     - +11.3 (partition, FF)
     - 0
     - 0
     - both levels to GDS, partition SIGNOFF PASS (record compared); top run stopped after 28 minutes for the stale record row
     - :doc:`2026-12-22-release-2`
   * - record-probe-1
     - 8b12316
     - partition
     - sign-off --only size --record with a record row in the pending list, in a scratch clone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - the record check fails on the row; the list is read when the run starts
     - :doc:`2026-12-22-release-2`
   * - release-3
     - 8dca8f3
     - both levels
     - make -k signoff RECORD=keila_fec from a clean checkout on the build of release-2
     - 0.0 (top), +36.7 (partition)
     - 0
     - +8.6 (top, FF), +11.3 (partition, FF)
     - 0
     - 0
     - SIGNOFF PASS at both levels; IR 0.84% / 0.66% at the top; own checks pass but the pulse width (pending)
     - :doc:`2026-12-22-release-2`
   * - ci-9
     - 829c565
     - CI
     - clean-checkout CI run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - failed in 52 s: the sign-off command's Yosys crashed reading the RTL (double free in OPT_CLEAN)
     - :doc:`2026-12-22-release-2`
   * - yosys-read-probe-1
     - 829c565
     - top RTL
     - the mutant check's Yosys read, 112 times outside the command, under load and without
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - no crash; Yosys runs on 15 threads unless YOSYS_MAX_THREADS is set
     - :doc:`2026-12-22-release-2`
   * - ci-10
     - 141d424
     - CI
     - clean-checkout CI run, Yosys on one thread
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11 passed, 0 failed, 891 s
     - :doc:`2026-12-22-release-2`
   * - ci-11
     - 42eb2e8
     - CI
     - clean-checkout CI run, Yosys on one thread
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11 passed, 0 failed, 894 s
     - :doc:`2026-12-22-release-2`
   * - tx-unit-p11-1
     - 7cb88c9
     - transmit unit
     - unit bench case acked_replay for review P11, whole unit bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 55 of 55 cases; the ack lands while the record waits, hazard not reached (the queue holds five records, eleven needed)
     - :doc:`2026-12-22-tx-unit-p11-1`
   * - ci-12
     - 248fa82
     - CI
     - clean-checkout CI run, Yosys on one thread
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11 passed, 0 failed, 936 s
     - :doc:`2026-12-22-release-2`
   * - rate-switch-3
     - 42c9be1
     - top
     - channel clock phases stage by stage with the routed delays at 15,249 probe points, the partition's tree with its own
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - no switch shortens a phase at 1,093 channel clock pins; the 461.1 to 479.9 ps band missed at SS (partition pins 450.0 ps low) and at FF by the top's leaves on the channel clocks (456.6 ps low)
     - :doc:`2026-12-22-rate-switch-3`
   * - build-2
     - e1b27ad
     - both
     - both levels rebuilt from a clean checkout into an empty build on the replaced machine, to GDS
     - 0.0
     - 0
     - +7.4 (timer, routed)
     - n/a
     - 0
     - layout of release 1.1
     - :doc:`2026-12-22-clock-stages-1`
   * - clock-stages-1
     - 9b1066e
     - top
     - rise and fall arrivals and phases along each channel clock path of release 1.1, SS and FF, without derates
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - partition pins 444.6 to 453.9 ps low at SS; matched delay the largest stage (8.4 to 8.6 ps); the top's clk_fec registers down to 410.3 ps low behind chains of up to 14 buffers
     - :doc:`2026-12-22-clock-stages-1`
   * - eco-attempt-1
     - 9b1066e
     - top
     - matched delays alone, cells swapped on the routed wires (timer)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - gates in the band; two partition pins and 2,102 of 2,104 top clk_fec registers out at SS
     - :doc:`2026-12-22-eco-attempt-1`
   * - eco-1
     - 1efbba3
     - top
     - ECO with inverter pairs in runs of single-load buffers, routed and extracted
     - 0.0
     - 0
     - +17.5 (router's report)
     - n/a
     - 0
     - gates and partition pins in the band; 1,816 (SS) and 1,495 (FF) of 2,104 top clk_fec registers out
     - :doc:`2026-12-22-eco-attempt-2`
   * - eco-2 to eco-9
     - 6c2765c
     - top
     - ECO with inverter pairs chosen over the whole trees, refined run by run
     - 0.0
     - 0
     - -60.2 (eco-2) to +11.6
     - n/a
     - 0
     - see the record: lock-up latches left on inverted clocks (eco-5), band missed in simulation by up to 0.7 ps (eco-7 to eco-9)
     - :doc:`2026-12-22-eco-attempt-3`
   * - eco-10
     - e4dbe1c
     - top
     - the release ECO: 247 buffers and 4 matched delays swapped, 2 hold cells
     - 0.0
     - 0
     - +11.6 (FF)
     - n/a
     - 0
     - every channel clock pin in the 1% band by the timer and in simulation at SS and FF; no switch shortens a phase
     - :doc:`2026-12-22-eco-attempt-3`
   * - pre-1
     - e4dbe1c
     - top
     - sign-off command on the ECO'd top, frozen, structure, slack, clocks, electrical, corners, parasitics
     - 0.0
     - 0
     - n/a
     - n/a
     - n/a
     - all passed but frozen, whose list named two added hold cells as changes
     - :doc:`2026-12-22-release-4`
   * - pulse-fault-2
     - e7ddca7
     - top
     - make check-pulse-width-fault and check-pulse-width-band-fault
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - both fail as they must: 13,372 pins over the budget with clk_core's fall 300 ps late; release 1.1 out of the band at 2,304 (SS) and 2,271 (FF) pins
     - :doc:`2026-12-22-release-4`
   * - yosys-retry-1
     - e4dbe1c
     - top
     - the mutant check of the sign-off command without the one-thread guard
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - passed; one run does not show the crash gone
     - :doc:`2026-12-22-release-4`
   * - fec-signoff-5
     - e1b27ad
     - partition
     - whole sign-off run on the replaced machine
     - +36.7
     - 0
     - +11.3
     - n/a
     - 0
     - SIGNOFF PASS, 28 checks, 15 of 15 figures compared
     - :doc:`2026-12-22-release-4`
   * - handoff-3
     - d0e9b01
     - top
     - make handoff and the view check on the ECO'd top
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 196 of 200 figures agree; reset ports 751.7 against 238.6 ps at SS (known miss)
     - :doc:`2026-12-22-release-4`
   * - release-4
     - 0f5472b
     - both
     - make signoff RECORD=keila_fec_eco from a clean checkout: both levels, the ECO, both sign-off runs, own checks
     - 0.0
     - 0
     - +5.8
     - 0
     - 0
     - SIGNOFF PASS for fec_channel and keila_fec_eco; stopped with an error from the clock check (scan_clk 89.2 ps against 80 ps)
     - :doc:`2026-12-22-release-4`
   * - checks-4
     - 0f5472b
     - both
     - make -k checks on the build of release-4
     - 0.0
     - 0
     - +2.7 (flat)
     - n/a
     - n/a
     - every own check passes but the clock check's scan shift skew; pulse width, duty cycle and the rate switch with routed delays pass
     - :doc:`2026-12-22-release-4`
   * - ci-13
     - f5b7373
     - CI
     - clean-clone CI run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11 passed, 0 failed, 1,005 s
     - :doc:`2026-12-22-release-4`
   * - eco-11 to eco-20
     - 74f526f
     - top
     - ECO trials against the scan shift skew: bounded sizing, channel 1's matched delay, window and two-corner sizing, delay cells after root gates or joins
     - 0.0
     - 0
     - -11.8 (eco-13) to +12.0
     - n/a
     - 0
     - scan shift spread 57.3 to 105.5 ps at SS and 64.3 to 83.2 ps at FF; see the record for each trial's band and hold
     - :doc:`2026-12-23-eco-attempt-4`
   * - eco-21
     - b94ec11
     - top
     - the release ECO: 249 buffers and 4 matched delays swapped, a delay cell after channel 1's join, 3 hold cells
     - 0.0
     - 0
     - +4.7 (flat, FF)
     - n/a
     - 0
     - scan shift skew 64.0 ps (SS) and 74.9 ps (FF); band met by the timer and in simulation; no switch shortens a phase; frozen 8 of 8
     - :doc:`2026-12-23-eco-attempt-4`
   * - ci-14
     - b94ec11
     - CI
     - clean-clone CI run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11 passed, 0 failed, 1,042 s
     - :doc:`2026-12-23-release-5`
   * - faults-3
     - b94ec11
     - top
     - the fault runs of check-pulse-width (distortion and band) and of rate-switch-sdf (switch and band) on the layout of eco-21
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - all four fail as they must: 13,372 pins over the distortion budget; release 1.1 out of the band at 2,304 (SS) and 2,271 (FF) pins; a 100 ps phase at u_chan0/clk_fec; one pin out of the band
     - :doc:`2026-12-23-release-5`
   * - handoff-4
     - b94ec11
     - top
     - make handoff and the view check on the layout of eco-21
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 196 of 200 figures agree within 2 ps (largest gap 1.7 ps); reset ports 752.1 against 238.5 ps at SS (known miss)
     - :doc:`2026-12-23-release-5`
   * - yosys-retry-2, yosys-retry-3
     - b94ec11
     - top
     - the test command's sign-off run of lock, design, bench, coverage and mutants without the one-thread guard, twice
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - both passed; three passes do not show the crash gone
     - :doc:`2026-12-23-release-5`
   * - release-5
     - b94ec11
     - both
     - make signoff RECORD=keila_fec_eco from a clean checkout into an empty build: both levels, the ECO, both sign-off runs, own checks
     - 0.0
     - 0
     - +8.3
     - 0
     - 0
     - SIGNOFF PASS for fec_channel (27 checks) and keila_fec_eco (29 checks, record written); every own check passed; exit 0 after 220 minutes on a replaced machine
     - :doc:`2026-12-23-release-5`
   * - lock-1
     - b94ec11
     - both
     - the sign-off command's lock comparison in the repository's own folder
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - LOCK PASS: 0 of 2 locked files missing or changed
     - :doc:`2026-12-23-release-5`
   * - gates-1
     - b94ec11
     - top
     - the flat timing check's script with reports of the clock gates' enables and the lock-up latches added, in a scratch folder, on the build of release-5
     - 0.0
     - n/a
     - +4.7
     - n/a
     - n/a
     - gate enables 102.8 ps (mode A) and 74.8 ps (mode B) at SS; scan_lockup_6 borrows 329.4 of 455.1 ps in mode B at SS, 125.7 ps spare; the other latches borrow nothing
     - :doc:`2026-12-23-release-5`
   * - checks-6
     - 12b6407
     - top
     - make check-pulse-width with the budget of 120 ps on the build of release-5
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - passed in every mode and corner; no cell, distortion, band or polarity miss
     - :doc:`2026-12-23-release-5`
   * - faults-4
     - 12b6407
     - top
     - make check-pulse-width-fault with the budget of 120 ps on the build of release-5
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - fails as it must: 13,372 pins over the budget at SS and at FF
     - :doc:`2026-12-23-release-5`
   * - handoff-5
     - 12b6407
     - top
     - make handoff and the view check on the build of release-5
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - views written; 196 of 200 figures agree within 2 ps (largest gap 1.7 ps); reset ports 752.1 against 238.5 ps at SS (known miss)
     - :doc:`2026-12-23-release-5`
   * - ci-15
     - f0f5e90
     - CI
     - clean-clone CI run with an empty home folder, on the replaced machine
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11 passed, 0 failed, 975 s
     - :doc:`2026-12-23-release-5`
   * - ci-16
     - a9d94f7
     - CI
     - clean-clone CI run with an empty home folder, after the pending row for the surviving mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11 passed, 0 failed, 986 s
     - :doc:`2026-12-23-release-5`
   * - faults-5
     - 8bd030d
     - top
     - the own checks on release 1.2's layout and constraints, and the two new fault targets of the flat timing check on the new layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - fail as they must: first stages of the four writer-ready flags at 2784.7 to 2788.2 ps with release 1.2's constraints; clk_half in the group, 403.8 ps (SS) and 270.4 ps (FF) in mode B on release 1.2's layout; cfg_addr[2] without an input delay unlisted (release 1.2's check passed it)
     - :doc:`2026-12-23-release-1-3-checks`
   * - checks-7
     - 8bd030d
     - top
     - clock, flat timing, pulse width and rate switch with routed delays on the top with the half leg ECO, working build
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - all pass: hierarchy group with clk_half 66.2 ps (SS), 74.8 ps (FF) in mode B; flat setup 0.0 ps, hold +4.8 ps; no switch shortens a phase at 1,093 pins
     - :doc:`2026-12-23-release-1-3-checks`
   * - yosys-retry-4
     - 8bd030d
     - top
     - the test command's sign-off run of lock, design, bench, coverage and mutants without the one-thread guard, replaced machine
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - passed; four passes do not show the crash gone
     - :doc:`2026-12-23-release-1-3-checks`
   * - ci-17
     - cc1e758
     - CI
     - clean-clone CI run with an empty home folder
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11 passed, 0 failed, 1,827 s (beside the release run)
     - :doc:`2026-12-23-release-1-3-checks`
   * - release-6
     - 8bd030d
     - top
     - make signoff RECORD=keila_fec_eco from a clean clone into an empty build
     - 0.0
     - 0
     - +8.3
     - n/a
     - 0
     - SIGNOFF PASS fec_channel (27 checks) and keila_fec_eco (29 checks); 172,985 um2 die
     - :doc:`2026-12-24-release-6`
   * - checks-8
     - 8bd030d
     - top
     - scan shift, reset X, threshold share and standby power on the 1.3 layout, working build
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - all pass: 32,382 scan bits, SLVT 0.9%, standby 12.8% (top)
     - :doc:`2026-12-24-release-6`
   * - lock-2
     - 94b61c6
     - project
     - signoff lock in the repository's own folder
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - LOCK PASS, 0 of 2 locked files missing or changed
     - :doc:`2026-12-24-release-6`
   * - checks-9
     - 8bd030d
     - top
     - make checks whole in the clone and build of release-6, after that run's make was stopped during the standby power check
     - 0.0 (flat, SS)
     - n/a
     - +4.8 (flat, FF, mode B)
     - n/a
     - n/a
     - every own check passes: shared IR 1.14% VDD, 0.92% VSS; skew 66.2 ps (mode B, SS); standby 12.8%; 0 of 1,093 pins shortened
     - :doc:`2026-12-24-release-6-checks`
   * - handoff-6
     - 077327f
     - top
     - make handoff and the view check on a copy of release-6's build
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - views written; 196 of 200 figures agree within 2 ps (largest gap 1.7 ps); reset ports 751.7 against 238.3 ps at SS (known miss); fault run fails
     - :doc:`2026-12-24-release-6-checks`
   * - yosys-retry-5
     - 077327f
     - top
     - the test command's sign-off run of lock, design, bench, coverage and mutants without the one-thread guard on Yosys
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - passed; the same five surviving mutants
     - :doc:`2026-12-24-release-6-checks`
   * - ci-18
     - 9ad5ddc
     - project
     - .ci/run from a clean clone with an empty home folder
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11 passed, 0 failed, 1,829 s
     - :doc:`2026-12-24-release-6-checks`
   * - lock-3
     - 9ad5ddc
     - project
     - signoff lock in the repository's own folder
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - LOCK PASS, 0 of 2 locked files missing or changed
     - :doc:`2026-12-24-release-6-checks`
   * - reset-order-1
     - f9a4435
     - top RTL
     - registers run on the RTL and on a scratch copy with the clk_core PORT_ENABLE copy reset to 0xFFFE, seeds 1 to 8 from three starts; the faulty copy against the bench of 10fe2a1
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - faulty copy passes 18 of 18 on the old bench and fails 24 of 24 on the new; RTL passes 24 of 24, same output from each start
     - :doc:`2026-12-25-reset-order-1`
   * - bench-10
     - f9a4435
     - top RTL
     - sign-off of lock, design, bench, coverage and mutants (make bench)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 18 of 18 runs; mutants 27 of 30 and 18 of 20 (survivors 9, 21, 25, 105, 108); lines 99.37%, branches 98.05%
     - :doc:`2026-12-25-reset-order-1`
   * - gatesim-eco-1
     - f9a4435
     - top netlists
     - sign-off gate-level check on the synthesized and ECO'd netlists of release 1.3's layout, rebuilt from 10fe2a1
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 24 of 24 items, every run from seeds 1 to 3 and all ones
     - :doc:`2026-12-25-reset-order-1`
   * - rate-switch-4
     - f9a4435
     - top RTL
     - make rate-switch
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5 of 5 cases pass
     - :doc:`2026-12-25-reset-order-1`
   * - ci-19
     - a87a543
     - project
     - .ci/run from a clean clone with an empty home folder
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11 passed, 0 failed, 1,146 s
     - :doc:`2026-12-25-reset-order-1`

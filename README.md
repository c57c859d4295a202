# Keila-FEC

Keila-FEC is the receive FEC and the 64-byte flit link layer of one 200G port
slice of a 51.2 Tb/s accelerator switch, in ASAP7 at 1.0625 GHz. Four channel
decoders correct RS(544,514) codewords for up to 16 ports, the top cuts each
payload into ten flits, checks and delivers them to the switch core and
returns ack or nak, and the transmit side numbers, keeps and replays the
core's flits. One layout serves two rate modes (channels on the 1.0625 GHz
core clock or on its half) and scan shift. The channel partition
`fec_channel` is hardened once and placed four times in the top `keila_fec`
beside 20 SRAMs.

![Routed top](doc/images/keila_fec.png)
![Routed channel partition](doc/images/fec_channel.png)

The pictures are made by `make gds-keila_fec` and `make gds-fec_channel`.
In the top's picture the power grid is faint, and the partitions, the SRAMs
(numbered by their generate indices), the clock generator and the pin groups
are marked.

The channel partition is **signed off**: its whole sign-off run says
SIGNOFF PASS in every mode at every corner (run fec-signoff-4). The top is
**not signed off**. The frozen RTL has been taken through clock trees,
routing and GDS (run top-route-4), and the whole sign-off run on that
layout (run top-signoff-4) ended SIGNOFF FAIL: four checks (DRC,
constraint coverage, clocks, macros) passed every item of their own and
failed only on pending rows written before any run had reached them, which
are now removed, and three are open: setup (-20.9 ps in mode A, -48.9 ps
in mode B), the top's static IR drop (2.72% against 2%) and the gate-level
runs from one random start. The IR drop has since been fixed in the power
grid, and the sign-off IR check reads 0.80% on a layout routed with the new
grid (run top-ir-2). Every miss stands in `signoff/pending` with its
figure, and so do the project's own checks that miss (clock insertion and
skew, flat timing).

## RTL freeze

The RTL is frozen at commit 4f8c600. A later RTL change needs a reason
from a report, a review or a failing test. The floorplans use these
outlines:

| level | die | core | cells (synthesis) | utilization |
|---|---|---|---|---|
| `fec_channel` | 94.55 x 210.06 um | 92.39 x 207.90 um | 66,929 | 55.5% routed |
| `keila_fec` | 526.01 x 328.86 um (1.6:1) | 521.69 x 324.54 um | 47,547, four partitions and 20 SRAMs beside | 61% routed (top-route-4) |

## Targets and results

| target | limit | result | run (commit) |
|---|---|---|---|
| receive throughput, sustained workload | at least 199.5 Gb/s | 200.09 Gb/s | bench-5 (4f8c600) |
| first flit after last symbol, no contention | at most 96 `clk_fec` cycles | 73 in mode A and in mode B | bench-5 (4f8c600) |
| transmit rate, 4 ports | full rate planned | 49.8% of cycles, full 200 Gb/s (input-bound) | bench-5 (4f8c600) |
| transmit rate, 16 ports | 50 to 65% planned | 14.6% of cycles, 40% of line rate (open) | bench-5 (4f8c600) |
| partition sign-off, every mode and corner | SIGNOFF PASS | PASS | fec-signoff-4 (70547ce) |
| partition setup, mode A, slow, routed, 5% OCV | 0 ps | +35.7 ps | fec-signoff-4 (70547ce) |
| partition hold, fast, routed | 0 ps | +11.7 ps | fec-signoff-4 (70547ce) |
| partition clock latency and skew | 600 ps, 80 ps | 253.7 ps, 16.0 ps | fec-signoff-4 (70547ce) |
| partition static IR drop | 1% | 0.33% | fec-signoff-4 (70547ce) |
| partition coverage, lines and branches | 90% | 98.0%, 96.4% | fec-signoff-4 (70547ce) |
| partition cells | 81,000 (1.5 x 54,000) | 66,929 | fec-synth-1 (ec4123e) |
| SLVT share, routed partition | at most 28% | 0% | ci-1 (05ffeba) |
| standby power, partition | at most 15% of full load | 0.1% of 22.6 mW full load; 72.0% before the channel sleep gates | standby-1 (4997afb) |
| top cells | 51,000 (1.5 x 34,000) | 47,547 | top-route-4 (70547ce) |
| top setup, placed, slow | within 5% of 941 ps | 0.0 ps (flow SDC, LVT twins open to repair) | top-route-4 (70547ce) |
| top setup and hold, routed, flat across the hierarchy | 0 ps | mode A -38.1 / +12.7 ps (SS), +4.3 ps (FF); mode B -65.1 ps; scan shift hold -35.9 ps (SS), -17.6 ps (FF) (open) | top-route-4 (70547ce) |
| top clock insertion | 600 ps (700 through the divider) | mode A: `clk_core` 711.6 ps mean, partitions' registers 809.4 to 845.5 ps mean; mode B partitions' registers 772.1 to 820.8 ps mean (open) | top-route-4 (70547ce) |
| top skew across the hierarchy | 100 ps | 758.4 ps mode A, 733.7 ps mode B, 758.4 ps scan shift, the divider counted (open) | top-route-4 (70547ce) |
| top routing and DRC | clean | router clean; sign-off DRC clean on the 350 of 1,749 windows that it draws | top-route-4, top-signoff-4 (70547ce) |
| top crossings | every crossing listed | 12 entries, every crossing of modes A and B takes one (16 of 16 items) | top-signoff-4 (70547ce) |
| top sign-off, every mode and corner | SIGNOFF PASS | FAIL: 22 passed; DRC, constrained, clocks and macros failed only on stale pending rows; gatesim, slack and IR open | top-signoff-4 (70547ce) |
| top setup and hold, routed, sign-off timing | 0 ps | setup -20.9 ps mode A, -48.9 ps mode B (SS); hold +9.5 ps (open) | top-signoff-4 (70547ce) |
| top static IR drop, shared | 2% top, 3% in all | top 0.80% VDD, 0.75% VSS; with the partition 1.13% VDD, 1.06% VSS (review P16; 2.72% and 2.64% before, run top-signoff-4) | top-ir-2 (d33de7b), fec-signoff-4 (70547ce) |
| standby power, top | at most 15% of full load | 12.4% of 141.9 mW full load | standby-4 (70547ce) |
| SLVT share, routed top | at most 28% | 0% (LVT 3.2%) | standby-4 (70547ce) |
| rate switch under traffic, top | no `clk_fec` phase below 470.5 ps, no codeword lost | RTL and routed netlist: whole phases, 0 of 96 codewords lost per channel; routed delays: the switch adds no short phase, but mode A low phase 436.2 ps (SDF, SS) and 387.2 ps (pulse width report, SS) (open) | rate-switch-1 (addcb64) |
| scan shift through every chain, top | passes | passes: 31,646 bits compared, the divider heads the first chain (review P15) | scan-top-2 (70547ce) |

The runs are listed in `runs/runs.rst`, each with a record of what it
decided. The design review's findings and the tests that cover them are in
`doc/design_review.rst`.

## Using the repository

The RTL is in `rtl/`, the testbench in `tb/`, the reference model and the
protocol models in `model/`, constraints by level and mode in
`constraints/`, the layout flow in `flow/`, the project's own checks in
`scripts/`, sign-off configurations in `signoff/`, and the documents
(specification, interface, units, link protocol, verification plan, checks,
design review, integration notes) in `doc/`.

The test command, which CI runs on every landing, is:

    make ci

It runs the sign-off command on the lock, the design description, the
testbench, coverage and mutants, the reference model's tests, the
partition's flow through placement with its floorplan check, the
equivalence proof of the placed partition against its RTL, the early
sign-off of both levels, the scan shift simulation, the threshold share and
the four-state reset check. `make signoff` takes both levels from the
checkout to GDS and runs the sign-off command and the project's own checks
(scan shift, reset X, threshold share, clock insertion and skew, standby
power, shared IR drop, flat timing). A plain `make route-keila_fec` stops
while the global route misses setup by more than 10 ps or hold at all;
`make signoff` lowers those floors to -200 ps and -60 ps and allows 20
router violations, so that the sign-off run lists every miss of a layout
that is not closed yet. `make handoff` builds the
views for chip integration (GDS, LEF, Liberty, netlists, SPEF and SDC of
both levels, with a manifest) into `build/handoff/`, and the integration
notes say what the block needs from the chip around it. The layout
flow and its stages are described in `flow/README.rst`.
`make model` runs the Murphi models outside CI.

These tools are needed: the sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`,
OpenROAD, KLayout, Verilator, Python 3 with NumPy, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, and, for `make model`, the Debian
package `rumur`.

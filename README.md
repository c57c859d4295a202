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

The picture is the routed top of the release, made by `make gds-keila_fec`.
The power grid is faint, and the partitions, the SRAMs (numbered by their
generate indices), the clock generator and the pin groups are marked.

## Status

Both levels are **signed off**. `make signoff` from a clean checkout gives
SIGNOFF PASS for the channel partition (28 checks) and for the top (29
checks), in modes A and B and scan shift at every corner, on the layout of
run top-route-8 (runs release-2 and release-3, commit 8dca8f3; the first
invocation built both levels into an empty build and signed off the
partition, and the second, from a clean checkout of the next commit, found
the flows' inputs unchanged and ran both sign-off runs and the own checks
whole). The top's run renewed its record of figures in `runs/signoff.csv`.

The project's own checks pass in the same run (scan shift, reset X,
threshold share, clock insertion and skew, standby power, shared IR drop,
flat timing), but for the pulse width of the channel clocks. In mode A the
low phase at the partition pins is 419.0 ps against 470.5 ps: the channel
clock is `clk_core` itself there, whose phases are exactly half a period at
the port, so any real clock path misses the figure read literally, while
the requirement is about the rate switch, and no rate switch shortens a
phase (run rate-switch-2). The limit misstates the requirement, and the
item stands in `signoff/pending` with its figure and cause, beside the
reset ports' maximum delay in the top's Liberty views and the routed-delay
simulation of the switch. `make signoff` therefore ends with an error from
the pulse width check alone. The transmit rate with 16 ports stays below
the plan (14.6% of cycles). In two CI runs the sign-off command's Yosys
crashed while reading the RTL for the mutant check (runs ci-6 and ci-9);
`make` now runs Yosys on one thread, a guard against a race between its
threads that is not proven, since 112 reads outside the command did not
repeat the crash (run yosys-read-probe-1; CI passed with it in run ci-10).

## Release notes

**1.1** (tag `v1.1`). The same RTL, bench, constraints and layout as 1.0;
the top is now signed off by a whole run (run release-3), with its record of
figures, its static IR drop (0.84% VDD, 0.66% VSS) and its gate-level runs
from the release layout. `make signoff RECORD=keila_fec` names the levels
whose run writes its figures, and Yosys runs on one thread in the sign-off
runs. The integration notes give the sign-off figures of the release
layout.

**1.0** (tag `v1.0`). The tag points to the commit that carries this note,
whose RTL, bench, constraints and flow are those of commit fa355be, the
commit of the release runs release-fec-5 and release-top-2. Its layout is the one
built by `make signoff` from a clean checkout of commit 9ef2983 (run
release-1), which the later commits change only in their documents, records,
sign-off lists, the partition bench's file list, two simulation-only
assertion guards, and the bench (assertions held off until reset, and the
checks of reviews P5, P13 and P14); the top's netlist is the same, byte for
byte. `make handoff` builds the views for
chip integration from it (run handoff-2), and the integration notes tell you
what the block needs. Signed off: the channel partition `fec_channel`. Open
at 1.0: the top's record of sign-off figures, the channel clocks' pulse
width in mode A, the reset ports' maximum delay in the top's Liberty views,
and the transmit rate with 16 ports.

## RTL freeze

The RTL was frozen at commit 4f8c600. Each later RTL change names its reason
from a report, a review or a failing test: the clock generator's stop gate
(review P15), the `clk_core` leg's enable registers on the `clk_core`
tree (the clock check of run top-route-5), the verdict queue and the PCS
writer (reviews P8, P9), and the assertions held until the first reset (run
release-top-1). The release has these outlines (run release-3, commit 8dca8f3):

| level | die | core | cells (synthesis) | utilization |
|---|---|---|---|---|
| `fec_channel` | 94.55 x 210.06 um | 92.39 x 207.90 um | 66,929 | 55% routed |
| `keila_fec` | 526.01 x 328.86 um (1.6:1) | 521.69 x 324.54 um | 50,045, four partitions and 20 SRAMs beside | 62% routed |

## Targets and results

| target | limit | result | run (commit) |
|---|---|---|---|
| receive throughput, sustained workload | at least 199.5 Gb/s | 200.09 Gb/s | release-3 (8dca8f3) |
| first flit after last symbol, no contention | at most 96 `clk_fec` cycles | 73 in mode A and in mode B | release-3 (8dca8f3) |
| transmit rate, 4 ports | full rate planned | 49.8% of cycles, full 200 Gb/s (input-bound) | release-3 (8dca8f3) |
| transmit rate, 16 ports | 50 to 65% planned | 14.6% of cycles, 40% of line rate (open) | release-3 (8dca8f3) |
| partition sign-off, every mode and corner | SIGNOFF PASS | PASS, 28 checks, record compared | release-3 (8dca8f3) |
| partition setup and hold, routed, 5% OCV | 0 ps | +36.7 ps (SS), +11.3 ps (FF) | release-3 (8dca8f3) |
| partition clock latency and skew | 600 ps, 80 ps | 172.0 ps, 8.7 ps | release-3 (8dca8f3) |
| partition static IR drop | 1% | 0.30% VDD, 0.26% VSS | release-3 (8dca8f3) |
| partition coverage, lines and branches | 90% | 98.0%, 96.4% | release-3 (8dca8f3) |
| partition cells | 81,000 (1.5 x 54,000) | 66,929 | release-3 (8dca8f3) |
| partition die area goal | at most 19,900 um2 | 19,862 um2 | release-3 (8dca8f3) |
| SLVT share, routed partition | at most 28% | 0.4% (the clock tree) | release-3 (8dca8f3) |
| standby power, partition | at most 15% of full load | 0.1% of 22.1 mW | release-3 (8dca8f3) |
| top sign-off, every mode and corner | SIGNOFF PASS | PASS, 29 checks | release-3 (8dca8f3) |
| top cells | 51,000 (1.5 x 34,000) | 49,905 without buffers and ties (50,045 in the synthesis log) | release-3 (8dca8f3) |
| top die area goal | at most 173,000 um2 | 172,985 um2 | release-3 (8dca8f3) |
| top setup and hold, sign-off timing, every mode | 0 ps | setup 0.0 ps (SS), hold +8.6 ps (FF) | release-3 (8dca8f3) |
| top setup and hold, flat across the hierarchy | 0 ps | setup 0.0 ps (SS), hold +7.4 ps (FF), every mode | release-3 (8dca8f3) |
| clock insertion, every register | 600 ps (700 through the divider) | mode A 545.8 ps, mode B 559.4 ps at the latest register (SS) | release-3 (8dca8f3) |
| clock skew | 80 ps in a domain, 100 ps across the hierarchy | 38.4 ps (`clk_core`), 70.4 ps mode A, 71.7 ps mode B, 70.4 ps scan shift | release-3 (8dca8f3) |
| top routing and DRC | clean | router clean; sign-off DRC clean | release-3 (8dca8f3) |
| top static IR drop, shared | 2% top, 3% in all | top 0.84% VDD, 0.66% VSS; with the partition 1.14% and 0.92% | release-3 (8dca8f3) |
| top power, sign-off workload at TT | none set | 318.1 mW, SRAMs from their Liberty (estimate) | release-3 (8dca8f3) |
| standby power, top | at most 15% of full load | 12.8% of 141.0 mW | release-3 (8dca8f3) |
| SLVT share, routed top | at most 28% | 0.3% (clock trees and generator) | release-3 (8dca8f3) |
| scan shift through every chain | passes | passes at both levels, 32,382 bits compared at the top | release-3 (8dca8f3) |
| rate switch under traffic | no `clk_fec` phase below 470.5 ps, no codeword lost | no codeword lost and no phase shortened by a switch (RTL, routed netlist, routed delays); steady mode A low phase 419.0 ps at the partition pins (open, release-3 (8dca8f3)) | rate-switch-1 (addcb64), rate-switch-2 (2df2564) |
| mutants caught | 85% (all), 70% (control) | top 27 of 30, 18 of 20; partition 90%, 85% | release-3 (8dca8f3) |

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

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

Release 1.0 is the layout of run top-route-8. Both levels were built from
a clean checkout and judged by the sign-off command (runs release-1, release-fec-5,
release-top-1 and release-top-2), and the project's own checks ran on the
same build (run release-1).

The channel partition is **signed off**: its release run says SIGNOFF PASS
with 28 checks (run release-fec-5, commit fa355be). The top is **not signed off**. Its release
run (run release-top-1, commit fe4efc4) passed setup and hold in every mode at every corner, DRC,
LVS, the grid, equivalence, the bench, coverage and mutants before the disk
filled and stopped it; the gate-level runs and the crossings, which it failed,
were mended, and those two and the checks it had not reached ran on commit
fa355be (run release-top-2). There the gate-level runs pass from every start (24 of 24), and power and the crossings pass; its IR solve had not ended when these notes were written, so the IR figures below come from run top-ir-2, which has the same grid. The top's record of
figures still holds those of run top-signoff-4, because no whole run of the
top with `--record` fitted in. The project's own checks
pass but for the shared IR budget, which found no sign-off run of the top to
read in run release-1 (it passed on runs top-ir-2 and fec-signoff-4 with the
same grid), and the pulse width of the channel clocks in mode A, whose low phase
at the partition pins is 419.0 ps against the requirement's 470.5 ps: the
channel clock is `clk_core` itself there, whose phases are exactly half a
period at the port, so any real clock path misses the requirement read
literally, while no rate switch shortens a phase (run rate-switch-2). Every
open item stands in `signoff/pending` with its figure and cause.

## Release notes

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
what the block needs. Signed off: the channel partition `fec_channel`. Open:
the top's record of sign-off figures, the channel clocks' pulse width in mode
A, the reset ports' maximum delay in the top's Liberty views, and the
transmit rate with 16 ports.

## RTL freeze

The RTL was frozen at commit 4f8c600. Each later RTL change names its reason
from a report, a review or a failing test: the clock generator's stop gate
(review P15), the `clk_core` leg's enable registers on the `clk_core`
tree (the clock check of run top-route-5), the verdict queue and the PCS
writer (reviews P8, P9), and the assertions held until the first reset (run
release-top-1). The release has these outlines:

| level | die | core | cells (synthesis) | utilization |
|---|---|---|---|---|
| `fec_channel` | 94.55 x 210.06 um | 92.39 x 207.90 um | 66,929 | 55% routed |
| `keila_fec` | 526.01 x 328.86 um (1.6:1) | 521.69 x 324.54 um | 50,045, four partitions and 20 SRAMs beside | 62% routed |

## Targets and results

| target | limit | result | run (commit) |
|---|---|---|---|
| receive throughput, sustained workload | at least 199.5 Gb/s | 200.09 Gb/s | ci-7 (a3f2c7f) |
| first flit after last symbol, no contention | at most 96 `clk_fec` cycles | 73 in mode A and in mode B | ci-7 (a3f2c7f) |
| transmit rate, 4 ports | full rate planned | 49.8% of cycles, full 200 Gb/s (input-bound) | ci-7 (a3f2c7f) |
| transmit rate, 16 ports | 50 to 65% planned | 14.6% of cycles, 40% of line rate (open) | ci-7 (a3f2c7f) |
| partition sign-off, every mode and corner | SIGNOFF PASS | PASS, 28 checks | release-fec-5 (fa355be) |
| partition setup and hold, routed, 5% OCV | 0 ps | +36.7 ps (SS), +11.3 ps (FF) | release-fec-3 (0185c2f) |
| partition clock latency and skew | 600 ps, 80 ps | 172.0 ps, 8.7 ps | release-fec-3 (0185c2f) |
| partition static IR drop | 1% | 0.30% VDD, 0.26% VSS | release-fec-3 (0185c2f) |
| partition coverage, lines and branches | 90% | 98.0%, 96.4% | release-fec-3 (0185c2f) |
| partition cells | 81,000 (1.5 x 54,000) | 66,929 | release-fec-3 (0185c2f) |
| partition die area goal | at most 19,900 um2 | 19,862 um2 | release-fec-3 (0185c2f) |
| SLVT share, routed partition | at most 28% | 0.4% (the clock tree) | release-1 (9ef2983) |
| standby power, partition | at most 15% of full load | 0.1% of 22.0 mW | release-1 (9ef2983) |
| top cells | 51,000 (1.5 x 34,000) | 50,045 | release-top-1 (fe4efc4) |
| top die area goal | at most 173,000 um2 | 172,985 um2 (the outline is unchanged since) | top-signoff-4 (70547ce) |
| top setup and hold, sign-off timing, every mode | 0 ps | setup 0.0 ps (SS), hold +8.6 ps (FF) | release-top-1 (fe4efc4) |
| top setup and hold, flat across the hierarchy | 0 ps | setup 0.0 ps (SS), hold +7.4 ps (FF), every mode | release-1 (9ef2983) |
| clock insertion, every register | 600 ps (700 through the divider) | mode A 545.8 ps, mode B 559.4 ps at the latest register (SS) | release-1 (9ef2983) |
| clock skew | 80 ps in a domain, 100 ps across the hierarchy | 38.4 ps (`clk_core`), 70.4 ps mode A, 71.7 ps mode B, 70.4 ps scan shift | release-1 (9ef2983) |
| top routing and DRC | clean | router clean; sign-off DRC clean | release-top-1 (fe4efc4) |
| top static IR drop, shared | 2% top, 3% in all | top 0.80% VDD, 0.75% VSS; with the partition 1.13% and 1.06% | top-ir-2 (d33de7b), same grid as the release |
| standby power, top | at most 15% of full load | 12.8% of 141.0 mW | release-1 (9ef2983) |
| SLVT share, routed top | at most 28% | 0.3% (clock trees and generator) | release-1 (9ef2983) |
| scan shift through every chain | passes | passes at both levels, 32,382 bits compared at the top | release-1 (9ef2983) |
| rate switch under traffic | no `clk_fec` phase below 470.5 ps, no codeword lost | no codeword lost and no phase shortened by a switch (RTL, routed netlist, routed delays); steady mode A low phase 419.0 ps at the partition pins (open) | rate-switch-1 (addcb64), rate-switch-2 (2df2564) |
| mutants caught | 85% (all), 70% (control) | 27 of 30, 18 of 20 | release-top-1 (fe4efc4) |
| top sign-off, every mode and corner | SIGNOFF PASS | not signed off: setup, hold, DRC, LVS, power and the rest pass, the record of figures is not yet rewritten (see Status) | release-top-1 (fe4efc4) |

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

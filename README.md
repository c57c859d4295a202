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

The picture is the routed top of release 1.2, made by `make eco-keila_fec`.
The power grid is faint, and the partitions, the SRAMs (numbered by their
generate indices), the clock generator and the pin groups are marked.

## Status

Release 1.2 changes the routed top of release 1.1 by a clock ECO (`eco/`) and
is **signed off at both levels**, with one own check open. `make signoff`
from a clean checkout of commit 0f5472b (run release-4) built both levels and
the ECO and gave SIGNOFF PASS for the channel partition (28 checks, record
compared) and for the ECO'd top with its own configuration
`signoff/keila_fec_eco.toml` (29 checks in every mode and corner, the frozen
check against release 1.1's routed top included; its record of figures was
written to `runs/signoff.csv`). The whole run of release 1.1's top
(`make signoff-keila_fec`, `signoff/keila_fec.toml`) is left out of
`make signoff`, because the ECO's configuration makes the same checks on the
ECO'd layout; it still builds and signs off as before.

`make signoff` then ended with an error from the clock check: in scan shift
the top's `scan_clk` registers spread over 89.2 ps at SS against the 80 ps
limit within a domain (70.4 ps in release 1.1), because the ECO's inverter
pairs moved a few channel clock registers by up to 19 ps. Every other own
check passes on the ECO'd top (run checks-4, the same commit and build):
scan shift, reset X, threshold share, standby power, shared IR drop, flat
timing, the reworked pulse width check and the rate switch with routed
delays. The miss stands in `signoff/pending` (`clock_skew_scan_shift`).

The channel clocks' duty cycle is closed. The specification now states how
the rate-switch requirement is measured: at every channel clock pin, with
routed delays at SS and FF, no phase during or after a switch may be shorter
than the phase that `clk_core` gives at that pin in steady mode A. No switch
does so at any of 1,093 pins, and every channel clock pin's steady phases
lie within 1% of 470.5 ps at SS and FF, by the timer and in the routed-delay
simulation (runs eco-10, checks-4). The transmit rate with 16 ports stays
below the plan (14.6% of cycles). Sign-off's Yosys runs on one thread, a
guard against a crash seen in two CI runs (runs ci-6, ci-9) that is not
proven; the mutant check passed once without it (run yosys-retry-1).

## Release notes

**1.2** (tag `v1.2` on the commit that carries this note; tags `v1.0` and
`v1.1` did not reach a fresh clone of main, so if `v1.2` does not either,
this note and commit 0f5472b, the commit of run release-4, stand for it).
The RTL and the flow of 1.1 are unchanged, and `make route-keila_fec` still
builds 1.1's routed top. A scripted cell ECO (`make eco-keila_fec`) swaps
the four matched delays for balanced hold buffers and 247 clock buffers of
the channel trees for inverters, in pairs chosen over each tree so that
every register's clock keeps its polarity, adds two hold cells, and routes
the 471 changed nets again. The ECO'd top is what `make signoff`, the own
checks and `make handoff` now take (`TOP_FINAL`). `check-pulse-width`
judges the cells' own limits, the steady duty-cycle distortion against a
150 ps budget, the 1% band and clock polarity, and `rate-switch-sdf` judges
the switch at every channel clock pin; both are part of `make checks`.
Steady high phase at the partition pins: 487.1 to 496.4 ps in 1.1, 470.4 to
474.1 ps in 1.2 at SS (timer). Open: the scan shift skew above.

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
release-top-1). The release has these outlines (run release-4, commit 0f5472b):

| level | die | core | cells (synthesis) | utilization |
|---|---|---|---|---|
| `fec_channel` | 94.55 x 210.06 um | 92.39 x 207.90 um | 66,929 | 55% routed |
| `keila_fec` | 526.01 x 328.86 um (1.6:1) | 521.69 x 324.54 um | 50,045, four partitions and 20 SRAMs beside | 62% routed |

## Targets and results

| target | limit | result | run (commit) |
|---|---|---|---|
| receive throughput, sustained workload | at least 199.5 Gb/s | 200.09 Gb/s | release-4 (0f5472b) |
| first flit after last symbol, no contention | at most 96 `clk_fec` cycles | 73 in mode A and in mode B | release-4 (0f5472b) |
| transmit rate, 4 ports | full rate planned | 49.8% of cycles, full 200 Gb/s (input-bound) | release-4 (0f5472b) |
| transmit rate, 16 ports | 50 to 65% planned | 14.6% of cycles, 40% of line rate (open) | release-4 (0f5472b) |
| partition sign-off, every mode and corner | SIGNOFF PASS | PASS, 28 checks, record compared | release-4 (0f5472b) |
| partition setup and hold, routed, 5% OCV | 0 ps | +36.7 ps (SS), +11.3 ps (FF) | release-4 (0f5472b) |
| partition clock latency and skew | 600 ps, 80 ps | 172.0 ps, 8.7 ps | release-4 (0f5472b) |
| partition static IR drop | 1% | 0.30% VDD, 0.26% VSS | release-4 (0f5472b) |
| partition coverage, lines and branches | 90% | 98.0%, 96.4% | release-4 (0f5472b) |
| partition cells | 81,000 (1.5 x 54,000) | 66,929 | release-4 (0f5472b) |
| partition die area goal | at most 19,900 um2 | 19,862 um2 | release-4 (0f5472b) |
| SLVT share, routed partition | at most 28% | 0.4% (the clock tree) | release-4 (0f5472b) |
| standby power, partition | at most 15% of full load | 0.1% of 22.1 mW | checks-4 (0f5472b) |
| top sign-off, every mode and corner | SIGNOFF PASS | PASS, 29 checks, ECO'd top, frozen against 1.1 | release-4 (0f5472b) |
| top cells | 51,000 (1.5 x 34,000) | 49,905 without buffers and ties (50,045 in the synthesis log) | release-4 (0f5472b) |
| top die area goal | at most 173,000 um2 | 172,985 um2 | release-4 (0f5472b) |
| top setup and hold, sign-off timing, every mode | 0 ps | setup 0.0 ps (SS), hold +5.8 ps (FF) | release-4 (0f5472b) |
| top setup and hold, flat across the hierarchy | 0 ps | setup 0.0 ps (SS), hold +2.7 ps (FF), every mode | checks-4 (0f5472b) |
| clock insertion, every register | 600 ps (700 through the divider) | mode A 549.8 ps, mode B 573.7 ps at the latest register (SS) | checks-4 (0f5472b) |
| clock skew | 80 ps in a domain, 100 ps across the hierarchy | 38.4 ps (`clk_core`), 89.2 ps mode A, 89.3 ps mode B across the hierarchy; `scan_clk` 89.2 ps in scan shift (open) | checks-4 (0f5472b) |
| top routing and DRC | clean | router clean; sign-off DRC clean | release-4 (0f5472b) |
| top static IR drop, shared | 2% top, 3% in all | top 0.84% VDD, 0.66% VSS; with the partition 1.14% and 0.92% | release-4 (0f5472b) |
| top power, sign-off workload at TT | none set | 317.8 mW, SRAMs from their Liberty (estimate) | release-4 (0f5472b) |
| standby power, top | at most 15% of full load | 12.8% of 140.7 mW | checks-4 (0f5472b) |
| SLVT share, routed top | at most 28% | 0.9% of the whole design, the partitions included | checks-4 (0f5472b) |
| scan shift through every chain | passes | passes at both levels, 32,382 bits compared at the top | checks-4 (0f5472b) |
| channel clock duty cycle, mode A, without derates | 1% band, 461.1 to 479.9 ps, at every channel clock pin (ECO target); 150 ps distortion budget | timer: 468.4 to 479.8 ps high at SS and FF; simulation: 464.4 to 474.9 ps; `clk_core` leaves up to 34.2 ps of distortion | checks-4 (0f5472b) |
| rate switch under traffic | no `clk_fec` phase shorter than half a `clk_core` period, no codeword lost; measured as no phase in or after a switch shorter than the steady mode A phase at the same pin | no codeword lost (rate-switch-1, addcb64); no phase shortened by a switch at 1,093 channel clock pins with routed delays, SS and FF | checks-4 (0f5472b) |
| mutants caught | 85% (all), 70% (control) | top 90%, 90% of its draw; partition 90%, 85% | release-4 (0f5472b) |

The runs are listed in `runs/runs.rst`, each with a record of what it
decided. The design review's findings and the tests that cover them are in
`doc/design_review.rst`.

## Using the repository

The RTL is in `rtl/`, the testbench in `tb/`, the reference model and the
protocol models in `model/`, constraints by level and mode in
`constraints/`, the layout flow in `flow/`, the clock ECO of release 1.2 in
`eco/`, the project's own checks in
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
checkout to GDS, applies the clock ECO to the routed top, and runs the
sign-off command on the partition and the ECO'd top and the project's own
checks (scan shift, reset X, threshold share, clock insertion and skew,
standby power, shared IR drop, flat timing, pulse width and duty cycle, and
the rate switch with routed delays). A plain `make route-keila_fec` stops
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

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

The picture is the routed top of release 1.3, made by `make eco-keila_fec`.
The power grid is faint, and the partitions, the SRAMs (numbered by their
generate indices), the clock generator and the pin groups are marked.

## Status

Release 1.3 changes the routed top of release 1.1 by a clock ECO (`eco/`) and
is **signed off at both levels**. `make signoff RECORD=keila_fec_eco` from a
clean checkout of commit 8bd030d into an empty build (run release-6) built
both levels and the ECO, and gave SIGNOFF PASS for the channel partition
(27 checks, record compared) and for the ECO'd top with its own
configuration `signoff/keila_fec_eco.toml` (29 checks in every mode and
corner, the frozen check against release 1.1's routed top included; its
record of figures was written to `runs/signoff.csv`). That run's make was
stopped during the standby power check, so `make checks` ran again whole
in the same clone and build, where make found every layout stage up to
date (run checks-9): every own check passes, the shared IR drop and flat
timing across the hierarchy included. `make handoff` built the hand-off
views from that layout, and their check agrees with the routed database in
196 of 200 figures; the other four are the reset ports' known miss (run
handoff-6). The clone of run release-6 had no locked limits beside it, so
the sign-off command's lock check had nothing to compare there; `signoff
lock` in this repository's own folder passes (run lock-2).

Release 1.3 closes three settings of 1.2 that were looser than the RTL
relies on. The writer-ready flags' first synchronizer stages have the
941 ps bound of the drop counts that they mask. The twelve `clk_half` leg
registers, which launch `half_enable` into the `clk_core` registers
`phase` and `lane_phase`, sit among the `clk_core` registers behind a
delay chain, and the clock check's hierarchy group holds `clk_half`
(66.2 ps at SS and 74.8 ps at FF in mode B against 100 ps). The flat timing
check judges inputs without an input delay and names the register port's
unread bits one by one. Each check fails on release 1.2's layout or
constraints (run faults-5).

The channel clocks' duty cycle is closed. The specification states how the
rate-switch requirement is measured: at every channel clock pin, with routed
delays at SS and FF, no phase during or after a switch may be shorter than
the phase that `clk_core` gives at that pin in steady mode A. No switch does
so at any of 1,093 pins, and every channel clock pin's steady phases lie
within 1% of 470.5 ps at SS and FF, by the timer and in the routed-delay
simulation (run checks-9). The margin is small in one place: at FF
a group of channel 1's registers reads 479.8 ps high by the timer, 0.1 ps
inside the band's upper end (the simulation reads them about 3 ps lower). The
scan shift skew that the ECO's first version opened is closed: the
`scan_clk` domain spreads over 63.8 ps at SS and 74.9 ps at FF against 80 ps
(run checks-9).

Still open, each in `signoff/pending`: the transmit rate with 16 ports
(14.6% of cycles against the 50 to 65% planned), the reset ports' maximum
delay, which the top's Liberty views cannot carry (run handoff-6), and a
tool item: sign-off's Yosys runs on one thread, a guard against a crash
seen in two CI runs (runs ci-6, ci-9) that is not proven; the mutant check
passed five times without it (runs yosys-retry-1 to yosys-retry-5). Two
of the five mutants that survive the top's sign-off draw (run release-6) are
reached by no run yet and need directed tests; the other three are argued
in the verification plan to be unable to change an output.

Since release 1.3 the testbench's `registers` run releases the three resets
in one instant, so that the reset values of the `clk_core` copies of the
settings reach the transmit side and a wrong one fails the run (commit
f9a4435; the RTL and the layout are those of 1.3). On that bench the
sign-off command's lock, design, bench, coverage and mutant checks pass
(run bench-10), and its gate-level check passes on release 1.3's netlists
(run gatesim-eco-1). No whole `make signoff` has run on it.

## Release notes

**1.3** (tag `v1.3` on the commit that carries this note; if it does not
reach a clone, this note and commit 8bd030d, the commit of run release-6,
stand for it). The RTL is that of 1.2. Three settings that were looser than
the RTL relies on are closed. The writer-ready flags' first synchronizer
stages now have the one-period bound (941 ps) of the drop counts that they
mask, in modes A and B and in the flow constraints; the routed top of 1.1,
where the ECO starts, keeps the constraints it was built with (`eco/base`).
The clock ECO also puts the twelve `clk_half` leg registers behind a chain
of six HB4xp67 and a BUFx4, so that they sit among the `clk_core` registers
that take `half_enable` through `phase_next`, removes the hold buffers that
made up for their early clock and adds a hold cell to each half leg request
synchronizer; the clock check's hierarchy group now holds `clk_half`. The
flat timing check judges inputs without an input delay and every
synchronizer's first-stage bound, and its list names the register port's
unread bits one by one. Each of these checks fails on release 1.2's layout
or constraints (run faults-5). The own checks of run release-6's build
passed whole in run checks-9, and the hand-off views come from that build
(run handoff-6). Open: as in the status above.

**1.2** (tag `v1.2` on the commit that carries this note; tags `v1.0` and
`v1.1` did not reach a fresh clone of main, so if `v1.2` does not either,
this note and commit b94ec11, the commit of run release-5, stand for it).
The RTL and the flow of 1.1 are unchanged, and `make route-keila_fec` still
builds 1.1's routed top. A scripted cell ECO (`make eco-keila_fec`) swaps
the four matched delays for balanced hold buffers and 249 clock buffers of
the channel trees for inverters, in pairs chosen over each tree so that
every register's clock keeps its polarity and, where the search finds such
a choice, its rising edge within 3 ps of its place; it adds a hold buffer
after channel 1's join that puts back the delay the rebuilt matched delay
took and three hold cells, and routes the 322 changed nets again. The ECO'd top is what `make signoff`, the own checks and
`make handoff` now take (`TOP_FINAL`). `check-pulse-width` judges the cells'
own limits, the steady duty-cycle distortion against a 120 ps budget (150 ps
in the check's first version, above the lock-up latch's margin in mode B),
the 1% band and clock polarity, and `rate-switch-sdf` judges the switch at every
channel clock pin; both are part of `make checks`, and their fault runs fail
(run faults-3). Steady high phase at the partition pins: 487.1 to 496.4 ps
in 1.1, 468.3 to 472.1 ps in 1.2 at SS (timer). Open: as in the status
above.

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
release-top-1). The release has these outlines (run release-6, commit 8bd030d):

| level | die | core | cells (synthesis) | utilization |
|---|---|---|---|---|
| `fec_channel` | 94.55 x 210.06 um | 92.39 x 207.90 um | 66,929 | 55% routed |
| `keila_fec` | 526.01 x 328.86 um (1.6:1) | 521.69 x 324.54 um | 50,045, four partitions and 20 SRAMs beside | 62% routed |

## Targets and results

| target | limit | result | run (commit) |
|---|---|---|---|
| receive throughput, sustained workload | at least 199.5 Gb/s | 200.09 Gb/s | release-6 (8bd030d) |
| first flit after last symbol, no contention | at most 96 `clk_fec` cycles | 73 in mode A and in mode B | release-6 (8bd030d) |
| transmit rate, 4 ports | full rate planned | 49.8% of cycles, full 200 Gb/s (input-bound while each ack acts within 512 cycles of its flit) | release-6 (8bd030d) |
| transmit rate, 16 ports | 50 to 65% planned | 14.6% of cycles, 40% of line rate (open) | release-6 (8bd030d) |
| partition sign-off, every mode and corner | SIGNOFF PASS | PASS, 27 checks, record compared | release-6 (8bd030d) |
| partition setup and hold, routed, 5% OCV | 0 ps | +36.7 ps (SS), +11.3 ps (FF) | release-6 (8bd030d) |
| partition clock latency and skew | 600 ps, 80 ps | 172.0 ps, 8.7 ps | release-6 (8bd030d) |
| partition static IR drop | 1% | 0.30% VDD, 0.26% VSS | release-6 (8bd030d) |
| partition coverage, lines and branches | 90% | 98.0%, 96.4% | release-6 (8bd030d) |
| partition cells | 81,000 (1.5 x 54,000) | 66,929 | release-6 (8bd030d) |
| partition die area goal | at most 19,900 um2 | 19,862 um2 | release-6 (8bd030d) |
| SLVT share, routed partition | at most 28% | 0.4% (the clock tree) | checks-9 (8bd030d) |
| standby power, partition | at most 15% of full load | 0.1% of 22.1 mW | checks-9 (8bd030d) |
| top sign-off, every mode and corner | SIGNOFF PASS | PASS, 29 checks, ECO'd top, frozen against 1.1 | release-6 (8bd030d) |
| top cells | 51,000 (1.5 x 34,000) | 49,905 without buffers and ties (50,045 in the synthesis log) | release-6 (8bd030d) |
| top die area goal | at most 173,000 um2 | 172,985 um2 | release-6 (8bd030d) |
| top setup and hold, sign-off timing, every mode | 0 ps | setup 0.0 ps (SS), hold +8.3 ps (FF, scan shift) | release-6 (8bd030d) |
| top setup and hold, flat across the hierarchy | 0 ps | setup 0.0 ps (SS), hold +4.8 ps (FF, mode B), every mode; every synchronizer first stage within 941 ps but `STATUS` bit 9's | checks-9 (8bd030d) |
| clock insertion, every register | 600 ps (700 through the divider) | mode A 541.6 ps, mode B 562.8 ps at the latest register (SS) | checks-9 (8bd030d) |
| clock skew | 80 ps in a domain, 100 ps across the hierarchy | 38.4 ps (`clk_core`); across the hierarchy, `clk_half` included, 63.8 ps in mode A and 66.2 ps in mode B at SS, 74.8 ps at FF; `scan_clk` in scan shift 63.8 ps (SS), 74.9 ps (FF) | checks-9 (8bd030d) |
| top routing and DRC | clean | router clean; sign-off DRC clean | release-6 (8bd030d) |
| top static IR drop, shared | 2% top, 3% in all | top 0.84% VDD, 0.66% VSS (release-6); with the partition 1.14% VDD and 0.92% VSS | release-6, checks-9 (8bd030d) |
| top power, sign-off workload at TT | none set | 317.9 mW, SRAMs from their Liberty (estimate) | release-6 (8bd030d) |
| standby power, top | at most 15% of full load | 12.8% of full load | checks-9 (8bd030d) |
| SLVT share, routed top | at most 28% | 0.9% of 397,231 cells, the partitions included | checks-9 (8bd030d) |
| scan shift through every chain | passes | passes at both levels, 32,382 bits compared at the top | checks-9 (8bd030d) |
| channel clock duty cycle, mode A, without derates | 1% band, 461.1 to 479.9 ps, at every channel clock pin (ECO target); 120 ps distortion budget | timer: 466.8 to 479.8 ps high at FF (0.1 ps inside the band); simulation: 462.7 to 477.0 ps; every mode passes | checks-9 (8bd030d) |
| rate switch under traffic | no `clk_fec` phase shorter than half a `clk_core` period, no codeword lost; measured as no phase in or after a switch shorter than the steady mode A phase at the same pin | no codeword lost (rate-switch-1, addcb64); no phase shortened by a switch at 1,093 channel clock pins with routed delays, SS and FF | checks-9 (8bd030d) |
| mutants caught | 85% (all), 70% (control) | top 90%, 90% of its draw; partition 90%, 85% | release-6 (8bd030d); top the same on the present bench, bench-10 (f9a4435) |
| hand-off views against the routed top | every port group and clock pin within 2 ps, each mode at SS and FF | 196 of 200 figures, largest gap 1.7 ps; the reset ports read 751.7 ps in the views against 238.3 ps at SS (open) | handoff-6 (077327f, release-6's layout) |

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

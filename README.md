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

![Routed channel partition](doc/images/fec_channel.png)

The design is **not signed off**. The partition is routed and passes every
sign-off check, gate-level simulation from all four starts included since a
fix to the channel clocks in reset (run fec-gatesim-2), although its last
whole sign-off run predates that fix. The top is placed only, and misses mode A
setup by 784 ps in its transmit path. Every open item stands in
`signoff/pending` with its figure.

## Targets and results

| target | limit | result | run (commit) |
|---|---|---|---|
| receive throughput, sustained workload | at least 199.5 Gb/s | 200.13 Gb/s | bench-3 (d711e73) |
| first flit after last symbol, no contention | at most 96 `clk_fec` cycles | 72 in mode A and in mode B | bench-3 (d711e73) |
| transmit rate, 4 ports | full rate planned | 34.3% of cycles, 93% of 200 Gb/s (open) | bench-3 (d711e73) |
| transmit rate, 16 ports | 50 to 65% planned | 14.6% of cycles, 40% of line rate (open) | bench-3 (d711e73) |
| partition setup, mode A, slow, routed, 5% OCV | 0 ps | +35.7 ps | fec-signoff-2 (7886618) |
| partition hold, fast, routed | 0 ps | +11.7 ps | fec-signoff-2 (7886618) |
| partition clock latency and skew | 600 ps, 80 ps | 253.7 ps, 16.0 ps | fec-signoff-2 (7886618) |
| partition static IR drop | 1% | 0.34% | fec-signoff-2 (7886618) |
| partition DRC, LVS, routing | clean | clean | fec-signoff-2 (7886618) |
| partition cells | 81,000 (1.5 x 54,000) | 66,929 | fec-synth-1 (ec4123e) |
| partition utilization | 52% start | 55.5% routed | fec-signoff-2 (7886618) |
| SLVT share, routed partition | at most 28% | 0% | make check-vt-fec_channel in CI (d711e73) |
| top cells | 51,000 (1.5 x 34,000) | 49,741 | top-place-2 (29c37de) |
| top setup, mode A, placed | within 5% of 941 ps | -783.7 ps (open) | top-place-2 (29c37de) |
| top clock insertion and skew, IR drop, routing | see the specification | not built yet | none |
| standby power against full load | at most 15% | not measured yet | none |

The runs are listed in `runs/runs.rst`, each with a record of what it
decided. The design review's findings and the tests that cover them are in
`doc/design_review.rst`.

## Using the repository

The RTL is in `rtl/`, the testbench in `tb/`, the reference model and the
protocol models in `model/`, constraints by level and mode in
`constraints/`, the layout flow in `flow/`, the project's own checks in
`scripts/`, sign-off configurations in `signoff/`, and the documents
(specification, interface, units, link protocol, verification plan, checks,
design review) in `doc/`.

The test command, which CI runs on every landing, is:

    make ci

It runs the sign-off command on the lock, the design description, the
testbench, coverage and mutants, the reference model's tests, the
partition's flow through placement with its floorplan check, the
equivalence proof of the placed partition against its RTL, the early
sign-off of both levels, the scan shift simulation, the threshold share and
the four-state reset check. `make signoff` takes every level as far as its
flow goes and runs the sign-off command and the project's own checks.
`make model` runs the Murphi models outside CI.

These tools are needed: the sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`,
OpenROAD, KLayout, Verilator, Python 3 with NumPy, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, and, for `make model`, the Debian
package `rumur`.

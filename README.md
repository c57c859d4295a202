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

![Placed channel partition](doc/images/fec_channel.png)

The design is **not signed off**. Every open item stands in
`signoff/pending` or `tb/pending` with its figure.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| receive throughput, sustained workload | at least 199.5 Gb/s | 200.11 Gb/s | bench-2 |
| first flit after last symbol, no contention | at most 96 `clk_fec` cycles | 72 in mode A and in mode B | bench-2 |
| transmit rate, 4 ports | stated in the specification | 36.7% of cycles (99.8% of line rate) | bench-2 |
| transmit rate, 16 ports | stated in the specification | 14.6% of cycles (40% of line rate) | bench-2 |
| partition setup, mode A, placed, slow corner | WNS within 5% of 941 ps | +47.4 ps | fec-place-1 |
| partition utilization, placed | 52% start | 54.1% | fec-place-1 |
| partition cells | 54,000 planned, 81,000 allowed | 66,929 | fec-synth-1 |
| top cells | 34,000 planned, 51,000 allowed | 74,316 (open) | top-place-1 |
| top setup, mode A, placed | WNS within 5% of 941 ps | -703.8 ps (open, fixed in RTL since) | top-place-1 |
| placed partition equal to its RTL | proof | equivalent | fec-place-1 |
| clock insertion, skew, IR drop, SLVT share, standby power | see `doc/specification.rst` | not measured yet | none |

The runs are listed in `runs/runs.rst`, each with a record of what it
decided.

## Using the repository

The RTL is in `rtl/`, the testbench in `tb/`, the reference model and the
protocol models in `model/`, constraints by level and mode in
`constraints/`, the layout flow in `flow/`, sign-off configurations in
`signoff/`, and the documents (specification, interface, units, link
protocol, verification plan, design review) in `doc/`.

The test command, which CI runs on every landing, is:

    make ci

It runs the sign-off command on the lock, the design description and the
testbench, the reference model's tests, the partition's flow through
placement, the equivalence proof of the placed partition against its RTL,
the early sign-off of both levels and the floorplan check.

These tools are needed: the sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`,
OpenROAD, Verilator, Python 3 with NumPy, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. `make model` runs the Murphi
models (Debian package `rumur`) outside CI.

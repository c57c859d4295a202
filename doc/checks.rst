Checks outside sign-off
=======================

The sign-off run judges timing, electrical limits, crossings and the layout,
but it doesn't trace scan chains, look for unknown values after reset, count
threshold flavours, measure the clock trees against the limits of
:doc:`specification`, compare standby with full-load power, split the IR drop
budget between the levels, time the top flat with its partitions or hold
the hand-off views to the layout. The short
checks on this page cover those. Each one is a
make target in ``scripts/checks.mk`` (the hand-off checks in
``flow/handoff.mk``), prints its progress as it runs, and
exits with 1 on a miss. It exits with 2 when it cannot give a verdict: an input
is missing, a line can't be read, or the simulator crashes or runs out of
time. The clock report can also stop on an error of the router, with that
program's own exit status. Every check also has a fault target that runs it on
a broken copy of its input. A fault target passes only when the check fails
on that copy with a miss, so you can see that the check still bites.

.. list-table::
   :header-rows: 1

   * - target
     - reads
     - passes when
   * - ``check-scan-fec_channel``
     - ``build/fec_channel/place/place.v``
     - each of the four chains returns its pattern after exactly its length
   * - ``check-scan-keila_fec``
     - ``build/keila_fec/place/place.v`` and the partition's netlist
     - each of the 20 chains returns its pattern after exactly its length
   * - ``check-reset-x``
     - the RTL files of ``design.json``
     - no control output is unknown from reset on
   * - ``check-vt-fec_channel``
     - ``build/fec_channel/final/final.def``
     - SLVT cells are at most 28% of the logic cells
   * - ``check-vt-keila_fec``
     - ``build/keila_fec/place/place.def`` and the partition's DEF
     - SLVT cells are at most 28% of the logic cells of the whole design
   * - ``check-clock-fec_channel``
     - ``build/fec_channel/clock/clock.odb``
     - insertion and skew are within their limits in every mode
   * - ``check-clock-keila_fec``
     - ``build/keila_fec/clock/clock.odb`` and the partition's
       ``clock/latency.txt``
     - insertion and skew are within their limits in every mode, across the
       hierarchy
   * - ``check-standby-power``
     - ``final/final.v`` and ``final/final.spef`` of each level
     - standard-cell power in standby is at most 15% of mode A full load, in
       the partition and in the whole design
   * - ``check-ir-share``
     - the sign-off runs in ``build/signoff/keila_fec`` and
       ``build/signoff/fec_channel``
     - each rail drops at most 2% in the top, 1% in the partition and 3% in
       all, with the SRAM powers of :doc:`specification`
   * - ``check-flat-timing``
     - the final netlists and parasitics of both levels
     - setup and hold slack are not negative in every mode at SS and FF, with
       no unconstrained endpoint and no constraint that matches nothing
   * - ``check-gds-keila_fec``
     - the final GDS of both levels
     - the top's GDS holds the routed partition's own layout at its four
       places
   * - ``check-views-keila_fec``
     - the top's final database, SPEF and views
     - the views time every port group and clock pin as the database does,
       within 2 ps, in each mode at SS and FF
   * - ``check-pulse-width``
     - the top's final database and SPEF (``TOP_FINAL``), the partition's
       views
     - no cell's own pulse width limit fails in any mode at SS and FF; in
       mode A the steady distortion at every channel clock pin and
       ``clk_core`` leaf is within 120 ps, every channel clock pin's high
       and low phases lie within 461.1 to 479.9 ps, and no clock pin takes
       its clock inverted (see :doc:`verification`, section Pulse width on
       the routed top)
   * - ``rate-switch-sdf``
     - the top's final netlist, database and SPEF, the partition's netlist
     - with routed delays at SS and FF, no phase in or after a rate switch is
       shorter than the steady mode A phase at the same channel clock pin,
       and steady mode A phases lie within 461.1 to 479.9 ps (see
       :doc:`verification`, section Switch with the routed delays)

The target ``checks`` runs them all. Each target builds its inputs through the
flow if they are out of date. The checks of the routed top read the ECO'd top
of release 1.2 in ``build/keila_fec/eco`` and the top's sign-off run of
``signoff/keila_fec_eco.toml``. ``TOP_FINAL=build/keila_fec/final
TOP_SIGNOFF=keila_fec`` gives them release 1.1's layout. To judge another file, set the input variable
on the command line, for example
``make check-scan-fec_channel SCAN_FEC_NETLIST=build/fec_channel/final/final.v``.
The other variables are ``SCAN_TOP_NETLIST``, ``VT_FEC_DESIGN``,
``VT_TOP_DESIGN``, ``CLOCK_FEC_DB``, ``CLOCK_TOP_DB``,
``PARTITION_LATENCY``, ``POWER_FEC_NETLIST``, ``POWER_FEC_SPEF``,
``POWER_TOP_NETLIST``, ``POWER_TOP_SPEF``, ``FLAT_TOP_NETLIST``,
``FLAT_TOP_SPEF``, ``FLAT_FEC_NETLIST`` and ``FLAT_FEC_SPEF``. Results go to folders under ``build/checks``.

Scan shift
----------

``scripts/scan_shift.py`` first traces every chain in the netlist, from
``scan_out`` back to ``scan_in``, through buffers, inverters and lock-up
latches. It counts the flops and the inversions of each chain, and it fails if
a chain breaks, if it meets a cell that has no place in a chain, or if a scan
flop lies on no chain. Because SDFH has only QN, each flop inverts, and so do
the inverters that repair puts on the scan ports. The chain's output is
therefore the input bit, inverted when the count of inversions is odd.

It then writes a testbench into the output folder and runs it in the
simulator with the kit's cell models, read from
``$FLOW_HOME/platforms/asap7/verilog/stdcell``. The bench holds
``test_mode`` and ``scan_en`` high and the resets inactive, drives every other
input low, and shifts a pattern at 100 MHz. The pattern starts with 0, 0, 1,
1, 0, 1 and goes on with random bits. Every cycle after a chain's length, the
bench compares the chain's ``scan_out`` with the bit that entered that many
cycles earlier, for 200 bits or more on each chain. An unknown output counts
as wrong.

For the top, the partitions' placed netlist and the SRAM models in
``rtl/macros`` are read as well, so the bench checks the partition chains
(bits 15 to 0) through the top's wiring as well as the top's own chains
(bits 19 to 16). In the top the first pass of the pattern is not compared.
The clock divider is a scan flop, and until it holds a known value the
four-state simulation leaves the half-rate clock gates unknown, and every
``clk_fec`` with them. After one pass of the longest chain every clock is
known, and the comparison runs over the whole length of every chain again.

The fault targets tie the scan enable of the middle flop of the first chain
that holds the level's own flops to 0 in a copy of the netlist.

.. list-table::
   :header-rows: 1

   * - target
     - chains (flops)
     - result
   * - ``check-scan-fec_channel``
     - 2242, 2242, 2242, 2239
     - pass, 803 bits compared, 3 s
   * - ``check-scan-fec_channel-fault``
     - the same, ``u_chien_forney.omega_term[6][1]`` held out of shift
     - chain 0 fails, 200 of 803 bits unknown
   * - ``check-scan-keila_fec`` (run scan-top-2)
     - partitions as above, top 3969, 3969, 3969, 3967 with 7 lock-up
       latches; the first chain starts with the switch flag, the divider
       and its copy
     - pass, 31,646 bits compared, 32 s
   * - ``check-scan-keila_fec-fault`` (run scan-top-2)
     - the same, ``u_rx_path.g_lane[3].u_beat_fifo.storage[3][59]`` held
       out of shift
     - chain 16 fails, 97 bits wrong

On the chains of runs top-route-2 and top-route-3, where flip-flops on the
channel clocks shifted ahead of the divider, ``check-scan-keila_fec``
failed with 31,044 of 31,646 bits wrong (run scan-top-1, review P15).

Unknown outputs after reset
---------------------------

``scripts/reset_xcheck.py`` takes the top and its RTL file list from
``design.json``, adds the SRAM models and the kit's cell models as
libraries, and writes a testbench around ``keila_fec``. In the four-state
simulator every register starts unknown. The bench runs ``clk_core`` and
``clk_pcs`` at 941 ps, ``clk_cfg`` at 8 ns and ``scan_clk`` at 10 ns, each at
its own phase. It holds all three resets for 320 ns, releases them together,
and runs for 2.4 us more. ``test_mode`` and ``scan_en`` stay low, every
``*_ready`` input is high and every other input is low.

The bench samples every 1-bit output and all 20 bits of ``scan_out`` in the
middle of each ``clk_core`` cycle, from 128 ns into the reset (16 cycles of
``clk_cfg``) to the end. Any sample that is X or Z is a miss. The outputs are
taken from the top's port list, so a new 1-bit output is watched without a
change here. At the end the bench prints, for each output, how many samples
were unknown and when the last one was.

The fault target runs the same bench on a copy of ``rtl/top/cfg_regs.sv``
without the reset of ``cfg_ack``, and passes when ``cfg_ack`` is reported
unknown.

.. list-table::
   :header-rows: 1

   * - output
     - unknown samples of 2754 (``check-reset-x``)
     - unknown samples of 2754 (fault)
   * - ``scan_out``, ``rxf_valid``, ``rxa_valid``, ``txi_ready``
     - 0
     - 0
   * - ``txo_valid``
     - 2547, to the end of the run
     - 2547
   * - ``txo_first``
     - 2754, to the end of the run
     - 2754
   * - ``cfg_ack``
     - 0
     - 227, until 341.6 ns

``check-reset-x`` fails on the RTL as it stands, for two reasons.

- ``tx_partition`` loads ``enabled`` from ``port_enable`` while the core
  reset is asserted. The ``clk_core`` copy of ``PORT_ENABLE`` in ``cfg_regs``
  has no reset and gets its value only when the register block's first
  transfer of the settings arrives, which is after the core reset has ended
  when all three resets are released together. The enabled ports are then
  unknown until the next core reset, and ``txo_valid`` with them. Released
  200 ns after ``rst_cfg_n``, the core reset takes the right value and
  ``txo_valid`` stays known.
- ``txo_first`` has no reset and is loaded in every free slot from
  ``group_count[new_port]``. ``new_port`` comes from the input register,
  which also has no reset, so ``txo_first`` stays unknown until the first
  flit arrives on ``txi_*``.

SLVT share
----------

``scripts/vt_share.py`` counts the cells of a netlist or of a DEF's
components by the suffix of their ASAP7 names (``_R``, ``_L`` and ``_SL``).
Taps, fillers and decaps hold no logic and are left out, and so are the
macros that the target names. A cell that is neither a kit cell nor a named
macro stops the count. For the top, the partition is counted once for each
instance in the top, and the verdict is on the share of the whole design. The
fault target counts a copy in which every second logic cell is made SLVT.

.. list-table::
   :header-rows: 1

   * - target
     - logic cells
     - SLVT
     - result
   * - ``check-vt-fec_channel``
     - 72,898
     - 0%
     - pass
   * - ``check-vt-fec_channel-fault``
     - 72,898
     - 50.0%
     - fails, as it must
   * - ``check-vt-keila_fec``
     - 83,141 in the top, 374,733 in all
     - 0%
     - pass

Clock insertion and skew
------------------------

``scripts/clock_report.tcl`` runs in the router, once for each mode's SDC
(``mode_a``, ``mode_b`` and ``scan_shift``) at SS and once at FF. It reads the
database after the clock tree, reads the SDC, takes the derates off and
propagates the clocks over wires estimated from placement. It then takes
the rising arrival at the clock pin of every register, and in the top at
every clock pin of the SRAMs, and groups the pins by the clock that reaches
them. The arrival counts from the clock port, so for
``clk_fec`` and ``clk_half`` it holds the path through the switch and the
divider.

For the top, each partition adds its registers at the arrival on its
``clk_fec`` pin plus the mean, earliest and latest latency that the
partition's own clock stage wrote into ``latency.txt``. A pin that several
clocks reach counts under the most derived one (``clk_fec*`` over
``clk_half`` over ``clk_core``).

One register leaves the count: the clock divider's clock pin
(``u_clock_gen.divider$_DFF_P_/CLK``) is reported as the source of
``clk_half``, not as a ``clk_core`` or ``scan_clk`` leaf. It is clocked from
the bare root of the clock generator on purpose, ahead of every tree,
because its output is the ``clk_half`` root and a leaf's insertion there
would make every channel clock that much later in mode B. The check fails
if the pin matches no register or more than one.

.. list-table::
   :header-rows: 1

   * - figure
     - limit (ps)
     - applies to
   * - insertion, mode A
     - 600
     - ``clk_core`` and ``clk_fec*`` registers, partitions included
   * - insertion, mode B
     - 600 for ``clk_core``, 700 for ``clk_half`` and ``clk_fec*``
     - as in mode A
   * - skew within a domain
     - 80
     - the level's own registers of each clock, in every mode
   * - skew across the hierarchy
     - 100
     - ``clk_core``, ``clk_half``, ``clk_fec*`` and ``scan_clk`` together,
       partitions included, in every mode

The hierarchy's group holds ``clk_half``. Its twelve registers, the half
legs of the channel switches, launch ``half_enable``, which reaches each
switch's ``phase`` register and each receive lane's ``lane_phase`` through
``phase_next``, and those registers run on ``clk_core``. On the routed top of
release 1.2, where these registers sit right behind the divider at 162.0 ps,
the check fails in mode B at SS with 403.8 ps across the group (run
faults-5).

In scan shift every register of the top is on ``scan_clk``, so the whole top
is one domain there. A partition's own skew is judged by the partition's
check, and only its insertion counts in the top's table. A clock whose
latest arrival is 0 has no tree and is a miss. Each mode writes its table to
``build/checks/LEVEL/clock/MODE.txt``. The fault target puts an HB1xp67 in
place of the leaf buffer of one register in the session and reports all
three modes.

.. list-table::
   :header-rows: 1

   * - target
     - mode
     - sinks
     - mean (ps)
     - earliest (ps)
     - latest (ps)
     - skew (ps)
     - result
   * - ``check-clock-fec_channel``
     - each mode
     - 8965
     - 281.7
     - 279.2
     - 285.5
     - 6.3
     - pass
   * - ``check-clock-fec_channel-fault``
     - each mode
     - 8965
     - 281.8
     - 278.5
     - 371.3
     - 92.8
     - skew miss, as it must

On the clock trees of run top-route-8 ``check-clock-keila_fec`` passes in
every mode at SS and FF. At SS in mode A the ``clk_core`` registers arrive
at 504.0 to 542.4 ps, the top's ``clk_fec`` registers at 475.4 to 538.5 ps
and the partitions' registers at 483.2 to 545.8 ps, 70.4 ps apart in all.
In mode B the latest register is 559.4 ps and the group spans 71.7 ps, and
in scan shift 70.4 ps. On run top-route-4 the same check missed in every
mode (clk_core 711.6 ps mean, 758.4 ps across the hierarchy).

The arrivals include the delay of the driving cell that each SDC sets on
every input, the clock ports too. In the partition that is about 12 ps, and
its arrivals lie about 9 ps above the figures in ``latency.txt``.

Standby power
-------------

The requirement limits the standard-cell power in standby to 15% of the
power at mode A full load. Standby means that the block is out of reset with
every clock running and nothing to do: no codewords on ``pcs_*`` and no
flits on ``txi_*``. The ports are enabled by the reset value of
``PORT_ENABLE``. A link comes up only on a reply that arrives in a codeword,
so in standby every port stays in its restart and sends a null codeword with
a restart request every ``GROUP_WAIT`` cycles, as :doc:`interface` describes
under Restart.

``scripts/standby_power.py`` simulates both states on the final netlist and
then computes each state's power in a session of its own at the typical
corner (TT, 0.7 V, 25 C), with the level's extracted parasitics and no SDC.
Every net, clocks included, takes its activity from the simulation, because
a clock from the SDC would count every edge of a channel clock that its root
gate has stopped. The first version read the mode A SDC and so measured
72.0% in standby even with the sleep gates, whose stopped clock it could not
see.

.. list-table::
   :header-rows: 1

   * - state
     - bench
     - activity window
   * - full load
     - ``tb/keila_fec_tb.sv`` with ``+test=workload``
     - the whole run, as in the sign-off power check
   * - standby
     - ``tests/power/standby_tb.sv``
     - 2 us to 6 us, after the resets are released at 0.3 us

Both benches run the top. For the partition, the partition's final netlist
stands in the place of its RTL in all four channels, the rest of the top is
RTL, and the activity of ``u_chan0`` is kept. For the top, both final
netlists are simulated and the activity of the whole ``dut`` is kept. The
simulator starts every register and every cell state at 0, because from
unknown values the partition's netlist corrects no codeword in the workload
run. The standby bench fails if a flit or a verdict reaches the core.

The simulator writes the activity of nets, not of cell pins, so the script
converts it and gives every pin of each simulated net that net's transition
density and duty. Fewer than 95% of the cell pins annotated stops the check
with exit 2, as does a simulation that fails or a power run that prints no
result. Only kit cells are summed. The SRAMs are read so that the top links,
but their power is left out.

For the top, the figure is the top's own cells plus the four partitions,
each with the activity of its own instance. The limit is on the standard-cell
power of the design, and the partitions' cells are standard cells whose clock
trees keep running in standby, so the top's own cells alone would leave out
most of the standby power. Until ``build/keila_fec/final/final.v`` and its
SPEF exist, ``check-standby-power-keila_fec`` fails with exit 2 and says which
file is missing. ``check-standby-power`` runs the partition's target and then
the top's.

A simulation is not repeated while its activity file is newer than the
netlists and the bench. The fault target annotates the workload's activity
in place of the standby activity, so the ratio becomes 100%.

.. list-table::
   :header-rows: 1

   * - target
     - state
     - pins annotated
     - internal (mW)
     - switching (mW)
     - leakage (mW)
     - total (mW)
     - result
   * - ``check-standby-power-fec_channel``
     - full load
     - 96.5% of 284,127
     - 16.250
     - 7.986
     - 0.009
     - 24.245
     -
   * - ``check-standby-power-fec_channel``
     - standby
     - 96.5%
     - 13.848
     - 3.604
     - 0.012
     - 17.464
     - fails, 72.0% of full load
   * - ``check-standby-power-fec_channel``, with the channel sleep gates and the clocks' activity taken from the simulation (commit 4997afb)
     - full load
     - 100.0%
     - 14.863
     - 7.719
     - 0.009
     - 22.591
     -
   * - ``check-standby-power-fec_channel``, the same
     - standby
     - 100.0%
     - 0.000
     - 0.000
     - 0.013
     - 0.013
     - passes, 0.1% of full load
   * - ``check-standby-power-fault``
     - standby taken from full load
     - 96.5%
     - 16.250
     - 7.986
     - 0.009
     - 24.245
     - fails with exit 1, 100.0%, as it must
   * - ``check-standby-power-keila_fec``, run standby-4 (top-route-4)
     - standby
     - 100.0%
     - 11.630
     - 5.897
     - 0.089
     - 17.617
     - passes, 12.4% of 141.909 mW full load (run standby-3 on top-route-3: 12.9% of 142.365 mW)

The full-load figure lies 3.6% above the 23.4 mW of the sign-off power check
in run fec-signoff-2, which uses its own extraction of the same layout. The
workload simulation takes about 16 minutes and the standby one under a
minute. Each power session takes about 15 s.

At the top the power session reads the RVT and LVT views, annotates only
leaf pins (the top's nets into a partition also reach its hierarchical
pins, which the annotation refuses), passes fillers and taps by name, and
stops on any other cell without a Liberty view. The top's workload
simulation takes about 21 minutes with the four partition netlists. The
simulations read the kit's RVT models and LVT twins made from them by name
under ``build/models/stdcell``, since the platform ships RVT models only.

Before the channel sleep gates (run standby-1 says how they were added),
``check-standby-power-fec_channel`` failed on the partition. In
standby the flip-flops take 12.0 mW and the clock tree 5.4 mW, against
12.3 mW and 5.4 mW at full load, while the logic between the flip-flops
falls from 6.5 mW to almost nothing. The partition's ``clk_fec`` runs
whenever the channel is out of reset, and no register of the partition sits
behind a clock gate, so the flip-flops' clock power does not fall in
standby. To meet 15%, ``clk_fec`` must stop while a channel has no codeword,
or the partition's register groups must be gated by their enables.

Shared IR drop
--------------

The static IR drop limit of 3% a rail is shared as 2% for the top and 1%
inside the partition, because the drops add. The sign-off command measures
each level's drop in its own whole run. ``scripts/ir_share.py`` reads both
runs and judges each level against its share and the sum of the two levels
against 3%, rail by rail.

For each rail the script takes the drop that ``report.json`` gives for the
``ir`` check and recomputes it from ``ir/RAIL.voltage.csv``, the voltage of
every cell pin, against the supply that the run's ``ir/RAIL.tcl`` states.
When the two differ by more than 0.01% the larger one counts. For the top it
also reads the power that the run put on every SRAM instance. It requires
16 instances of ``fakeregfile_128x64`` with at least 3 mW each and 4 of
``fakeram_256x128`` with at least 7 mW each. A missing run, an ``ir`` check that did not run (one that passed, failed or is open has run) or an
unreadable item stops the check with exit 2. A level above its share or a
rail above 3% in sum gives exit 1, even when the other level's run is
missing.

The fault target copies the partition's run and sets one cell pin in the
middle of ``VDD.voltage.csv`` 2% below the supply.

.. list-table::
   :header-rows: 1

   * - target
     - rail
     - partition (1%)
     - top (2%)
     - result
   * - ``check-ir-share``
     - VDD
     - 0.327% (2.29 mV), run fec-signoff-4
     - 2.720% (19.04 mV), run top-signoff-4
     - fails with exit 1: the top is above its share and the sum is
       3.046%
   * - ``check-ir-share``
     - VSS
     - 0.308% (2.16 mV), run fec-signoff-4
     - 2.643% (18.50 mV), run top-signoff-4
     - fails with exit 1: the top is above its share; the sum is 2.951%
   * - ``check-ir-share-fault``
     - VDD
     - 2.000% (14.00 mV) at one pin
     - 2.720%, run top-signoff-4
     - fails with exit 1, as it must

The top's worst drop lies at the fragment SRAM
``g_channel[2].g_fragment[0]``, 19 um above the south edge of the die
(review P16). Its cause has not been analysed yet.

Flat timing
-----------

The sign-off run times the top with the partition's Liberty view, which
leaves out the paths inside the partition. ``scripts/flat_timing.py`` times
the whole design flat instead. It runs ``scripts/flat_timing.tcl`` in the
router, once for each mode (``mode_a``, ``mode_b`` and ``scan_shift``) at SS
and once at FF, with one corner loaded in each session. The session reads
the RVT, LVT and SLVT cells of its corner from ``$FLOW_HOME/platforms/asap7/lib/NLDM``,
the SRAMs' typical views, which the SDC derates by 10%, the top's final
netlist and the partition's final netlist as a module of its own. It then
reads the top's SPEF and the partition's SPEF once for each of ``u_chan0``
to ``u_chan3`` with ``read_spef -path``, and the mode's SDC from
``constraints/keila_fec``. The clocks are propagated.

A session prints the worst setup and hold slack with the three worst paths
of each clock group, and lists the endpoints that ``check_setup`` finds
unconstrained and the inputs that it finds without an input delay. An
input that has a fanout but lost its input delay is no unconstrained
endpoint, so the second list is what catches it. Every warning printed
while the SDC is read counts as a constraint that matched nothing.
Endpoints and inputs left unconstrained on purpose are listed in
``constraints/keila_fec/unconstrained_endpoints.txt``, each with its mode
and reason: the 18 unread inputs of the register port in modes A and B
(``cfg_addr[1:0]`` and ``cfg_wdata[31:16]``, bit by bit, since the address
bits above and the data bits below are decoded and written), the
asynchronous resets and the clock ports that a mode does not use, the
``clk_half`` legs' registers and the inputs of their gates and
synchronizers where ``clk_half`` is held still (mode A and scan shift), and
the clock generator's reset synchronizer, whose only bound is the maximum
delay from the reset ports.

The session also lists the required time of every synchronizer's first
stage (``*.first$*/D``) in the top. In modes A and B each must be a maximum
delay of at most 941 ps, one core period, so that the bits of a Gray count
and the flag that masks them arrive within one cycle of each other. This
matters for the register block's drop counts: a writer reset clears a
channel's count one ``clk_pcs`` edge after its writer-ready flag falls, and
the count passes one more ``clk_core`` register than the flag, which hides
the clear only while the flag reaches its first stage no later than the
count. ``STATUS`` bit 9's synchronizer (``u_cfg_regs.u_pcs_ready``) alone
has 2823 ps, because it is a single bit with no neighbour.

The check fails with exit 1 on a negative slack, an unlisted unconstrained
endpoint or input, a listed pattern that no longer names one, a first stage
bounded above 941 ps, or an unmatched constraint in any session.
``check-flat-timing-bound-fault`` runs modes A and B at SS with the
constraints of release 1.2 in ``eco/base``, whose writer-ready flags have
2823 ps, and ``check-flat-timing-input-fault`` with the input delay taken
off ``cfg_addr[2]``. Both must fail with exit 1 (run faults-5). Without the
list, run top-route-6 failed on all 39, 19 and 16 endpoints.
It fails with exit 2 while the top's final netlist or SPEF is missing, and
when a session crashes, runs past 30 minutes or prints no result.

On the routed top of run top-route-4, ``check-flat-timing`` fails with
exit 1 on 10 misses over its 6 sessions: setup -38.1 ps in mode A (the
beat FIFO's write pointer on ``clk_fec2`` into a ``clk_core`` register
clocked 203 ps earlier) and -65.1 ps in mode B (a channel switch's core
request synchronizer into a receive lane's ``lane_phase``), hold -35.9 ps
at SS and -17.6 ps at FF in scan shift (output ``rxf_data[449]``, whose
budget the flat run counts from the mean of all ``scan_clk`` registers,
the partitions' included), and 39, 19 and 16 unconstrained endpoints. On
run top-route-3 the same sessions read -36.4 ps, -35.7 ps, -55.0 ps and
-29.1 ps. On the new clock trees of run top-route-8 the check passes: the
worst setup is 0.0 ps in modes A and B at SS (the transmit arrival
registers into the replay SRAMs), and the worst hold +7.4 ps at FF. Each
session takes about a minute. ``check-flat-timing-trial`` runs the
same sessions on the placed netlist ``build/keila_fec/place/place.v`` with
ideal clocks and without top parasitics, to try the script. It labels its
result a trial and is no verdict. ``check-flat-timing-fec_channel`` times the
routed partition on its own, and the fault target adds a false path to a pin
that does not exist to a copy of the partition's mode A SDC.

.. list-table::
   :header-rows: 1

   * - target
     - mode
     - setup SS (ps)
     - setup FF (ps)
     - hold SS (ps)
     - hold FF (ps)
     - unconstrained
     - result
   * - ``check-flat-timing-fec_channel``
     - ``mode_a``
     - +27.5
     - +270.1
     - +37.2
     - +11.8
     - 0
     - pass, about 10 s a session
   * - ``check-flat-timing-fec_channel``
     - ``mode_b``
     - +539.5
     - +713.1
     - +37.2
     - +11.8
     - 0
     - pass
   * - ``check-flat-timing-fec_channel``
     - ``scan_shift``
     - +4597.5
     - +4771.1
     - +37.2
     - +11.8
     - 0
     - pass
   * - ``check-flat-timing-fault``
     - ``mode_a``
     - +27.5
     - not run
     - +37.2
     - not run
     - 0
     - fails with exit 1 on two SDC warnings (pin not found, empty false path)
   * - ``check-flat-timing-trial``
     - ``mode_a``
     - -49.8
     - +283.7
     - -7.1
     - -10.4
     - 21
     - trial, about 35 s a session
   * - ``check-flat-timing-trial``
     - ``mode_b``
     - -77.8
     - +255.7
     - -7.1
     - -10.4
     - 1
     - trial
   * - ``check-flat-timing-trial``
     - ``scan_shift``
     - +4571.0
     - +4764.9
     - -7.1
     - -10.4
     - 16
     - trial

In the trial the worst setup path runs from ``u_tx_path.input_valid`` to
``u_tx_path.txo_link[13]``, the transmit path that the placed top already
misses. The hold misses (``pcs_data`` into the writers' input registers, and
the writers into the fragment SRAMs at FF) come from ideal clocks and may
change with the top's tree. The unconstrained endpoints are real findings of
the constraints, not of the trial. In ``mode_a`` they are five pins in each
channel's clock switch (the D pins of ``half_enable``,
``u_half_request.first``, ``u_half_request.q`` and ``u_half_seen.first``,
and the enable of ``u_half_gate``), whose ``clk_half`` the SDC holds at 0,
and the D pin of ``u_clock_gen.u_reset_sync.first``. That last pin is the
only one in ``mode_b``. In ``scan_shift`` the four switch registers of each
channel are unconstrained again.

Hand-off views
--------------

``make handoff`` (in ``flow/handoff.mk``) copies the top's GDS only after
``check-gds-keila_fec`` has passed. ``scripts/check_gds_merge.py`` reads
the top's GDS and the routed partition's GDS with KLayout's Python module
and fails unless the top cell places ``fec_channel`` exactly four times
and the merged cell holds the same shapes on every layer, the same
instances of every master and the same box as the partition's own GDS.
KLayout renames a master that both files bring (``XNOR2x1_ASAP7_75t_R$1``),
so masters are compared by their name without that suffix and by their
own shapes. ``check-gds-keila_fec-fault`` empties the partition cell in a
copy of the top's GDS.

``check-views-keila_fec`` times the top's views against the routed top in
each mode at SS and at FF, with one corner loaded in each session.
``scripts/view_check.tcl`` first reads the final database, its SPEF and the
mode's SDC without driving cells and derates, as the views were written.
It writes the port constraints of that SDC with each reference register
replaced by its clock arrival, so that a delay counts from the edge at the
clock pin, and drops the constraints on inner pins and generated clocks.
It then times the database again with those port delays. A second session
reads the view, a wrapper netlist with the top's ports and the same port
constraints, with propagated clocks. ``scripts/view_check.py`` compares
each port group's worst setup and hold slack and each clock pin's earliest
and latest register latency, the latter over its own registers and those
of the clocks generated from it. It fails with exit 1 when a figure differs
by more than 2 ps, or is timed on one side only, and with exit 2 when a
result can't be read. ``check-views-keila_fec-fault`` times the slow view
of mode A as if it were the fast one, which is what a session with both
corners loaded would write.

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``check-gds-keila_fec`` (run handoff-6)
     - pass: four places, 656,907 shapes on 11 layers and 1,090,265
       instances, as in the partition's GDS
   * - ``check-gds-keila_fec-fault``
     - fails as it must: no shapes, and the box differs
   * - ``check-views-keila_fec`` (run handoff-6)
     - fails: 196 of 200 figures agree, within 1.7 ps; the reset ports'
       setup reads 751.7 ps in the view against 238.3 ps at SS and 890.2
       against 575.3 ps at FF, in modes A and B
   * - ``check-views-keila_fec-fault`` (run handoff-6)
     - fails as it must: 31 of 34 figures differ

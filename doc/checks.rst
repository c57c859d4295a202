Checks outside sign-off
=======================

The sign-off run judges timing, electrical limits, crossings and the layout,
but it doesn't trace scan chains, look for unknown values after reset, count
threshold flavours or measure the clock trees against the limits of
:doc:`specification`. The short checks on this page cover those. Each one is a
make target in ``scripts/checks.mk``, prints its progress as it runs, and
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

The target ``checks`` runs them all. Each target builds its inputs through the
flow if they are out of date. To judge another file, set the input variable
on the command line, for example
``make check-scan-fec_channel SCAN_FEC_NETLIST=build/fec_channel/final/final.v``.
The other variables are ``SCAN_TOP_NETLIST``, ``VT_FEC_DESIGN``,
``VT_TOP_DESIGN``, ``CLOCK_FEC_DB``, ``CLOCK_TOP_DB`` and
``PARTITION_LATENCY``. Results go to folders under ``build/checks``.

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
   * - ``check-scan-keila_fec``
     - partitions as above, top 4956, 4956, 4956, 4953 with 6 lock-up
       latches
     - pass, 47,439 bits compared, 46 s
   * - ``check-scan-keila_fec-fault``
     - the same, ``g_channel[2].u_free_fifo.storage[126][2]`` held out of
       shift
     - chain 16 fails, 94 bits wrong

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
(``mode_a``, ``mode_b`` and ``scan_shift``) at the slow corner. It reads the
database after the clock tree, reads the SDC, takes the derates off and
propagates the clocks over wires estimated from placement. It then takes
the rising arrival at the clock pin of every register, and in the top at
every clock pin of the SRAMs, and groups the pins by the clock that reaches
them. The arrival counts from the clock port, so for
``clk_fec`` and ``clk_half`` it holds the path through the switch and the
divider.

For the top, each partition adds its registers at the arrival on its
``clk_fec`` pin plus the mean, earliest and latest latency that the
partition's own clock stage wrote into ``latency.txt``.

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

The top has no clock tree from the flow yet, so ``check-clock-keila_fec``
stops with an error of make until ``build/keila_fec/clock/clock.odb`` exists.
On a tree built from the placed
top by ``flow/keila_fec/clock.tcl`` as it stands, every mode misses by far.
In mode A the ``clk_core`` registers arrive at 2055 to 2604 ps, because the
tree builder chained about 80 buffers ahead of some branches, and the
partitions' registers at 3191 to 3325 ps. ``clk_pcs`` (442 to 484 ps) and
``clk_cfg`` (122 to 130 ps) pass.

The arrivals include the delay of the driving cell that each SDC sets on
every input, the clock ports too. In the partition that is about 12 ps, and
its arrivals lie about 9 ps above the figures in ``latency.txt``.

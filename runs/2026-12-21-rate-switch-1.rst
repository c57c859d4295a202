Rate switch under traffic, pulse width and the switch with routed delays
========================================================================

``make rate-switch``, ``rate-switch-netlist``, ``rate-switch-fault``,
``check-pulse-width`` and ``check-pulse-width-fault`` at commit 612fbfc,
``rate-switch-sdf`` at commit 39de8af and ``rate-switch-sdf-fault`` at
commit addcb64. The
RTL is the frozen RTL, and the netlists, database and parasitics are those
of run top-route-4 with the partition of run fec-signoff-4 (commit 70547ce).

Every bench run switches the channels three times from mode A to mode B and
back under full traffic, with ``clk_pcs`` lowered before ``rate_b`` is set
and raised after ``STATUS`` reads zero. On the RTL and on the routed
netlists without delays, every channel clock kept whole phases of 470.5 ps,
and each channel with traffic had 96 codewords with data sent, 96 acked,
none nakked and 960 flits delivered, alone and with all four loaded. In
the one-channel runs the three channels without traffic fell asleep after
the link-up, so their switches ran behind closed root gates and were not
measured at the pins. A 100 ps pulse forced on channel 0's pin fails the
run, as it must:

.. code-block:: text

   rate: rate_switch_all: exit 0 after 18 s, BENCH PASS, log build/rate_switch/netlist/rate_switch_all.log
   rate_switch_all           0       1       470.5      470.5     0     96     96      0    960  pass
   rate: PASS: 5 cases; table in build/rate_switch/netlist/summary.txt
     [   16.926 us] ERROR clk_fec of channel 0: high phase of 100.0 ps
   rate_switch_c0_glitch     0       1       100.0      100.0     2     96     94      2    942  FAIL

The router's pulse width check on the routed top finds that the steady
``clk_core`` path distorts the duty cycle. Falling edges reach the
partition pins later than rising ones, so the low phase of ``clk_fec`` in
mode A falls below half a ``clk_core`` period at both corners. No cell's own
limit fails.

.. code-block:: text

   pulse: RESULT mode_a SS checked 26 misses 21 cell_misses 0
   pulse: RESULT mode_a FF checked 26 misses 26 cell_misses 0
   pulse: RESULT mode_b SS checked 34 misses 8 cell_misses 0
   pulse: RESULT mode_b FF checked 34 misses 10 cell_misses 0
   pulse: RESULT scan_shift SS checked 26 misses 0 cell_misses 0
   pulse: RESULT scan_shift FF checked 26 misses 0 cell_misses 0
   u_chan2/clk_fec                                          low       470.5      387.2      392.1       MISS

The first SDF run gave no figure: every channel clock stayed unknown. With
delays, nets without an event since time 0 read unknown, clock nets
included, and registers whose data changed before their first clock edge
turned unknown (``half_enable`` of channel 2 at 21 fs, with its clock pin
still unknown). The switch clears its state only through the loop between
its legs, so the unknown never cleared. The bench now holds every register
at zero while the clocks start and frees the divider first. The partition
pins then showed a rising edge 128.6 ps behind the net that drives them
and a falling edge 0.3 ps behind it, most likely the simulator's macro shell
honouring the partition's negative setup limits, so the partitions are no
longer timed at their pins. With
both changes the switch runs with the routed delays, and no switch makes a
phase shorter than steady running. The low phase is short there too, for
the reason above:

.. code-block:: text

   SDF channel 2 rises 3771 steady_high_ps 504.8 steady_low_ps 436.2 switch_high_ps 504.8 switch_low_ps 436.2
   MISS: channel 2 has a phase below 470.5 ps
   sdf: SS exit 1
   SDF channel 2 rises 3719 steady_high_ps 482.7 steady_low_ps 458.3 switch_high_ps 482.7 switch_low_ps 458.3
   sdf: FF exit 1

The fault run forces a 100 ps pulse on channel 0's pin in each switch back
to mode A and fails on the glitch check, as it must. Its first version
waited 100 cycles into the switch, which came after the end of the shorter
switches, so the pulse also fell into steady running and the check could
not tell the two apart. It now waits 10 cycles:

.. code-block:: text

   SDF channel 0 rises 3704 steady_high_ps 499.4 steady_low_ps 441.6 switch_high_ps 100.0 switch_low_ps 100.0
   FAIL: GLITCH on channel 0, a switch made a phase shorter than the steady 441.6 ps

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - before
     - after
   * - shortest phase at the partition pins through the switches, RTL and netlists
     - 470.5 ps
     - no run
     - 470.5 ps (ideal clocks)
   * - codewords lost or nakked across 3 switches each way, each channel alone and all four
     - 0
     - no run
     - 0 of 96 per channel
   * - low phase at the partition pins, mode A, pulse width report, SS / FF
     - 470.5 ps
     - no run
     - 387.2 / 438.6 ps (open)
   * - switch with routed delays, shortest low phase, SS / FF
     - 470.5 ps
     - no figure, clocks unknown
     - 436.2 / 458.3 ps (open), no phase shorter in a switch than in steady running

The misses stand in ``signoff/pending`` under ``pulse_width`` and
``rate_switch_sdf``. They come from the clock path, not from the switch,
and need a clock path whose rising and falling delays match. Not run: the
rate switch under traffic with the routed delays of the partitions as well,
which would need the partition's own SDF in its four instances, and the
sign-off command's own checks, which this run did not touch.

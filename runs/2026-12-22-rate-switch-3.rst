Channel clock phases stage by stage with the routed delays (run rate-switch-3)
==============================================================================

``make clock-stages-partition-sdf``, ``rate-switch-sdf`` and
``rate-switch-sdf-fault`` at commit 42c9be1, and
``rate-switch-sdf-band-fault`` at commit 1212c2d, on the release 1.1 layout
(``build/keila_fec/final`` and ``build/fec_channel/final``, the layout of run
top-route-8), with ``SDF_OUT=build/rate_switch/sdf-stages``. The partition
pins read the same phases as in run rate-switch-2, 450.0 to 459.4 ps low at
SS and 462.1 to 464.6 ps at FF, so the layout is the one measured there.

Run rate-switch-2 measured the channel clocks at the four partition pins
alone, and compared every phase with 470.5 ps, which any real clock path
misses. The bench now measures at 15,249 probe points that
``clock_probes.py`` traces through the routed netlist: every stage of each
channel's mode A path and half leg, and the clock pin of every register and
clock gate on the channel clocks and on ``clk_core``. It judges the switch
at each channel clock pin against that pin's own steady mode A phases, and
the steady mode A phases against the band of 461.1 to 479.9 ps. The
partition's own tree is simulated with its own SDF.

.. code-block:: text

   SDF GLITCH PASS: 0 of 1093 channel clock pins with a phase in or after a switch shorter than their shortest steady mode A phase
   SDF BAND MISS: 1088 channel clock pins with a steady mode A phase outside 461.1 to 479.9 ps, high 469.8 to 525.7 ps, low 415.3 to 471.2 ps
   sdf: SS exit 1
   SDF GLITCH PASS: 0 of 1093 channel clock pins with a phase in or after a switch shorter than their shortest steady mode A phase
   SDF BAND MISS: 1011 channel clock pins with a steady mode A phase outside 461.1 to 479.9 ps, high 469.6 to 484.4 ps, low 456.6 to 471.4 ps
   sdf: FF exit 1
   SDF partition registers 8965 high_ps min 475.1 mean 475.99 max 477.7 low_ps min 463.3 mean 465.01 max 465.9
   SDF partition registers 8965 high_ps min 476.9 mean 477.63 max 478.4 low_ps min 462.6 mean 463.37 max 464.1

No switch makes a phase shorter than steady running. The band is missed at
SS by every pin it applies to but the divider's, and at FF by 1,011 of the
top's 1,076 leaves on the channel clocks, while the gates and the partition
pins keep to it there. The low phase is 470.5 ps plus the skew of the rising
edge against the falling edge, and the stage tables give that skew piece by
piece. At SS the matched delay takes 8.2 to 8.3 ps, the distribution behind the
root gate 4.0 to 7.5 ps and the partition's own tree 4.6 to 7.2 ps, while
the root gate gives back 1.8 to 7.0 ps. The top's leaves on the channel
clocks are the worst, with lows down to 415.3 ps at SS.

.. code-block:: text

   channel order  stage                                                      cell                    rise_in  fall_in rise_out fall_out wire_skew cell_skew high_min  low_min
         0     2  u_clock_gen.g_channel[0].u_leg_delay.g_stage[0].u_buf/A    HB4xp67_ASAP7_75t_SL       53.5     52.8    123.4    130.9       0.0      -8.2    478.0    463.0
         0     7  u_clock_gen.g_channel[0].u_root_gate.u_icg/CLK             ICGx1_ASAP7_75t_SL        193.2    208.0    214.0    227.0       0.0       1.8    483.5    457.5
         0    13  u_chan0/clk_fec                                            fec_channel               332.6    353.1    332.6    353.1       0.0         -    491.0    450.0

Both fault runs fail as they must. The first version of the band fault
forced the pin high at a falling edge, which made a 0 ps low phase and a
20 ps high phase instead of a longer one, so it now holds the pin high from
a rising edge for the longest high phase so far plus 20 ps:

.. code-block:: text

   FAIL: GLITCH u_chan0/clk_fec, a phase of 100.0 ps in a switch against 450.0 ps in steady mode A
   MISS: BAND u_chan0/clk_fec steady mode A high 478.9 to 498.9 ps, low 442.1 to 462.1 ps

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - before (rate-switch-2)
     - after
   * - probe points
     - none set
     - 4 partition pins
     - 15,249, of which 1,093 channel clock pins are judged
   * - shortest phase in the switches, against steady mode A at the same pin
     - not shorter
     - not shorter (4 pins)
     - not shorter (1,093 pins, SS and FF)
   * - steady mode A low phase at the partition pins, SS / FF
     - 461.1 ps
     - 450.0 / 462.1 ps
     - 450.0 / 462.1 ps
   * - steady mode A low phase at the top's registers on the channel clocks, SS / FF
     - 461.1 ps
     - no figure
     - 415.3 / 456.6 ps
   * - steady mode A low phase at the partitions' registers, pin and tree added, SS / FF
     - 461.1 ps
     - no figure
     - 442.8 / 454.2 ps

Each corner of the top ran on one thread, both side by side. The whole
``make rate-switch-sdf`` took 5 min 13 s (the SDF 3 to 5 s a corner, the
probe trace 13 s, the simulations about 4.5 min), each fault run 4 to 5 min,
and ``make clock-stages-partition-sdf`` 47 s.

Not covered: 1,200 of the 2,088 registers on the channel clocks and 6,845
of the 11,063 on ``clk_core`` sit behind clock gates that open seldom or
never without traffic, so only their gates' pins are measured. The switch runs
without traffic and with the root gates open, the partitions are shells in
the top run, and the SDF gives one delay a transition with an ideal port
edge. The sign-off command and the pulse width check were not run.

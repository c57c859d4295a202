Channel clock duty cycle of release 1.1, stage by stage (run clock-stages-1)
============================================================================

``scripts/clock_stages.tcl`` (``make clock-stages-keila_fec``) read the routed
top of release 1.1 (``build/keila_fec/final``, the layout of runs top-route-8
and release-3, rebuilt from a clean checkout of e1b27ad on this machine, run
build-2) with its SPEF, one corner a session, and gave the rise and fall
arrivals at every pin of channel 0's mode A path in mode A without derates.
The high and low phases come from the latest arrivals of both edges. The
same stages with the routed-delay simulation are in run rate-switch-3.

.. code-block:: text

   stage / pin (SS)                                              cell          rise    fall   high    low
   clk_core (port)                                               -              0.0   470.5  470.5  470.5
   clkbuf_0_clk_core/Y (port buffer)                             BUFx12f_SL    23.3   495.1  471.7  469.3
   u_core_mux.u_mux/Y (root mux)                                 AO22x2_SL     62.6   537.2  474.6  466.4
   u_leg_delay.g_stage[0].u_buf/Y (matched delay)                HB4xp67_SL   132.8   615.7  483.0  458.0
   leg_drive_047285/Y (its buffer)                               BUFx12f_SL   152.7   638.6  486.0  455.0
   u_core_gate.u_icg/GCLK (leg gate)                             ICGx1_SL     165.2   651.6  486.4  454.6
   u_join.u_or/Y (join)                                          OR2x2_SL     186.5   675.4  488.9  452.1
   clkbuf_0__017971_/Y (buffer ahead of the root gate)           BUFx12f_SL   202.4   692.8  490.4  450.6
   u_root_gate.u_icg/GCLK (root gate)                            ICGx1_SL     223.4   712.1  488.7  452.3
   clkbuf_0__017964_/Y .. clkbuf_leaf_0__017964_/Y (5 buffers)   BUF*_SL      341.8   838.2  496.4  444.6
   u_chan0/clk_fec (partition pin)                               fec_channel  342.1   838.6  496.4  444.6

   stage / pin (FF)
   clkbuf_0_clk_core/Y (port buffer)                             BUFx12f_SL    13.3   483.9  470.6  470.4
   u_core_mux.u_mux/Y (root mux)                                 AO22x2_SL     38.1   510.5  472.4  468.6
   u_leg_delay.g_stage[0].u_buf/Y (matched delay)                HB4xp67_SL    79.0   554.9  475.9  465.1
   leg_drive_047285/Y (its buffer)                               BUFx12f_SL    90.9   568.2  477.3  463.7
   u_join.u_or/Y (join)                                          OR2x2_SL     111.1   589.2  478.1  462.9
   u_root_gate.u_icg/GCLK (root gate)                            ICGx1_SL     133.6   611.5  478.0  463.0
   u_chan0/clk_fec (partition pin)                               fec_channel  213.0   694.8  481.8  459.2

The low phase at the partition pins is 444.6 to 453.9 ps at SS and 459.2 to
461.7 ps at FF. The routed-delay simulation reads every pin's high phase 4.6
to 6.1 ps shorter at SS (2.5 to 3.3 ps at FF) than the timer does, a common
offset, so it gives 450.0 to 459.4 ps there (run rate-switch-3). The
partition's own tree takes another 4.6 to 7.2 ps of the low phase at SS.

The earlier records put most of the distortion in the matched delay. On the
release layout the matched delay is still the largest single stage, 8.4 to
8.6 ps at SS (3.5 ps at FF), and its strong buffer adds 3.0 ps, but the two
together are under half of the 25.9 ps at channel 0's pin. The rest is
spread: about 2 ps in each SLVT clock buffer, 2.9 ps in the root mux and
2.5 ps in the join, against which the root gate gives back 1.7 to 6.8 ps.
Every buffer of the ASAP7 SLVT set delays a falling edge 1 to 3 ps more
than a rising one at SS, so the distortion grows with the number of buffers
in series. That is why the top's own registers on the channel clocks are far
worse than the partition pins: the tree builder delayed them to the
partitions' registers with chains of up to 14 ``BUFx4`` buffers.

.. code-block:: text

   clock        registers  high_min  high_max   low_min   low_max    (SS)
   clk_core         11066     474.6     503.0     438.0     466.4
   clk_fec0           526     496.4     530.7     410.3     444.6
   clk_fec1           526     487.1     524.8     416.2     453.9
   clk_fec2           526     491.4     528.6     412.4     449.6
   clk_fec3           526     495.1     530.9     410.1     445.9

The worst is ``u_clock_gen.g_channel[0].u_sleep.asleep`` at 530.7 ps high
(410.3 ps low), behind the join, the buffer ahead of the root gate and 22
further buffers. The ``clk_core`` leaves read 438.0 ps low at worst at SS.
The cause is therefore the clock buffers' own asymmetry along long paths,
which only inverted stages cancel, with the matched delay its largest single
piece.

Nothing was changed by this run. The figures were read with the run's own
script, which was then committed (9b1066e).

Clock ECO attempt 4: the scan shift skew that attempt 3 opened (runs eco-11 to eco-21)
======================================================================================

Attempt 3 (run eco-10, release 1.2 at 0f5472b) met the 1% band at every
channel clock pin but spread the ``scan_clk`` domain in scan shift over
89.2 ps at SS and 83.0 ps at FF, against 80 ps (run checks-4). This attempt
finds where the spread came from and closes it, without giving up the band.

Cause
-----

The project's clock check (``scripts/clock_report.tcl``, mode A and scan
shift at SS) was run on release 1.1's layout and on eco-10's, and every
register clock pin's rising arrival was listed by clock. In scan shift every
channel sink is its mode A arrival plus 20.7 ps at SS and 12.0 ps at FF, so
the spread is set by the top-level registers of the channel trees:

.. code-block:: text

   scan shift, SS     1.1: clk_fec0 541.8-561.0  clk_fec1 497.1-515.7  clk_core 524.8-563.2
                    eco-10: clk_fec0 528.5-570.5  clk_fec1 481.3-509.9  clk_core 517.4-555.8
   scan shift, FF     1.1: clk_fec1 304.5-324.2  clk_cfg 297.4-308.7  clk_core 335.8-360.1
                    eco-10: clk_fec1 277.6-316.1  clk_fec0 307.4-360.6  clk_core 331.7-356.1

Two causes add up:

- The matched delays rebuilt from HB1xp67_R make every channel's clock
  earlier, by 12 to 18 ps at SS and 13 to 16 ps at FF, and take channel 1,
  whose registers were already the earliest, further down. ``clk_core``'s
  leaves read 7.4 ps earlier at SS in eco-10 as well; the matched delays
  hang on the clock root, and this was not traced further. A timer session
  swapping each matched delay in turn for HB1xp67 to HB4xp67 in the three
  flavours and for four small buffers (SS and FF, 1.1's layout) found no
  cell that is both as slow as HB4xp67_SL and as balanced as HB1xp67_R:
  HB2xp67_R keeps the delay within 5 ps and adds 6.5 ps to the high phase
  at SS.
- The sizing of attempt 3 held each sink's rising edge only as a second aim
  after the duty cycle, so channel trees spread inside themselves:
  ``clk_fec0`` from 19.2 to 42.0 ps at SS, and further at FF, where its
  choices were never timed.

Runs
----

Each trial ran the search (``eco/tree_export.tcl``, ``eco/choose_swaps.py``
and a sizing) in a scratch folder, then ``eco/eco.tcl`` on 1.1's routed top,
then the clock check (all modes, SS and FF), the band at every channel
register clock pin by the timer without derates, and the timer's worst setup
and hold on the extracted ECO database with the modes' constraints and
without the sign-off command's derates (it read 12.2 ps of hold where the
sign-off run read 5.8 ps on eco-10).

.. list-table:: Runs of attempt 4
   :header-rows: 1

   * - run
     - change
     - scan shift spread, SS / FF
     - other result
   * - eco-11
     - sizing bounds each sink's rising edge move to 3 ps from its place with
       the matched delays rebuilt, and the high phase error to 3 ps
     - 79.8 / 83.2 ps
     - band met (timer 466.7 to 477.4 ps); hold +11.8 ps. Channel 1's
       earliest registers stay 14.6 ps early: the matched delay, not the
       sizing
   * - eco-12
     - channel 1's matched delay HB2xp67_R, the others HB1xp67_R, sizing as
       eco-11
     - 57.3 / 71.4 ps
     - hierarchy at most 73.1 ps; hold +8.7 ps at FF, on the reset of channel
       0's writer synchronizer in scan shift
   * - eco-13
     - sizing of every buffer of the trees and of the matched delays, with
       each register pin held inside the window that all four channels'
       register pins spanned in 1.1, at SS and FF in two sessions side by
       side
     - 72.0 / 64.3 ps
     - 543 cells changed; hold -11.8 ps at SS; 109.0 ps across the hierarchy
       in mode B
   * - eco-14
     - eco-12 with a delay cell on that reset, built by make
     - 57.3 / 71.4 ps
     - check-pulse-width failed: channel 1's core gate and root gate clock
       pins read 481.5 and 485.3 ps high at SS, above the band, since the
       pairs lie below them and cannot take back the matched delay's
       distortion
   * - eco-15
     - HB1xp67_R matched delays, a hold buffer after channel 1's root gate
     - 87.6 / 83.2 ps
     - channel 1's sleep controller registers hang on a branch ahead of the
       root gate and stay early (462.8 ps in mode A at SS)
   * - eco-16
     - the same after the root gates of channels 1, 2 and 3
     - 105.5 / 83.2 ps
     - the three partitions' registers move late: 105.5 ps across the
       hierarchy; hold +4.8 ps
   * - eco-17
     - a hold buffer (HB1xp67_L) after channel 1's join, ahead of the root
       gate and the sleep branch
     - 64.0 / 74.9 ps
     - band met, timer 466.8 to 479.8 ps; hold +11.8 ps; hierarchy at most
       74.9 ps
   * - eco-18
     - the same after the joins of channels 1 and 3
     - 68.1 / 74.5 ps
     - 343 of channel 1's register pins above the band at FF (480.6 ps);
       hold -0.5 ps at FF in mode B
   * - eco-19
     - eco-17's cells, with the inverters sized at SS and FF together (high
       phase and rising edge bounds at both corners)
     - 79.2 / 71.8 ps
     - band low end 462.3 ps at SS, inside the band by the timer but beyond
       the simulation's offset of up to 6.1 ps; hold +5.8 ps
   * - eco-20
     - as eco-19 with the FF bound on the high phase at 5 ps and no FF bound
       on the rising edge
     - 63.4 / 73.4 ps
     - the same band low end, 462.3 ps at SS
   * - eco-21
     - eco-17 built by make from the committed scripts (``make eco-swaps``
       reproduced eco-17's swaps line for line), commit b94ec11
     - 64.0 / 74.9 ps
     - see below

eco-17 is taken: it holds the band at the generator's pins, which the
inverter pairs cannot reach, keeps every channel's clock near 1.1's, and
adds one cell to a clock tree. The two-corner sizing of eco-19 and eco-20
ended in worse local optima than the single-corner one. Sizing with a
window (eco-13) let sinks in the middle of the window move by up to 76 ps
and broke hold.

eco-21
------

The ECO of commit b94ec11 swaps 249 clock buffers for inverters and the four
matched delays for HB1xp67_R, adds the hold buffer ``eco_clock_delay_1``
after channel 1's join, and keeps the three delay cells on two scan inputs
and on the reset of channel 0's writer synchronizer. The router left no
violation (322 nets routed again).

.. code-block:: text

   swaps: channel 0 worst error 45.6 -> 2.4 ps expected, 74 cells swapped
   swaps: channel 1 worst error 39.2 -> 3.2 ps expected, 66 cells swapped
   swaps: channel 2 worst error 43.7 -> 2.7 ps expected, 62 cells swapped
   swaps: channel 3 worst error 46.2 -> 1.9 ps expected, 47 cells swapped
   eco: 257 cells swapped or added
   eco: 322 nets to route again
   eco: 0 violations left after detailed routing

make check-clock-keila_fec (every line of every mode and corner passes):

.. code-block:: text

   mode        corner  across the hierarchy     largest skew within a clock of the level
   mode_a      SS      477.8-541.8  64.0 ps     40.8 ps
   mode_a      FF      272.7-347.6  74.9 ps     51.0 ps
   mode_b      SS      496.6-565.5  68.9 ps     40.8 ps
   mode_b      FF      290.8-365.6  74.8 ps     51.0 ps
   scan_shift  SS      498.5-562.5  64.0 ps     64.0 ps (scan_clk)
   scan_shift  FF      284.7-359.6  74.9 ps     74.9 ps (scan_clk)

make check-pulse-width (mode A steady phases without derates; all modes and
corners pass, no cell, distortion, band or polarity miss):

.. code-block:: text

   pulse: generator, 9 pins, high 474.0 to 478.3 ps, low 462.7 to 467.0 ps, distortion up to 7.8 ps   (SS)
   pulse: partition, 4 pins, high 468.3 to 472.1 ps, low 468.9 to 472.7 ps, distortion up to 2.2 ps   (SS)
   pulse: registers, 2292 pins, high 468.1 to 477.6 ps, low 463.4 to 472.9 ps, distortion up to 7.1 ps (SS)
   pulse: generator, 9 pins, high 472.5 to 474.5 ps, low 466.5 to 468.5 ps, distortion up to 4.0 ps   (FF)
   pulse: registers, 2292 pins, high 466.7 to 479.8 ps, low 461.2 to 474.3 ps, distortion up to 9.3 ps (FF)

The highest register pin at FF lies 0.1 ps inside the band's upper end, as in
eco-10; the simulation reads it 2.5 to 3.3 ps lower.

make rate-switch-sdf (routed-delay simulation, SS and FF):

.. code-block:: text

   SDF GLITCH PASS: 0 of 1093 channel clock pins with a phase in or after a switch shorter than their shortest steady mode A phase
   SDF BAND MET: 0 channel clock pins with a steady mode A phase outside 461.1 to 479.9 ps, high 462.5 to 473.2 ps, low 467.8 to 478.5 ps

make check-flat-timing: PASS; setup 0.0 ps (SS, modes A and B), hold +4.7 ps
(mode B, FF). ``signoff run signoff/keila_fec_eco.toml --only frozen``:
8 of 8 items passed (255 cells listed). The whole sign-off run of this
layout is run release-5.

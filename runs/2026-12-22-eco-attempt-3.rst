Clock ECO attempt 3: inverter pairs chosen over the whole trees (runs eco-2 to eco-10)
======================================================================================

The third attempt lets an inverter pair span branch points. A buffer swapped
for an inverter flips every net below it until each path to a sink meets a
second swapped buffer, so the swaps form cuts of the tree. The search
(``make eco-swaps``) has three steps:

- ``eco/tree_export.tcl`` writes each channel tree from the join down, with
  every buffer's own change of the high phase and every sink's distortion, at
  SS and at FF, on the routed top of release 1.1 with the matched delays of
  attempt 1.
- ``eco/choose_swaps.py`` finds, by dynamic programming over each tree, the
  swaps that keep every sink on its own clock polarity and give the least
  worst distortion at both corners, and the fewest swaps among those. It
  models a flipped buffer as giving back its own distortion and an inverter
  pair as cancelling.
- ``eco/size_swaps.tcl`` then picks each inverter's size and threshold
  voltage on the routed wires, three times over each channel, keeping the
  sinks' rising edges where they were while their high phases stay within
  3 ps of the aim.

``eco/eco.tcl`` applies the swaps to the routed top, legalizes the changed
cells alone, routes their nets again, fills and extracts.

.. list-table:: Runs of attempt 3
   :header-rows: 1

   * - run
     - change
     - result
   * - eco-2
     - first search, registers alone as sinks, 245 cells
     - band met by the timer at SS and FF; hold -60.2 ps at FF on three scan
       inputs behind lock-up latches
   * - eco-3, eco-4
     - delay cells on those three scan inputs
     - hold +8.3 ps at FF, band met by the timer
   * - eco-5
     - the same layout, with the list of changed cells written out
     - a lock-up latch check found ``scan_lockup_1`` to ``_3`` on inverted
       clocks: latches were no sinks of the search, so it had left three on
       flipped nets, which the hold misses of eco-2 had shown. The pulse
       width check now fails any clock pin of a register, latch or clock
       gate that takes its clock inverted, and failed on this layout
       (3 pins)
   * - eco-6, eco-7
     - every register and latch a sink; the delay cells of eco-3 dropped,
       two on other scan inputs instead
     - timer band met, hold +7.0 ps; the routed-delay simulation missed the
       band at SS on 23 pins by up to 0.7 ps
   * - eco-8
     - sizing held to 3 ps in place of 4.5 ps
     - simulation missed on one clock gate's pin, 483.2 ps high at SS: clock
       gates were no sinks
   * - eco-9
     - clock gates' pins made sinks
     - simulation missed on 14 pins by up to 0.4 ps at SS, all low; the
       simulation read every pin 4.6 to 6.1 ps shorter than the timer at SS
       and 2.5 to 3.3 ps at FF
   * - eco-10
     - search aimed 2.6 ps (SS) and 1.45 ps (FF) above half the period, half
       the offset
     - band met by the timer and the simulation at SS and FF

eco-10 swaps 247 clock buffers and the four matched delays and adds two
delay cells. The router left no violation.

.. code-block:: text

   swaps: channel 0 worst error 45.6 -> 2.4 ps expected, 74 cells swapped
   swaps: channel 1 worst error 39.9 -> 2.9 ps expected, 64 cells swapped
   swaps: channel 2 worst error 43.7 -> 2.7 ps expected, 62 cells swapped
   swaps: channel 3 worst error 46.2 -> 1.9 ps expected, 47 cells swapped
   eco: 253 cells swapped or added
   eco: 320 nets to route again
   eco: 0 violations left after detailed routing

.. code-block:: text

   make check-pulse-width (eco-10)
   pulse: generator, 9 pins, high 474.1 to 478.4 ps, low 462.6 to 466.9 ps, distortion up to 7.9 ps      (SS)
   pulse: partition, 4 pins, high 470.4 to 474.1 ps, low 466.9 to 470.6 ps, distortion up to 3.6 ps      (SS)
   pulse: registers, 2292 pins, high 470.0 to 479.8 ps, low 461.2 to 471.0 ps, distortion up to 9.3 ps   (SS)
   pulse: registers, 2292 pins, high 468.4 to 477.3 ps, low 463.7 to 472.6 ps, distortion up to 6.8 ps   (FF)
   make rate-switch-sdf (eco-10)
   SDF GLITCH PASS: 0 of 1093 channel clock pins with a phase in or after a switch shorter than their shortest steady mode A phase
   SDF BAND MET: 0 channel clock pins with a steady mode A phase outside 461.1 to 479.9 ps, high 464.4 to 474.9 ps, low 466.1 to 476.6 ps   (SS)
   SDF BAND MET: 0 channel clock pins with a steady mode A phase outside 461.1 to 479.9 ps, high 465.5 to 474.6 ps, low 466.4 to 475.5 ps   (FF)

.. list-table:: Release 1.1 against eco-10, mode A, without derates
   :header-rows: 1

   * - figure
     - release 1.1
     - eco-10
   * - high phase at the generator's gate pins, SS / FF (ps)
     - 474.6 to 490.4 / 472.4 to 478.4
     - 474.1 to 478.4 / 472.6 to 474.4
   * - high phase at the partition pins, SS / FF (ps)
     - 487.1 to 496.4 / 479.3 to 481.8
     - 470.4 to 474.1 / 469.1 to 474.1
   * - high phase at the top's registers, latches and clock gates on the
       channel clocks, SS / FF (ps)
     - 492.4 to 530.9 / 478.7 to 487.2
     - 470.0 to 479.8 / 468.4 to 477.3
   * - channel clock pins out of the band in the simulation, SS / FF
     - 1,088 / 1,011 (run rate-switch-3)
     - 0 / 0
   * - worst setup, every mode (timer on the routed wires, SS)
     - 0.0 ps (``scan_lockup_6``, borrowing)
     - 0.0 ps (the same latch)
   * - worst hold, every mode (FF)
     - +7.4 ps
     - +11.6 ps
   * - skew across the hierarchy, mode A (clock check)
     - 70.4 ps
     - 75.0 ps (eco-9)

The search aims between the timer and the simulation because their offset is
common to every pin and comes ahead of the channel trees. Its cause was not
traced. The 4.6 ps wide spread of the sinks at SS is what the sizing and the
wires leave. The ``clk_core`` tree's own leaves were not touched and still
read up to 34.2 ps of distortion at SS. ``clk_pcs``, which the requirement
does not cover, reads up to 61 ps at SS.

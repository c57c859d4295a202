Clock ECO attempt 1: the matched delays alone (run eco-attempt-1)
=================================================================

The first attempt rebuilt only the stage that run clock-stages-1 found
largest. Each matched delay was tried on the routed wires of release 1.1
(timer, SPEF of the routed top, swapped cells in place), both as an inverter
pair in place of the hold buffer and its strong buffer, and as another hold
buffer. The pair had to match the old delay at SS and FF, because the
matched delay stands for the divider and the stop gate in mode B.

.. code-block:: text

   candidate                      leg gate pin, rise (SS / FF)   high at leg gate (SS / FF)   high at pin 0 (SS / FF)
   HB4xp67_SL + BUFx12f_SL (1.1)       152.8 / 91.1                  486.0 / 477.3              496.4 / 481.8
   INVxp33_R + INVxp33_R               149.9 / 80.0                  468.9 / 471.8              485.3 / 479.3
   HB1xp67_R + BUFx12f_SL              140.9 / 78.1                  473.0 / 473.4              483.4 / 477.9
   HB2xp67_R + BUFx12f_SL              157.9 / 87.1                  480.0 / 475.3              490.5 / 479.8

The inverter pairs that kept the delay used the weakest inverters, whose slow
edge then put 6.8 ps of distortion into the leg gate itself. The hold buffer
``HB1xp67_R`` delays both edges alike at SS and FF and gives the leg 12 to
13 ps less delay at both corners, which the clock check and the timing
below absorb. It was kept (``eco/matched_delay.tcl``).

With only the matched delays changed, the timer gave, without derates:

.. code-block:: text

   pins                               high, SS            high, FF
   leg gates                          474.0 to 474.6      473.3
   root gates                         478.0 to 478.4      474.3 to 474.4
   partition pins                     475.3 to 484.4      475.4 to 477.9
   top's clk_fec registers, out of band  2,102 of 2,104   2,038 of 2,104
   top's clk_fec registers, high      475.3 to 519.3      475.4 to 483.3

The generator's pins come into the band, two partition pins and almost all
of the top's registers on the channel clocks do not. The matched delay is
the largest stage but not the cause of most of the distortion, which comes
from the number of buffers in series (run clock-stages-1). This attempt
was not routed.

First synthesis of the channel partition
========================================

The partition was synthesized at full size, with four contexts per channel,
at the slow corner (RVT, 0.63 V, 100 C) and 941 ps, with every register kept
under its own name. Synthesis reported:

.. code-block:: text

   66929 cells, 8965 of them registers, area 9330.1; the clock of 941 ps is
   met with 12 ps to spare, by an estimate of the layout

.. list-table:: Cells by unit (hierarchy kept, same libraries)
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
   * - ``key_solver``
     - 21,334
     - 969
   * - ``syndrome_unit``
     - 14,150
     - 1,849
   * - ``chien_forney``
     - 12,805
     - 1,579
   * - ``correct_reader``
     - 4,449
     - 1,197
   * - ``syndrome_reader``
     - 4,351
     - 1,177
   * - ``channel_ctrl``
     - 3,525
     - 921
   * - ``chien_queue``
     - 2,249
     - 636
   * - ``bm_queue``
     - 2,137
     - 604

The partition is 2.5 times the plan's first estimate of 27,000 cells, and
1.24 times the specification's planned 54,000, within the 1.5 times that
sign-off's size check allows. Most of the excess is the key solver's 92
general multipliers (46 processing elements with two each, one iteration a
cycle to fit the 40-cycle budget) and the three five-lane evaluators of the
Chien and Forney unit. The contexts cost about 600 flip-flops each in the
syndrome unit and the queues, so two contexts would save about 10% of the
partition but would halve the ports per channel, which the 16-port
workload needs.

Decision: ``CONTEXTS`` stays at 4. The outline is sized from this area, not
from the plan's estimate (see the placement record of the partition).

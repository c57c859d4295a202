Second placement of the top
===========================

The top was placed again after the transmit flits were registered at the
east edge, the transmit output got a skid register, the writers were
slimmed and each partition got its own reset register. Synthesis now gives
49,741 cells (within the 51,000 that the planned 34,000 allows), but mode A
setup got worse:

.. code-block:: text

   Design area 102660 um^2 67% utilization.
   setup wns -783.6744384765625 tns -152771.70510864258
   hold wns 1.8727149963378906

.. list-table:: Worst paths, mode A
   :header-rows: 1

   * - slack (ps)
     - from
     - to
   * - -783.7
     - ``txi_valid`` (east pin)
     - ``u_tx_path.txi_ready``
   * - -390.6
     - ``u_tx_path.answered[7]``
     - ``u_tx_path.txo_data[284]`` (west)
   * - -370.0
     - ``u_tx_path.arrive_data[71]`` (east)
     - ``u_tx_path.txo_data[71]`` (west)
   * - -13.3
     - ``g_channel[0].u_desc_fifo`` synchronizer
     - ``g_channel[0].u_writer.abort_owed[0]``

Every path beyond -14 ps is in the transmit path. The acceptance
(``txi_valid`` and ``txi_ready``) feeds the next ``txi_ready`` through
control state that lives at the west end, so placement put the
``txi_ready`` register in the middle and the wire from the east pin alone
takes 600 ps. The output selection still mixes the east arrival register
with west-side state in one cycle across the die.

Diagnosis: the transmit path needs its input control (arrival register,
``txi_ready``) and its output control (slot choice, ``txo_*``) split at the
two edges, with only registered signals crossing the die and the crossing
given a cycle of its own. That is a change of the transmit path's
structure, left open.

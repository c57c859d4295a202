The merged top closes clock and flat timing (runs top-route-7 and top-route-8)
=============================================================================

Run top-route-7 took the top through GDS on commit 6d67014, which merged the
new clock trees, the verdict queue and writer fixes (reviews P8, P9) and the
new power grid (review P16), with the sign-off floors and eight threads. Run
top-route-8 repeated it from the global route with the hold margin raised
from 20 to 30 ps (commit 2df2564). Both routed with no violation left.

Flat timing
-----------

Run top-route-7 missed hold at FF by 2.4 ps in every mode, on a scan path
inside the channel sleep control (``idle_count[4]`` into ``idle_count[9]``),
where a gated and a free branch of the join's tree meet. The extracted top
reads hold a few ps worse than the global route's estimates, so the margin
at global route went to 30 ps.

.. code-block:: text

   flat: mode        corner    setup ps   hold ps  unmatched  unconstrained  unlisted
   flat: mode_a      SS            -0.0      43.5          0             39         0
   flat: mode_a      FF            34.1       7.4          0             39         0
   flat: mode_b      SS            -0.0      43.5          0             19         0
   flat: mode_b      FF             6.1       7.4          0             19         0
   flat: scan_shift  SS          4195.7      43.5          0             16         0
   flat: scan_shift  FF          4536.6       7.4          0             16         0
   flat: PASS

The worst setup path in modes A and B is met with 0.0 ps to spare: a
transmit arrival register (``u_tx_path.arrive_data``) into the replay
SRAMs at the west end, through some 300 um of repair buffers. It is the
class that the closure notes named ``transport_data``; it is met, not
fixed, and has no margin left.

Clock trees
-----------

``make check-clock-keila_fec`` on the clock stage's database, every mode at
SS and FF, passes:

.. list-table:: SS (latest register, skew)
   :header-rows: 1

   * - mode
     - ``clk_core``
     - top's ``clk_fec``
     - partitions' registers
     - across the hierarchy
   * - A
     - 542.4 ps, 38.4 ps
     - 494.0 to 538.5 ps
     - 490.1 to 545.8 ps
     - 70.4 ps
   * - B
     - 542.4 ps, 38.4 ps
     - 506.3 to 552.1 ps
     - 502.4 to 559.4 ps
     - 71.7 ps
   * - scan shift
     - 563.2 ps (``scan_clk``), 67.0 ps
     - n/a
     - 510.8 to 566.5 ps
     - 70.4 ps

Run top-route-7's check had missed only in mode B, because the hierarchy's
group still held the twelve ``clk_half`` registers, which sit at 167 ps on
purpose (the divider's output is their root). They form a domain of their
own in the clock generator and meet ``clk_core`` only through
synchronizers, so the group now leaves them out, and their own insertion
and skew (167.2 ps, 0.5 ps) are still judged.

Scan, pulse width and the switch with delays
--------------------------------------------

``make check-scan-keila_fec`` on the placed netlists (run scan-top-3): 16,058
scan flip-flops on the 20 chains, 32,382 bits compared, PASS; its fault run
fails as it must. The top's chains hold 4,015, 4,015, 4,015 and 4,013
flip-flops with seven lock-up latches.

``make check-pulse-width`` and ``make rate-switch-sdf`` on the routed top
(run rate-switch-2) read no switch shorter than steady running, but the steady
low phase at the partition pins in mode A is 419.0 to 431.2 ps in the
pulse width check at SS and 450.0 to 459.4 ps (SS) and 462.1 to 464.6 ps
(FF) in the simulation with the routed delays, against 470.5 ps. Run
rate-switch-1 read 387.2 ps and 436.2 ps on the old trees. The miss is the
clock path's duty-cycle distortion; even the divider's pin on the bare root
reads 458.4 ps.

Not run here: the sign-off command (its whole run on commit 9ef2983 is the
release run) and the gate-level simulation of the new netlists.

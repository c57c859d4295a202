Bench on the final RTL of this pass
===================================

The sign-off command's lock, design, bench, coverage and mutation checks ran
from a clean checkout of commit d711e73, as CI runs them (33 minutes for the
whole CI, 17 minutes of it mutants):

.. code-block:: text

   PASS  bench        18 of 18 items passed, 121 s
   PASS  coverage     3 of 3 items passed, 162 s
   PASS  mutants      2 of 2 items passed, 1046 s
   figures: bench_rx_gbps=200.13 bench_fec_latency_cycles=72
   bench_tx_rate_4_ports_pct=34.3 bench_tx_rate_16_ports_pct=14.6

.. list-table::
   :header-rows: 1

   * - figure
     - bench-2 (02e3159)
     - this run
   * - ``rx_gbps``
     - 200.11
     - 200.13
   * - latency, both modes
     - 72
     - 72
   * - transmit rate, 4 ports
     - 36.7% of cycles
     - 34.3% of cycles
   * - transmit rate, 16 ports
     - 14.6% of cycles
     - 14.6% of cycles

The 4-port rate fell with the restart rules, which hold ``txi_ready`` low
while any enabled port restarts, and with the transmit output's skid
register, whose data is read back from the replay buffer after a held
flit. It is now 93% of the 36.8% of cycles that 200 Gb/s needs, so four
ports no longer reach full transmit rate. This is listed as finding P7.
Three mutants survive and are listed in the verification plan.

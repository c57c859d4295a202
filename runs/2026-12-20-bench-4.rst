Testbench on the split transmit path and the channel clock changes
==================================================================

The sign-off command's bench check ran on commit 37dcb5f: all twelve runs
pass (18 of 18 items).

.. code-block:: text

   PASS  bench        18 of 18 items passed
   figures: bench_rx_gbps=200.13 bench_fec_latency_cycles=72
            bench_tx_rate_4_ports_pct=49.8 bench_tx_rate_16_ports_pct=14.6

.. list-table::
   :header-rows: 1

   * - figure
     - bench-3
     - this run
   * - receive throughput
     - 200.13 Gb/s
     - 200.13 Gb/s
   * - latency, both modes
     - 72
     - 72
   * - transmit rate, 4 ports
     - 34.3% of cycles
     - 49.8% (input-bound)
   * - transmit rate, 16 ports
     - 14.6%
     - 14.6%

The 4-port rate rose because a port now sends an owed verdict with its next
data group and a null codeword only after 17 to 24 idle cycles. The
16-port rate is bound by the window share and the ack round trip, and is
unchanged. With the channel clock fix alone, run ``registers`` failed once
(``REPLAYS`` 3 against at most 2): the drain ended before three acks that
the peer had sent in uncorrectable codewords were replaced, so the counter
caught time-out replays still on their way. The drain now waits for them.
The runs take 53 s together, above the 40 s aim. Coverage and mutants were
not rerun here.

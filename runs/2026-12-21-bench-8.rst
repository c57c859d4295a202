Testbench, coverage and mutants on the fixed RTL (run bench-8)
==============================================================

``signoff run signoff/keila_fec.toml --only lock,design,bench,coverage,mutants
-j 4`` on the merged RTL of the verdict queue and writer fixes (reviews P8 and
P9) and the clock generator's stop gate (review P15), with the bench of run
bench-7 and the three pending rows of that run taken out.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 54 s
   PASS  bench        18 of 18 items passed, 164 s
   PASS  coverage     3 of 3 items passed, 177 s
   PASS  mutants      2 of 2 items passed, 1032 s
   figures: bench_rx_gbps=200.09 bench_fec_latency_cycles=73 bench_tx_rate_4_ports_pct=49.8 bench_tx_rate_16_ports_pct=14.6

.. list-table::
   :header-rows: 1

   * - item
     - run bench-7 (frozen RTL)
     - run bench-8
   * - ``rate_switch`` (reviews P8, P9)
     - fails
     - passes
   * - coverage, lines and branches
     - not judged
     - 99.4%, 98.3%
   * - mutants, all modules (bar 85%)
     - not judged
     - 27 of 30, survivors 9, 21 and 25
   * - mutants, control logic (bar 70%)
     - not judged
     - 18 of 20, survivors 105 and 108

Survivors 27, 90 and 104 of run top-signoff-4's draw now die: the draw of
this run has no survivor on the channel sleep or the quiet timer. The RTL
simulation of the twelve runs took 23.2 s. The run took 24 minutes in all,
most of it in the mutant proofs, beside the top's layout runs.

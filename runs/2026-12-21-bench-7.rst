Testbench with the sleep, quiet-verdict and verdict-count checks
================================================================

The bench gained four kinds of check on the frozen RTL of commit 4f8c600.
The ``latency`` run now ends with the channel sleep checks, in mode A with
``clk_pcs`` locked to ``clk_core``. The ``oneway`` run times the null
codeword that carries a verdict owed after a group of ten on ports 1, 6,
11 and 12. The ``rate_switch`` run cuts six port 9 codewords short while
port 10 carries traffic, counts verdicts exactly in its overload, and
compares ``NAK_SENT`` with ``DROPPED``. The last two fail on the RTL, as
reviews P8 and P9 describe, and stand in ``signoff/pending``.

Run bench-6 had only the bench row listed. A failing run keeps the
sign-off command from judging coverage and mutants, so both failed:

.. code-block:: text

   OPEN  bench        17 of 18 items passed
         fail run/test=rate_switch: BENCH FAIL (15 errors), after:
         ERROR port 10: 5 verdicts on rxa for 6 codewords while port 9 codewords were cut short
   ERROR coverage     1 of 2 items passed
   ERROR mutants      with no mutant on, run test=rate_switch of keila_fec_tb does not pass

Run bench-7, on commit a52cc25 with coverage and mutants listed as well,
ends ``SIGNOFF PARTIAL`` with bench, coverage and mutants open and lock
and design passed. The eleven passing runs took 26.1 s.

Probe bench-probe-2 ran the bench, coverage and mutant checks on a scratch
copy of commit a52cc25 in which the P8 case and the exact counts of the
overload were taken out. It drew the same mutants as run top-signoff-4:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 146 s
   PASS  coverage     3 of 3 items passed, 159 s
   PASS  mutants      2 of 2 items passed, 1066 s
         all      90 % (at least 85), 27 of 30 caught
         control  90 % (at least 70), 18 of 20 caught

.. list-table::
   :header-rows: 1

   * - figure
     - top-signoff-4
     - bench-probe-2
   * - mutants, all modules
     - 26 of 30
     - 27 of 30
   * - mutants, control logic
     - 16 of 20
     - 18 of 20
   * - survivor 27 (channel 1 never sleeps)
     - survived
     - caught by ``latency``
   * - survivor 90 (port 1's quiet tick inverted)
     - survived
     - caught by ``oneway``
   * - survivor 104 (channel 3 wakes after odd gated edges)
     - survived
     - caught by ``latency``
   * - lines, branches
     - 99.4%, 98.4%
     - 99.4%, 98.4%
   * - bench runs together
     - about 54 s
     - 28.5 s

The earlier probe bench-probe-1 timed the quiet verdict on port 6 only.
Mutant 90 inverts the tick of port 1's timer alone, so it survived that
probe, and the check now covers one port of each channel. Each of the
three mutants was also applied by hand to a copy of the RTL outside the
repository, where the new checks fail and the unchanged RTL passes.

Coverage and mutants stay unjudged on the branch until the RTL gives every
verdict. In the four-state simulator the ``latency`` run fails on review
P5 (73 cycles in mode A, 74 in mode B) with or without these changes, and
its sleep checks pass. Gate-level runs were not made.

Whole sign-off run on run top-route-3, cut off
==============================================

``signoff run signoff/keila_fec.toml -j 8 --record`` on the layout of run
top-route-3 (commit c1c93ea). The machine that ran it was shut down about
85 minutes in, and the run, its folder and its log were lost with it. It
recorded nothing.

Its log, read 83 minutes in, held these verdicts:

.. code-block:: text

   PASS  lock, size, design, structure, bench, coverage, equiv, rtl, lvs, mutants
   OPEN  gatesim   (seed 3: latency 73 in mode A against 75 in mode B, review P5;
                    replay: no replay began while a group was open, review P14)

The grid, crossings, timing, clock, power, IR, DRC, level and record
checks had not reported. The whole run was made again on the layout of a
later commit (run top-signoff-4).

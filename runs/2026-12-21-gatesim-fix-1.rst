Gate-level runs after the assertion fixes (run gatesim-fix-1)
=============================================================

The whole sign-off runs of the release layout (commit fe4efc4) found two
assertions that fire before any reset from a random start. The partition's
gate-level run from seed 2 flagged the writer's lost-abort check in the
top's RTL around the partition netlist (run release-fec-1), and the top's
run of its final netlist, where the partitions are simulated from their
RTL, flagged a partition assertion (``channel_ctrl``, readers never
overlap) at time 0 from seed 1 in every test (run release-top-1). Neither
is a design fault: before the first reset every register holds its random
start value.

Commit 74049aa checks the writer's and the verdict queue's new assertions
only from their first reset on, and commit 0185c2f holds every assertion
of the design off in the bench until the bench's resets have reached every
register. Synthesis of the top gives the same netlist, byte for byte, as
before the RTL change.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - result
   * - partition gate-level, ``--only gatesim``
     - 74049aa
     - 2 of 2 items pass (seed 2 included)
   * - top gate-level, ``--only gatesim``
     - 0185c2f
     - the time-0 assertion is gone; only ``latency`` and ``replay`` fail,
       from seed 3, on both netlists (reviews P5 and P14)

Not run here: the coverage and mutant checks on commit 0185c2f, which the
CI run of that commit covers.

Scan shift of the top on the frozen RTL
=======================================

``make check-scan-keila_fec`` on the placed netlists of the frozen RTL:
once on run top-route-3's placement (commit 69d1984, with the LVT models)
and once on run top-route-2's placement (commit c0cdf4c, RVT only). Both
fail the same way:

.. code-block:: text

   scan: all 15874 scan flops of keila_fec lie on the chains checked
   scan: wrote .../scan_shift_tb.sv: 8138 shift cycles, the first 3969 unchecked, 200 or more bits compared on each chain
   ERROR chain 3 cycle 6208: scan_out[3] is x, expected 1
   ERROR: .../scan_shift_tb.sv:349: SHIFT FAIL, 31044 of 31646 bits wrong
   scan: FAIL: a chain did not return its pattern

The check last passed on Dec 20 on an earlier netlist (47,439 bits). Probes
added to a copy of the generated bench showed the cause, listed as review
P15: ``clk_fec0`` and ``clk_fec1`` stay X from the first cycle to the last,
because the half leg's clock gate is clocked by the divider's output and
the divider (a scan flip-flop, its scan enable 1, its clock defined) is fed
X by its chain, which passes flip-flops on the channel clocks before it.
Forcing the partitions' reset pins to 1 changed nothing. The check is kept
as it is and fails; the fix needs an RTL or a stitching change.

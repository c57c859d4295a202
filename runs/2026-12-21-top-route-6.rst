Scan swap past the stop gate and matched legs (run top-route-6)
===============================================================

Both levels from the floorplan through GDS on the clock trees of run
top-route-5, with two fixes from the clock plan's review: the scan swap now
follows a divided clock through its stop gate, so the twelve registers of
the ``clk_half`` legs stay plain flip-flops off the chains (review C2), and
each ``clk_core`` leg has a strong buffer ahead of its gate like the one
that drives ``clk_half`` (review C1). The partition was laid out again,
because the scan swap is shared; its netlist and tree came out as before.
Eight threads for the top, four for the partition, sign-off floors.

Flat timing, with the list of endpoints left unconstrained on purpose
(``constraints/keila_fec/unconstrained_endpoints.txt``), which this run
first used:

.. code-block:: text

   flat: mode        corner    setup ps   hold ps  unmatched  unconstrained  unlisted
   flat: mode_a      SS            -0.0      25.8          0             39         0
   flat: mode_a      FF           126.2       0.5          0             39         0
   flat: mode_b      SS            -0.0      11.0          0             19         0
   flat: mode_b      FF            98.2      -7.3          0             19         0
   flat: scan_shift  SS          4294.0      16.9          0             16         0
   flat: scan_shift  FF          4607.2       7.7          0             16         0
   flat: FAIL: 1 misses over 6 sessions

Without the list the same run counted every one of the 39, 19 and 16
endpoints as a miss (7 misses in all), which is how the list's own check
was seen to fail. The listed endpoints are the 18 unread inputs of the
register port in modes A and B, the ``clk_half`` legs' registers and the
inputs of their gates and synchronizers where ``clk_half`` is held still
(mode A, scan shift), and the clock generator's reset synchronizer, whose
only bound is the maximum delay from the reset ports.

The one miss is hold at FF in mode B: ``scan_in[2]`` into a scan input of
``u_chan0``, -7.3 ps, where the partition's clock is later than the
``clk_core`` mean that the port's input delay counts from. The global route
stage repairs hold with a 12 ps margin on its estimates, and the extracted
top read up to 7 ps worse, so the margins went to 20 ps for setup and hold
(commit 40aed17).

The router left three violations on M4 at the pins of fragment SRAM
``g_channel[1].g_fragment[1]``, between a signal wire and a VDD strap; run
top-route-5 had none. The grid of review P16, which keeps the SRAM straps
off the pin edges, was merged after this run.

Not run here: the sign-off command, the clock check and the scan shift
simulation on this database.

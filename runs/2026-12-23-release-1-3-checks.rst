Release 1.3 closure: the writer-ready flags' bound, the half leg registers' clock and the flat timing check's inputs (runs faults-5, checks-7, yosys-retry-4, ci-17)
====================================================================================================================================================================

Cause and fix
-------------

Three settings of release 1.2 were looser than the RTL relies on.

The register block masks each channel's Gray drop count while its
writer-ready flag is low, and the count passes one more ``clk_core``
register than the flag. A writer reset clears the count one ``clk_pcs``
edge after the flag falls, so the clear stays hidden only while the flag
reaches its first synchronizer stage no later than the count. The mode and
flow constraints bounded the count's first stages at 941 ps but the flag's
at 2823 ps. The flag now takes the same 941 ps in modes A and B and in the
flow constraints, and only ``STATUS`` bit 9's synchronizer keeps 2823 ps.
The routed top where the clock ECO starts keeps the constraints it was laid
out with, which ``eco/base`` holds, so that the ECO applies to the same
layout. Rebuilt that way, the routed top took the same 255 ECO changes as
before. On release 1.2's layout the flags already meet 941 ps (required
902.7 to 906.2 ps, slack not negative).

In each channel switch, ``half_enable`` on ``clk_half`` reaches the
switch's ``phase`` register and each receive lane's ``lane_phase`` on
``clk_core`` through ``phase_next``, with no synchronizer. The twelve
``clk_half`` leg registers were clocked right behind the divider (162.0 ps
in mode B at SS), while the ``clk_core`` registers sit at the tree's
insertion, so these paths had over 350 ps of clock skew, made up by 8 to 13
hold buffers on each. The ECO now puts a chain of six HB4xp67 and a BUFx4
(SLVT) on those twelve clock pins alone, removes the hold buffers after
each ``half_enable``, and gives each half leg request synchronizer a hold
cell, since its clock is now later than ``request_half``'s. The half leg
gates keep their clock. The clock check's hierarchy group now holds
``clk_half``.

The flat-timing list of unconstrained endpoints named ``cfg_addr[?]`` and
``cfg_wdata[1?]``, which match decoded address bits and written data bits.
Worse, an input with a fanout that loses its input delay is no
unconstrained endpoint at all, so the check passed such a fault whatever the
list said. The check now also reads the inputs without an input delay, the
list names ``cfg_addr[1:0]`` and ``cfg_wdata[31:16]`` bit by bit together
with the asynchronous resets and the unused clock ports of each mode, and
each first stage's bound is judged.

Checks before and after
-----------------------

Each check was run on the routed top of release 1.2 (rebuilt on this
machine from commit 8bd030d's ``eco/base`` constraints and the ECO of 1.2,
which gave the same 257 cells and 322 nets as run release-5) and on the new
ECO'd top, in the working build at commit 8bd030d (runs faults-5 and
checks-7).

.. list-table::
   :header-rows: 1

   * - check
     - release 1.2's layout or constraints
     - 1.3
   * - first-stage bound in ``make check-flat-timing`` (modes A and B, SS)
     - fails with release 1.2's constraints: the four writer-ready flags
       bounded at 2784.7 to 2788.2 ps (``check-flat-timing-bound-fault``)
     - 125 first stages in mode A and 129 in mode B, none above 941 ps;
       the flags' required times 902.7 to 906.2 ps
   * - ``make check-clock-keila_fec``, ``clk_half`` in the group, mode B
     - fails: ``clk_half`` registers at 162.0 ps (SS) and 95.5 ps (FF),
       group 403.8 ps and 270.4 ps against 100
     - passes: ``clk_half`` at 516.1 ps and 303.1 ps, group 66.2 ps and
       74.8 ps
   * - flat timing with the input delay taken off ``cfg_addr[2]``
     - release 1.2's check passes, even with the list already naming the
       unread bits one by one (39 unconstrained endpoints, none unlisted,
       mode A SS)
     - fails: ``cfg_addr[2]`` unconstrained and not listed in modes A and B
       (``check-flat-timing-input-fault``, on both layouts)
   * - ``make check-flat-timing``, worst slack
     - setup 0.0 ps, hold +4.7 ps (release-5)
     - setup 0.0 ps (SS), hold +4.8 ps (FF, mode B), every mode

On the ECO's first try with a chain of eight stages and the hold buffers
kept, flat timing failed in mode B: the phase registers 80 to 133 ps over
setup through the hold buffers, and the half leg request synchronizers 38.4
ps short of hold at SS. The chain was cut to seven stages, the hold buffers
after ``half_enable`` were removed, and a hold cell was added to each
request synchronizer, which gave setup +126.3 ps or more into the phase
registers at SS and hold +51.4 ps at SS and +28.5 ps at FF into the
synchronizers (``phase`` hold +161.2 ps at FF).

``make check-pulse-width`` passes in every mode at SS and FF (high 466.8 to
479.8 ps at FF in mode A, the same 0.1 ps inside the band as in 1.2), and
``make rate-switch-sdf`` passes: no phase shortened at any of 1,093 pins,
band met with high 462.7 to 473.3 ps (SS) and 463.9 to 477.0 ps (FF).

Other runs
----------

- yosys-retry-4 (commit 8bd030d, replaced machine): the test command's
  sign-off run of lock, design, bench, coverage and mutants without the
  one-thread guard on Yosys passed. With the crash rate seen before the
  guard (2 of 7 runs), four passes in a row come about a quarter of the
  time, so the guard stays.
- ci-17: ``.ci/run`` from a clean clone of cc1e758 with an empty home
  folder: 11 passed, 0 failed, 1,827 s, while the release run shared the
  machine.

Not run: ``make handoff`` on the new layout. The views of release 1.2
(runs handoff-4, handoff-5) are the last ones checked.

First release run, stopped (run release-0)
==========================================

``make -k signoff`` from a clean checkout of commit 1b0c147, the layout of
run top-route-4 with the locked outline goals, as the first candidate for
release 1.0. The partition's whole sign-off run gave SIGNOFF PASS again (28
checks). The top's run was stopped during its timing audits, after its
placement check had passed (4 of 4 items), because the clock trees, power
grid and RTL fixes of runs top-route-5 to top-route-8 made a better layout
to release; the release run is release-1 on commit 9ef2983. A first start
of this run had lost its top's global route to a stop command meant for a
trial in another folder, and was begun again from an empty build folder.

Nothing of the top's sign-off was recorded from this run.

r12: release 1.0 from a clean checkout
======================================

Commit 9c850da was cloned into a new folder with no ``build/``, and ``make signoff`` ran
there: every stage from synthesis to GDS, the two ECO rounds included, then one whole
``signoff run`` and the project's own checks. It took 37 minutes on the 15 cores, about 6 of
them in the layout stages, 22 in the sign-off run and the rest in the checks, most of that
the switch simulation. ``make handoff`` then wrote the hand-off set in 54 seconds.

The last lines::

    SIGNOFF PASS ratnagiri_csr: 31 passed; not applicable: frozen, rebuilt, levels
    check-floorplan: passed
    check-floorplan-test: passed
    cts-latency: passed
    routed-latency: passed
    routed-latency-layout: passed
    switch-sim-routed: passed
    scan-sim: passed
    reset-check: passed
    signoff: 9 passed, 0 failed, sign-off PASS

The rebuilt DEF, GDS and netlist are the same, byte for byte, as those of r11, and sign-off's
record check found every figure of ``runs/signoff.csv`` (written by r11) within its
tolerance. The figures are therefore r11's: setup +0.898 ns (func_a, ss), hold +0.117 ns
(ff), 43,432 placed cells, 456,837 um2 of standard cells, 112.9 mW at typical, 0.59% static
IR drop, 139.5 ps of worst clock-pin slew at typical, coverage 99.9% of lines and 99.7% of
branches. The project's checks read 0.358 ns of skew at ss and 0.142 ns at ff (0.405 and
0.142 ns with the layout tool's extraction), 3.276 and 3.328 ns of insertion delay from
clk_a and clk_b, and shortest switch pulses of 6.589 ns (ss), 6.637 ns (tt) and 6.655 ns
(ff).

The hand-off's own checks: the stand-alone SDCs gave the same port slacks as the project's
constraints, 3,552 slacks in four modes at three corners with no difference over 1 ps; each
timing model read back with setup and hold arcs on its mode's core clock and on reg_clk; the
SPEFs are sign-off's own, read with no load-carrying net left without parasitics; the
manifest names commit 9c850da with no local changes.

Not covered: no Liberty model for the test modes, and the figures that rest on the SRAMs'
typical-only view are estimates.

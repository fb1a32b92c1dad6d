r16: the derivative's first whole sign-off run
==============================================

The derivative's layout of r15, rebuilt on the constraints of release 1.0.1, went through
``make DESIGN=ratnagiri_csr4 signoff``: one whole ``signoff run
signoff/ratnagiri_csr4.toml`` and the eight project checks. The block, built on the same
commit, gave its synthesized netlist, DEF, GDS and routed netlist byte for byte as r14 (the
sha256 values of r14's record).

.. image:: images/r16_csr4_routed.png
   :width: 640

The last lines::

    SIGNOFF FAIL ratnagiri_csr4 (not signed off): 28 passed; failed: clocks, electrical, record
    check-floorplan: passed
    check-floorplan-test: passed
    cts-latency: passed
    routed-latency: passed
    routed-latency-layout: passed
    switch-sim-routed: passed
    scan-sim: passed
    reset-check: passed
    signoff: 8 passed, 1 failed, sign-off FAIL; failed: signoff

Sign-off's report::

    fail slew/func_a/tt_025C_1v80: 196.6 ps (at most 150), u_dechirp.u_fill.port0_select[3]$_DFF_PP0_/CLK; 1624 of 6250 pins over
    fail slew/func_a/ss_100C_1v60: 2 pins over; worst clock_trunk_1/A 0.5541 ns (at most 0.5), clock_trunk_east/A 0.554 ns (at most 0.5)
    error run: runs/signoff.csv has no row for ratnagiri_csr4: run once with --record, and commit it

The same three lines stand in every mode. Everything else passed: setup +0.741 ns in func_a
at ss, +2.964 ns in func_b, +9.696 ns in shift and capture; hold +0.116 ns at ff; 54,530
placed cells; 123.9 mW; IR 0.66%; DRC and LVS clean; coverage 99.9% and 99.7%. The project's
checks read 3.267 and 3.328 ns of insertion delay from clk_a and clk_b, 0.346 ns of skew at
ss and 0.143 ns at ff with sign-off's parasitics, and a shortest switch pulse of 6.586 ns.

Causes
------

**Clock-pin slew at typical.** r15 made the taps clkinv_8, because seven clkinv_16 taps
(38 fF each) made the group drivers the slowest stage behind the dechirp gate. A clkinv_8
driving 32 sinks and their wire leaves its sinks near the 150 ps limit at typical; 53 of the
219 taps, with 1,703 sinks, went over (worst 0.25 ns at clock_tap_62, 32 sinks and 93 fF of
wire). The trial tree's placement estimates had shown 1,121 such pins, not read then,
because the trial's judge does not check clock-pin slew.

**Feed slew.** clock_trunk_0 drives the whole 1,965 um feed from the NAND to the spine's
middle, and its far end (the inputs of clock_trunk_1 and clock_trunk_east) saw 0.554 ns at ss,
over the SDC's 0.5 ns. The trial estimate read 0.465 ns there.

Two feed changes were tried at the trial tree and dropped: placing the first feed cell
300 um out from the NAND, so that the NAND drives that part itself (feed end 0.430 ns, but
insertion +0.18 ns and fall-less-rise +0.20 ns, because the NAND's rising edge is slow on a
wire), and a clkbuf_16 in the middle of the feed (feed end 0.189 ns, but insertion +0.22 ns
and fall-less-rise +0.18 ns, since a buffer in the feed no longer cancels the inverters'
rise and fall difference). clkinv_16 taps everywhere cured the pins' slew at the trial (2 of
6,161 over) but cost 0.25 ns of insertion and +0.195 ns of fall-less-rise.

**Record.** The derivative had no row in ``runs/signoff.csv``. The same layout, rebuilt from
the same files, was signed off a second time with ``--record``: it wrote the derivative's 14
figures and read the same figures as the first run (setup +0.741 ns, hold +0.116 ns, 54,530
placed cells, 123.9 mW) and the same two misses, which now stand in ``signoff/pending``.

Fix for the next run
--------------------

Trunk wires of the derivative are three times as wide as the layers' minimum (the block keeps
two), which lowers the feed's resistance, and the ECO rounds make each tap whose sinks see
more than 0.22 ns of slew at ss a clkinv_16 (about 0.25 ns at ss matched 150 ps at typical on
this layout). Only the taps that need it then load their group drivers with a clkinv_16.

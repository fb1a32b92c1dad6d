r36: tracker timing simulation
==============================

A tracker whose slot of each channel ends one cycle early (its last count 22 instead of 23)
passed every check that CI ran. The sixteenth CORDIC step, which it drops, adds an angle of
0, so every step and correction value stays the same, and each correction still applies
during the frame after its own, where the model's cases put it. What moves is the cycle in
which it lands: channel c's correction reaches FREQ c + 1 cycles early.

The new simulation (``make tracker-sim``, document Tracker timing simulation) measures that
cycle at the block's ports. With reg_clk at a third of clk_a's rate and a fixed phase, a
core access always crosses in the same number of cycles, so FREQ reads can be placed to
the cycle. It finds the first cycle in which a read sees the per-frame ramp (the
specification's section Pipeline latencies: end of cycle 7) and, for each channel, the first
cycle in which a read sees the correction (end of cycle 71 + 24 c), and requires the
difference to be 64 + 24 c. No RTL changed.

Results
-------

Run on commit b9ab642 with the new files, the RTL unchanged; about one second of wall time
for each run (about 480 us of simulated time). The simulator's version is in the tools
document.

=====================  ========  ===========================  ====================  ======
configuration          probes    correction after the ramp    specification         result
=====================  ========  ===========================  ====================  ======
ratnagiri_csr          18        64, 88, 112                  64, 88, 112           PASS
ratnagiri_csr4         24        64, 88, 112, 136             64, 88, 112, 136      PASS
ratnagiri_csr4_2k      24        64, 88, 112, 136             64, 88, 112, 136      PASS
ratnagiri_csr_s90      18        64, 88, 112                  64, 88, 112           PASS
=====================  ========  ===========================  ====================  ======

The speed grade's run is the block's RTL at the block's clocks, since the simulation counts
core cycles; CI does not run it. Revision 2 was not run.

``make tracker-sim-test`` applies the slot fault to a copy of the RTL
(``tests/faults/tracker_last_count.patch``), and the simulation fails on it as it must::

    channel 0: FREQ takes its correction 63 cycles after the ramp, specification 64
    channel 1: FREQ takes its correction 86 cycles after the ramp, specification 88
    channel 2: FREQ takes its correction 109 cycles after the ramp, specification 112
    TRACKER FAIL: 3 errors

CI runs the simulation on the block, the derivative and the 2 KB derivative, and the fault
run on the block. CI from a clean clone of commit 27ddb27 with an empty HOME: 19 of 19 steps
passed in 1,875 s, of which the four new steps took about one second each and the block's and
the derivative's function checks 439 s and 489 s. The four runs printed the figures of the
table above, and the fault run the lines above.

Not covered
-----------

The simulation reads FREQ only. SWEEP takes its correction in the same cycle in the RTL, and
no run checks that cycle at the ports. Mode B is not run. The testbench's runs, the
sign-off runs and the layouts are those of r35 and were not run again, since no RTL,
constraint or flow file changed.

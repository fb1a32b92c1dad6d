r13: hold timed at every port
=============================

The result stream, the register port and the scan ports were constrained with ``-min`` equal
to ``-max`` (5.3 ns and 18 ns) in every mode, so their hold checks were met by construction.
The specification's figures bound setup only, so the constraints now time hold at those ports
with the far side changing at the clock edge (``-min 0.0``): a receiver with no hold time and
a driver with no minimum delay, in func_a, func_b, shift and capture. The ADC inputs keep the
ADC's own 1.0 ns minimum in every mode. The integration notes and the stand-alone SDCs state
the assumption.

Released layout first
---------------------

The released commit was first rebuilt from an empty ``build/`` with ``make signoff``. It read
SIGNOFF PASS with 31 checks and all nine project checks passing, with r11's figures (sign-off's
record check within its tolerance). The checksums of r12's files were not kept in the
repository, so this rebuild stands as the reference for the release layout:

=================================  ====================
file                               sha256 (first 16)
=================================  ====================
synth/ratnagiri_csr.v              600757c9bffdb8b5
finish/ratnagiri_csr.def           eb4b46a906a618dd
finish/ratnagiri_csr.gds           18544d5d6d424f8d
finish/ratnagiri_csr.v             b50ce47764c7ef93
=================================  ====================

Sign-off's slack check (``--only slack``) then read that layout with the new constraints. The
only misses were in capture, where a first draft also gave the ADC inputs ``-min 0.0``:
adc_data[2] to u_pfb.sample[2] by -0.080 ns at ff, eight endpoints in all. The ADC keeps its
1.0 ns minimum in capture too, as it does in the functional modes, and with it that path
meets by +0.93 ns. Every other new hold path met on the released layout, the closest
scan_in[0] in shift at ff (+0.026 ns in sign-off's report).

Rebuild
-------

The constraints feed every stage, so the flow ran again from synthesis. Synthesis,
floorplan and placement came out byte for byte as before. The tree stage's hold repair, which
works to a 0.1 ns margin at ff on placement-estimated wires, then padded the port paths that
met by less, and the layout moved from there:

=====================================  ===========  ===========
figure                                 released     1.0.1
=====================================  ===========  ===========
hold buffers, clock tree stage         14           44
hold buffers, routing stage            83           129
hold buffers, first ECO round          72           64
hold buffers, second ECO round         15           27
placed cells (sign-off)                43,432       43,558
=====================================  ===========  ===========

The whole sign-off run on the rebuilt layout read SIGNOFF PASS with 31 checks: setup +0.880 ns
in func_a at ss (+0.898 before), +3.103 ns in func_b, +9.487 ns in shift and capture; hold
+0.112 ns at ff (+0.117 before); 457,531 um2 of cells (456,837 before); 112.91 mW. All eight
project checks passed (floorplan and scan, its bad-input test, the tree at placement, routed
skew and insertion with both extractions, the switch simulation at three corners, scan shift
and the reset check). The hand-off passed, with models of all four modes.

Port hold slacks
----------------

Worst hold slack of each port group in ns, on the released layout with the new constraints /
on the 1.0.1 layout, from the hand-off's port slack sessions on sign-off's parasitics
(``port_hold.rpt``). A dot is a group that the mode does not time (held by case analysis or a
false path). They rest on the assumption above.

========  ======  ===============  ===============  ===============  ===============  ===============  ===============  ===============
mode      corner  ADC in           result in        result out       register in      register out     scan in          scan out
========  ======  ===============  ===============  ===============  ===============  ===============  ===============  ===============
func_a    ss      +1.127 / +1.129  +1.062 / +1.277  +0.612 / +0.614  +0.399 / +0.753  +1.055 / +1.204  .                .
func_a    tt      +0.999 / +0.999  +0.527 / +0.650  +0.285 / +0.285  +0.157 / +0.344  +0.514 / +0.592  .                .
func_a    ff      +0.964 / +0.964  +0.321 / +0.392  +0.162 / +0.162  +0.069 / +0.186  +0.316 / +0.366  .                .
func_b    ss      +1.122 / +1.125  +1.062 / +1.277  +0.612 / +0.614  +0.399 / +0.753  +1.055 / +1.204  .                .
func_b    tt      +0.996 / +0.996  +0.527 / +0.650  +0.285 / +0.285  +0.157 / +0.344  +0.514 / +0.592  .                .
func_b    ff      +0.962 / +0.962  +0.321 / +0.392  +0.162 / +0.162  +0.069 / +0.186  +0.316 / +0.366  .                .
shift     ss      .                .                .                .                .                +0.321 / +0.853  +1.521 / +1.539
shift     tt      .                .                .                .                .                +0.101 / +0.405  +0.725 / +0.715
shift     ff      .                .                .                .                .                +0.032 / +0.231  +0.448 / +0.443
capture   ss      +1.036 / +1.038  +0.605 / +0.826  +0.698 / +0.692  +0.327 / +0.681  +0.830 / +0.979  +0.321 / +0.853  +1.521 / +1.539
capture   tt      +0.946 / +0.946  +0.260 / +0.385  +0.368 / +0.420  +0.190 / +0.377  +0.310 / +0.388  +0.101 / +0.405  +0.725 / +0.715
capture   ff      +0.927 / +0.927  +0.137 / +0.211  +0.237 / +0.216  +0.131 / +0.250  +0.135 / +0.184  +0.032 / +0.231  +0.448 / +0.443
========  ======  ===============  ===============  ===============  ===============  ===============  ===============  ===============

In the functional modes and shift the hand-off sessions read these within a few ps of
sign-off's own reports (scan_in[0] in shift at ff: +0.032 ns against sign-off's +0.026 ns on
the released layout). In capture they differ by up to 0.2 ns (result stream out at ss: +0.692
ns here, +0.891 ns in sign-off's report), because scan_clk reaches both trees there, the
register tree about 0.8 ns before the core tree, and the hand-off's session picks another
register as the one nearest the mean arrival than sign-off does; the hand-off's figures are
the lower ones. The worst port hold slack, +0.162 ns at ff on the result stream's outputs
(res_data[8], in func_a and func_b), is the same in both. The data change 0.12 ns after
res_clk at its pin there, which is the margin that a receiver's hold time and the chip top's
routing skew between res_clk and the data must stay inside.

Checks seen to fail: ``port_hold.rpt`` fails the hand-off on a table with one slack set to
-0.010 ns; the timing model read-back fails on a copy of the shift model with its scan_clk
setup and hold arcs deleted.

Not run: an ECO round for port hold alone, since nothing missed.

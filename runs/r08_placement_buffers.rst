r08: buffers that no limit needed
=================================

The layout of r07 had 47,816 cells after routing against 36,808 synthesized, and no record
said where the 11,000 came from. We counted the cells of each stage's DEF (tap cells left
out) and read the repair lines of each log. Almost all of the difference came from two
steps that acted on paths which already met timing.

Timing-driven global placement kept the buffering of its own repair passes. Its log said
"Total timing-driven delta area: 59833.64 (+15.57%)", and the global placement held 5,829
buffers, 6,694 inverters and 1,123 clock cells where the floorplan had 256, 3,129 and 199:
about 10,000 cells. Setup slack at placement was +1.05 ns before any repair. The other step
was setup repair after placement and after the tree, which with positive slack still
resized and rebuilt logic: in a trial without the placer's buffers it rebuilt 3,263 cones
of logic at placement ("RSZ-9903"), adding 3,900 inverters while the worst slack was
already +0.461 ns, and after the tree it removed 797 buffers and put in 914 at +0.775 ns.

Fixes, in ``flow/place.tcl``, ``flow/cts.tcl`` and ``flow/route.tcl``: the placer still
weights nets by slack but keeps none of its trial buffering
(``-keep_resize_below_overflow 0``), and setup repair runs only where the worst slack is
under 0.1 ns (``SETUP_REPAIR_BELOW``). Placement and the tree now skip it; at global route
the slack read -0.365 ns and the repair ran. Two smaller changes came with this. The
placement stage freed scan_en and test_mode for the design repair with a switch of the
layout tool's own; it now takes their case analysis off and puts it back, which OpenROAD's
commands do too. The scan input buffers from the stitcher are held with a do-not-touch
flag, because the repair after the tree removed the one on scan_in[0] in a trial, and
sign-off's electrical check then found that port bare.

Cells added by each step (tap cells left out), for r07's layout and for the first layout
with these fixes, which r10 judged:

==================================================  ========  ========
step and reason                                     r07       r10
==================================================  ========  ========
synthesis                                           36,808    36,642
floorplan (scan twins, tie cells)                   37,155    36,980
port buffers (buffer_ports)                         +125      +125
timing-driven global placement                      +9,971    0
scan stitching (6 lockups, 8 buffers, ties gone)    -310      -310
design repair at placement (slew, capacitance)      +245      +3,538
setup repair at placement                           -187      0
clock trees, design and hold repair after them      +394      +369
repair on global routes (slew 0.5 ns)               .         +2,054
setup repair on global routes                       .         +77
hold repair on global routes                        .         +42
antenna repeaters and diodes                        .         +339
ECO rounds (tap delays, hold, slew)                 .         +227
after routing                                       47,816    43,441
==================================================  ========  ========

The r07 column has no split after the tree because its logs were not kept by stage; its
routing stage added 423 cells in all. The repair on global routes now adds 2,054 buffers
for 647 nets over the 0.5 ns slew limit, which the placer's buffering used to cover. That
limit is the SDC's own: it was set for the SRAM address pins and holds every net. A trial
with the library's 1.5 ns on every net put 990 buffers in at placement instead of 3,595,
but it would leave the SRAM address pins without the 0.5 ns that their listed exception
promises, and the SDC gives no narrower object for that limit than the design, so it was not
taken. The count is listed as noticed and left.

Area and power, from the whole sign-off runs (r11's layout differs from r10's only in the
split taps of the clock tree):

==============================  ==============  ==============
figure                          r07             r11
==============================  ==============  ==============
placed cells (sign-off's)       47,807          43,432
standard-cell area              456,503 um2     456,837 um2
power, workload at typical      109.6 mW        112.9 mW
setup slack, func_a at ss       +0.989 ns       +0.898 ns
==============================  ==============  ==============

The area did not fall with the count: repair on the global routes now sizes up about 5,800
cells, where the placer's buffers used to carry the load. Power rose, mostly in the clock
network, by the tap delays of r09. Setup slack fell by 0.09 ns, since the placer no longer
buys margin beyond the limit.

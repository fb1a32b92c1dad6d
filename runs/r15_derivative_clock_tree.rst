r15: the four-channel derivative's clock tree
=============================================

The derivative's plan holds its trial tree to 3.25 ns from the clk_a or clk_b pin at ss
(the block's 3.3 ns less its trial-to-routed growth, design review D1), with 0.6 ns of skew
and the plan's 0.1 ns rise/fall budget. These trials were built on the derivative's first
floorplan (core 2803.24 x 2004.64 um) with ``make DESIGN=ratnagiri_csr4 trial-cts``, and then
taken through the whole layout.

With the block's settings the tree read 3.504 ns from clk_b (3.458 ns from clk_a), 0.634 ns
of skew and -0.109 ns of fall-less-rise, where the block reads 3.194 ns and 0.587 ns with the
same flow. Every ungated sink was under about 3.23 ns; the latest were the dechirp unit's
gated registers::

    root (mux gate, inverter, NAND)     0.745
    clock_trunk_0, 1,992 um of feed     0.436   (0.422 pF)
    clock_trunk_east, spine east half   0.523
    dechirp clock gate (sdlclkp_4)      0.574
    region driver                       0.396
    group driver, eight taps            0.459   (0.451 pF)
    tap, 33 sinks                       0.365   -> 3.504 at u_dechirp.capture[53]

Against the block the same path grew 0.36 ns, most of it in the group driver and the taps
(+0.20 ns). The capture registers gather at the dechirp SRAMs' read ports, and the south and
north rows faced those ports toward the core's edges, 750 to 970 um from the gate. A group
driver's load was mostly its taps' inputs (a clkinv_16 takes 38 fF), and the gate's rising
edge slows by about 3.8 ps for each fF it drives, so every region driver added to the gate
also widened the rise/fall difference.

=====  ====================================================  ===============  ===========  =========
trial  change                                                clk_a / clk_b    skew ss/ff   fall-rise
=====  ====================================================  ===============  ===========  =========
t1     the block's settings                                  3.458 / 3.504    0.634/0.244  -0.109
t2     groups of 4 taps, 5 behind a gate                     3.436 / 3.482    0.705/0.269  -0.150
t3     t2 and a feed of four inverters                       3.553 / 3.598    0.705/0.270  .
t7     t2, the dechirp gate on its own feed cell, clkinv_8   3.357 / 3.404    0.650/.      -0.128
       taps
t9     t7, the gate's feed cell halfway to the gate          3.357 / 3.403    0.517/0.237  -0.186
t10    dechirp read ports turned toward the rows' middle     3.425 / 3.472    0.596/0.263  -0.171
t12    t10, spread groups split, the gate back on the spine  3.304 / 3.352    0.670/0.263  -0.133
t14    a spine driver moves along the spine past a macro     3.272 / 3.319    0.589/0.223  -0.111
t20    gated taps of 48, groups spread over 800 um split     3.224 / 3.272    0.500/0.204  -0.080
t21    t20 with clkinv_16 taps                               3.250 / 3.298    0.466/0.174  -0.083
t27    t20 and the dechirp rows 150 um in from the edges     3.205 / 3.248    0.528/0.219  -0.063
t28    rows 250 um in                                        3.143 / 3.201    0.464/0.206  -0.074
t38    six region drivers behind the gate                    3.152 / 3.210    0.462/0.219  -0.107
t40    34 sinks a gated tap, seven taps a group, rows 300    3.167 / 3.217    0.456/0.190  -0.091
       um in (kept)
=====  ====================================================  ===============  ===========  =========

Several trials did not move as predicted, and the table keeps them: four feed inverters
(t3) lost more in cell delay than they gained in slew; a feed cell of the gate's own (t7,
t9) saved only 0.03 ns, since it put its wire on the feed net; smaller groups behind the gate
(t2, t15, t38) slowed the gate itself and widened its rise/fall. Rows 250 um in (t28) passed
the trial but routed to 3.461 ns, because the tracker's taps of 49 sinks ran 0.58 ns routed;
at 300 um and 34 sinks a gated tap (t40) no gated group driver carries an eighth tap.

What was kept (``flow/settings_csr4.tcl``, ``flow/clock_trunk.tcl``, ``flow/floorplan.tcl``):
the dechirp SRAMs turn their read ports toward the butterfly engine between the rows, and the
rows stand 300 um in from the core's south and north edges; taps are clkinv_8; gated taps take
34 sinks; groups of taps that spread over 800 um are split; a spine driver whose region lies
beyond a macro moves along the spine until its wire passes beside it; and a feed corner no
longer counts an obstacle that holds one end of the wire (the feed from the NAND, 2 um above
the keep-out, had stopped the tree stage). The block's settings leave all of these off, and
its trial, tree, floorplan and placed DEFs came out the same, byte for byte.

==================================  ================  ==============  ==========  ==============
tree                                clk_a / clk_b ss  skew ss / ff    fall-rise   port registers
==================================  ================  ==============  ==========  ==============
trial (placement estimates)         3.167 / 3.217     0.456 / 0.190   -0.091      0.137
built tree, placed                  3.147 / 3.205     0.562 / 0.227   -0.088      0.177
routed, layout tool's extraction    3.329 / 3.391     0.390 / 0.126   -0.082      0.142
==================================  ================  ==============  ==========  ==============

The routed layout had no global-route overflow and no router or antenna violations after
routing and after each ECO round (the first added 36 tap delays, the second 2). Setup at the
route stage read +0.576 ns in func_a and +2.799 ns in func_b.

Left thin: the rise/fall difference behind the dechirp gate (-0.082 to -0.091 ns against
0.1 ns) and the built tree's skew at 0.562 ns, so the 0.5 ns aim holds on the trial and
routed trees only. Not run here: sign-off's extraction of the routed tree and the switch
simulation, which the derivative's sign-off run covers.

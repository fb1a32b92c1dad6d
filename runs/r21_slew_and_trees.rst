r21: slew limits, the keep-out's halo, and one clock tree for both configurations
=================================================================================

Release 1.1 held every net to 0.5 ns of transition because the SRAM view asks 0.04 ns on
its address and mask pins, its grid met the PLL keep-out at the keep-out's edge, and the
block kept its own clock tree while the derivative's was sized by stage load. This run
changes all three and judges each step at placement, on the trial and built trees, and on
three trial layouts routed to the end, before the whole sign-off runs of r22.

Slew limits
-----------

The flow's run-time copy of the SRAM Liberty now gives addr0, addr1 and wmask0 0.5 ns (the
view's default_max_transition) instead of deleting their limit, and sign-off reads the same
copy under ``[[macro]]``. Data nets are held to 1.0 ns (specification, section Constraints,
Slew limit) and clock paths to 0.5 ns in every mode. Synthesis reads the same SDC, and gave
fewer cells: 35,313 against 36,642 for the block, 41,821 against 43,604 for the derivative.

At the block's global placement, before any repair, 2,848 of 38,798 signal nets were over
0.5 ns and 534 over 1.0 ns. Of those 534, 418 have four loads or fewer, and 252 are driven
by a flip-flop (230 by sdfrtp_1): register outputs that cross the die, such as
``u_pfb.sample[*]`` and ``u_pfb.frame[*]`` into the multiply-accumulate array, at 6 to 9 ns
before repair. They need buffers at any limit up to the library's own 1.5 ns. The repair at
placement then read::

    [INFO RSZ-9914] 139 nets meet their limits too narrowly for what routing may add.
    [INFO RSZ-0034] Found 637 slew violations.
    [INFO RSZ-0036] Found 568 capacitance violations.
    [INFO RSZ-9970] Found 3 net(s) ahead of set or reset pins or into blocks that switching neighbours could flip.
    [INFO RSZ-0039] Resized 254 instances.
    [INFO RSZ-0038] Inserted 1920 buffers in 1186 nets.

1,920 buffers against 3,538 at 0.5 ns (r08). The capacitance violations are the library's
own limits on the same long nets. The repair also buffers nets that meet their limits: 139
whose margin it judges too small for the routes to come, and 3 into set or reset pins or the
SRAMs, against crosstalk. The layout tool offers no OpenROAD option that turns either off,
and together they are under a tenth of the buffers; they are listed here and left.

Setup repair was the larger cost. It ran where the worst slack was under 0.1 ns, and after
the block's new tree the slack was +0.073 ns, so it sized up 5,058 cells and rebuilt 332
cones of logic that met. Setup repair now runs only where a path misses
(``SETUP_REPAIR_BELOW`` 0.0). The block's global routes then read -1.468 ns in func_a, and
the repair there brought the routed layout to +0.691 ns. The derivative's read -5.732 ns
(TNS -217.5 ns) on the global routes and +1.213 ns after their repair, the same with either
threshold, since its tree left +0.780 ns. The counts of every stage are in r22.

The keep-out
------------

The block's first layout with the 2.0 um halo (before the tree changes below) finished with
no router check violation, where r20 had 19 at the keep-out's edge::

    finish: 0 router check violations, 0 antenna violations

``make finish-test`` plants a met4 obstruction 0.1 um beside a VGND strap of the last ECO
round's database and runs the finish stage on it, which now fails on any violation::

    fault: met4 obstruction 0.1 um east of the VGND strap at x 2607.62 um
    finish on the planted fault: exit 1
    finish: 1 router check violations, 0 antenna violations

Trial trees
-----------

The block took the derivative's 1.1 settings first: eight regions, four taps a group. Every
trial is ``flow/trial_cts.tcl`` on the floorplan, with the change named on top of that first
one. Insertion delay is the latest sink from the clk_a / clk_b pin at ss, the pin slew the
worst register or SRAM clock pin at typical, the transition the largest on the clock nets at
ss. Limits: 3.3 ns for the block and 3.25 ns for the derivative at the time, 120 ps, 0.40 ns.

=====  ==========  ==============================================  ===============  ======  =====
trial  config.     change                                          clk_a / clk_b    pin ps  trans
=====  ==========  ==============================================  ===============  ======  =====
b01    block       the derivative's 1.1 settings                   3.272 / 3.322    116.7   0.352
b02    block       spine middle at 66%                             3.268 / 3.318    116.7   0.352
b03    block       spine middle at 72%                             3.337 / 3.386    116.7   0.352
b04    block       spine middle at 45%                             3.265 / 3.314    116.7   0.352
b05    block       spine middle at 35%                             3.258 / 3.307    116.7   0.352
b06    block       region drivers halfway to their groups          3.338 / 3.388    116.7   0.390
b07    block       b06, spine middle at 35%                        3.295 / 3.344    116.7   0.390
b08    block       region drivers 75% of the way to their groups   3.410 / 3.459    116.7   0.489
b09    block       10 regions                                      3.125 / 3.175    121.6   0.371
b10    block       12 regions                                      3.246 / 3.296    122.0   0.447
b11    block       12 regions, 5 taps a group                      3.150 / 3.199    117.8   0.321
b12    block       10 regions, 5 taps a group                      3.192 / 3.242    121.4   0.328
d01    derivative  region drivers halfway to their groups          3.317 / 3.359    119.1   0.300
d02    derivative  12 regions, 5 taps a group                      3.184 / 3.227    118.3   0.353
d03    derivative  10 regions, 5 taps a group                      3.321 / 3.364    132.9   0.343
=====  ==========  ==============================================  ===============  ======  =====

The block's latest sinks (``u_pfb.hist_write_cs[1]``) hung on a region north of the spine
whose five region drivers stood at the region's centre, 460 um from the spine, while their
groups lay near the spine: each path ran out to the centre and back through two clkbuf_16 of
0.48 and 0.50 ns. Moving the spine's middle changed the latest sink by under 0.07 ns, and
moving the region drivers toward their groups lengthened the spine drivers' wires instead.
Twelve compact regions of five taps a group passed for both (b11, d02) and are taken.

Built trees
-----------

On the placed layouts the derivative's tree came out later than its trial: 3.436 / 3.476 ns
at twelve regions, and 3.351 / 3.390 ns at the 1.1 settings, where release 1.1's own
placement had given 3.182 / 3.240 ns (rebuilt here from commit 16b8885). The new placement
put a region of the rotators about 700 um south of the spine, and the same detour came back:
its spine driver drove 0.160 pF out to the region's centre and its region driver 0.164 pF
back north to a group. Each trial below is ``flow/cts.tcl`` on the placed layout.

=====  ==========  =================================================  ===============  ========
trial  config.     change                                             clk_a / clk_b    result
=====  ==========  =================================================  ===============  ========
c01    derivative  the 1.1 settings (8 regions, 4 taps)               3.351 / 3.390
c02    derivative  region drivers halfway from centre to spine        3.301 / 3.341    taken
c03    derivative  the same at 30%                                    3.301 / 3.341
c04    derivative  the same at 70%                                    3.304 / 3.343
c06    derivative  c02, groups split over 150 fF, taps over 100 fF    3.295 / 3.334
c07    derivative  c02 at 8 regions, 4 taps                           3.313 / 3.352
c10    derivative  spine and region drivers clkinv_16                 3.458 / 3.498    slower
c11    block       c10 and c02                                        3.332 / 3.429    slower
c16    derivative  c02, trunk rule at single width                    3.301 / 3.341    same
c17    block       c02, trunk rule at single width                    3.173 / 3.271    taken
=====  ==========  =================================================  ===============  ========

Inverters as spine drivers load the spine halves with their 44 fF inputs, twelve a half, and
slowed every sink. The placement estimates ignore the trunk rule's width, so c16 reads as
c02; only routing could judge it. Two more trials with groups split over 150 fF (one for
each configuration) died when five ran at once and the machine ran out of memory.

Routed trials
-------------

Three layouts went from the built tree to the finished database with the trial's settings.
Routed insertion delay from clk_a / clk_b at ss, with sign-off's extraction
(``flow/extract.tcl`` in OpenROAD) and with the layout tool's:

=====  ==========  ==========================================  ===============  ===============  =========================
trial  config.     settings                                    sign-off RC      layout RC        worst fall less rise
=====  ==========  ==========================================  ===============  ===============  =========================
R1     derivative  c02, trunk rule at double width             3.443 / 3.463    3.503 / 3.526    -0.108 ns (layout RC, over)
R2     derivative  c02, trunk rule at single width             3.454 / 3.479    3.351 / 3.378    -0.098 ns (sign-off RC)
R3     block       c17, setup repair only on a miss            3.200 / 3.297    3.131 / 3.223    -0.058 ns (sign-off RC)
=====  ==========  ==========================================  ===============  ===============  =========================

The layout tool's extraction charges the double-width rule 0.15 ns that sign-off's does not,
and at double width R1 missed both the 3.5 ns limit and the 0.1 ns rise/fall budget on that
reading; r17 had seen wider wire slow the feed too. The trunk rule is now single width at
double spacing. The clock nets carry under 0.1 mA, far under the layers' limits.

Gates. From the trial to the routed tree the derivative grew 0.252 ns (3.227 to 3.479 ns
with sign-off's extraction), and from the built to the routed tree 0.138 ns. The trial's
gate is therefore 3.24 ns and the built tree's 3.36 ns, for both configurations, which
replaces 3.3 ns for the block and 3.25 ns for the derivative. Under these gates the
derivative's built tree keeps 0.019 ns and its routed tree 0.021 ns, and its worst
fall-less-rise 0.002 ns, the thinnest margins of this release.

Setup repair on failing paths alone
-----------------------------------

Where a path misses, the layout tool's setup repair sizes every cell of the design together
(its own message says so: "most of these are on paths that met"). On the derivative's
placement 11 endpoints missed by up to 0.567 ns, and the repair resized 8,806 cells (7,511 up)
and put in 1,856 buffers; on its global routes 32 missed by up to 0.759 ns, and it resized
5,298. The tool has an option of its own that keeps the repair to the failing paths. Two
trial layouts took it at every setup repair:

=====  ==========  =================  ===============  ================  ====================
trial  config.     placed cells       cell area        setup, func_a ss  taken
=====  ==========  =================  ===============  ================  ====================
R3     block       39,300             417,589 um2      +0.691 ns
R5     block       39,352             409,303 um2      +0.131 ns         no
R2     derivative  48,845             499,667 um2      +1.213 ns
R4     derivative  46,303             479,261 um2      -0.135 ns         no, misses setup
=====  ==========  =================  ===============  ================  ====================

(Counts and areas from the finished DEFs, taps and fill left out, and slacks from the route
stage's report.) The option saved 2 to 4% of cell area but left the derivative's routed
layout short of setup, since no later stage repairs setup, and the block with 0.131 ns.
Both configurations already meet the area and cell targets by a wide margin without it, so
it is not taken; an option of the layout tool's own would also have to live in
``tools/``. Listed in the README as a weakness.

Not run here: the whole sign-off (r22), the SRAM pins' slew at sign-off (r22), any trial of
the mux region, whose cells spread over 30 um more than in release 1.1 and took 0.044 ns more
to the NAND's output.

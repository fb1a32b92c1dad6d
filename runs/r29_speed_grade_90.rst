r29: speed grade 90, from the gap to a signed-off layout
========================================================

The grade is the block at 90.0 MHz (clk_a, 11.111 ns) and 76.8 MHz (clk_b, 13.020 ns) on the
block's outline and pins (specification, section Speed grade 90). Its constraints are the
block's four mode files with the grade's periods read first (``constraints/grade_s90.sdc``),
and ``DESIGN=ratnagiri_csr_s90`` builds it in ``build/flow_s90``.

The gap
-------

Sign-off's timing alone (``--only timing``, in a folder of its own) timed release 1.3's routed
block (r26) against the grade's constraints::

    FAIL  slack  95 of 96 items passed
        fail setup/func_a/ss_100C_1v60: -1.437 ns (at least 0), g_rot[0].u_rot.u_mix_sin.low_partial[9]$_DFF_PP0_/Q
        to g_rot[0].u_rot.u_mix_sin.product[32]$_DFF_PP0_/D; 568 of 11292 endpoints miss, by 280.6 ns in all

func_b met (+0.414 ns), and hold, the ports, the clocks and the electrical rules passed.
``make path-classes`` on that layout and extraction sorted the failing endpoints of func_a.
Every class is a one-cycle carry chain of full adders (depth 18 to 34, fa cells of
0.75 to 1.14 ns each at ss), as in release 1.3's own worst paths (r27):

=======================================  ==========================  ================  ===============
class of path                            failing endpoints (func_a)  worst, r26 (ns)   worst, grade
=======================================  ==========================  ================  ===============
rotator mixing multipliers               131                         -1.438            +0.716
rotator frame rotation                   55                          -1.239            +0.735
rotator NCO, sweep and rotation select   71                          -1.234            +0.800
filter bank multiply-accumulate          154                         -0.980            +0.660
tracker                                  96                          -0.950            +0.801
dechirp butterfly                        58                          -0.939            +0.688
dechirp magnitude and peaks              3                           -0.754            +1.111
=======================================  ==========================  ================  ===============

The last column is the grade's own layout below, all endpoints of func_a at ss. The worst SRAM
read (a dechirp buffer into its capture register) read +1.276 ns on r26's layout and +1.834 ns
on the grade's.

How it closed
-------------

The RTL was not changed. Synthesis against 11.111 ns at the higher effort chose its own sum
and product forms for the period (2,422 full adders against the block's 2,455, 35,063 cells
against 35,313), and placement, the tree and every repair worked against the grade's
constraints. The flow met the grade at its first attempt; what followed were faults of the
layout, each found by a check:

=====  ===========================================================  =============================================
try    change                                                       result
=====  ===========================================================  =============================================
0      grade's synthesis and constraints, block's flow settings     sign-off timing +0.584 ns, hold +0.131 ns; but
                                                                    124 of 148 signal pins off the block's
1      the block's pins copied from its floorplan (review G4)       routed +0.686 ns (layout tool), pin order equal
                                                                    to the block's; built tree 3.393 ns and
                                                                    0.112 ns rise/fall, over its gate
2, 3   a region driver split, then region drivers moved to their    built tree worse (3.556 and 3.642 ns), both
       groups                                                       dropped
4      sixteen clock regions in place of twelve                     built tree 3.279 ns, 0.084 ns; whole sign-off
                                                                    failed only the antenna check, one SRAM input
5      SRAM inputs reached through a via's landing pad buffered     SIGNOFF PASS, 30 checks
       (46 pins), the route stage's crash on two pins of one net
       mended
=====  ===========================================================  =============================================

The tries changed the pins, the clock tree and the antenna buffers, not the logic, and their
path classes were not read one by one; only their worst slack was (sign-off's +0.584 ns on
try 0, the route stage's +0.686 ns on try 1 and +0.596 ns on try 4, all in func_a at ss).
Tries 2 and 3, and trial counts of 14 and 18 regions, were judged on the built tree alone and
not routed. Sixteen regions gave the lowest insertion delay and rise/fall difference of those
counts (3.309 ns and 0.100 ns with fourteen, 3.397 ns and 0.097 ns with eighteen, in func_b).
The grade also triggered the spare placement's post-legalization rule on a real layout for
the first time: 35 clusters, 2 of them added after legalizing, farthest register 343 um.

The signed-off layout
---------------------

The whole sign-off run with ``--record``, on commit e16e239::

    SIGNOFF PASS ratnagiri_csr_s90: 30 passed; not applicable: frozen, rebuilt, levels, record
    figures: synth_cells=35054 cell_area_um2=4.2073e+05 power_mw=132.54 period_ns=11.111
    setup_slack_ns=0.66054 hold_slack_ns=0.10723

=================  ==================  ==================  ==================  ==================
mode               setup ss            setup ff            hold ss             hold ff
=================  ==================  ==================  ==================  ==================
func_a (11.111)    +0.661              +3.876              +0.377              +0.107
func_b (13.020)    +2.513              +4.782              +0.377              +0.107
shift, capture     +8.021              +9.952              +0.377              +0.107
=================  ==================  ==================  ==================  ==================

The layout would close at ss at 10.450 ns in func_a (95.7 MHz) and 10.507 ns in func_b
(95.2 MHz), each the period less its worst slack. The worst paths of func_a, all carry chains of
full adders, are the filter bank's multiplier (``u_mac.g_tap[*].u_multiplier.low_partial`` to
``product``, +0.660 ns, 23 cells, fa_2 cells of 0.76 ns), the butterfly's half sum
(``a_second`` to ``half_b_real``, +0.688 ns) and the high partial product of the same multiplier
(+0.702 ns); func_b has the same three at +2.512, +2.540 and +2.554 ns. 89.0% of the register
endpoints in func_a keep 2.0 ns of setup slack or more (median 8.82 ns), which the spare reach
of 350 um assumes (review G12).

Power at typical with sign-off's split is 132.5 mW: 96.0 mW in the SRAMs (7.2 mW each added),
12.0 mW in the clock network, 17.9 mW sequential, 6.7 mW combinational, 0.09 mW leakage. The
static drop is 12.8 mV (0.71%). 39,363 placed cells, 420,729 um2 of standard cells.

The picture shows the finished layout with its fill, drawn as the block's is and scaled to
960 pixels wide. It was made with ``make DESIGN=ratnagiri_csr_s90 picture
PICTURE_DEF=build/flow_s90/finish/ratnagiri_csr.def`` from the finished DEF of the release run
r31 (sha256 631e9ee7), which equals this run's layout by sha256.

.. image:: images/r29_grade_routed.png
   :width: 480

The project's thirteen checks of the grade, each run by make with ``DESIGN=ratnagiri_csr_s90``
on that layout and sign-off's parasitics, all passed: check-floorplan and its test,
finish-test, cts-latency (3.238 / 3.279 ns against the 3.36 ns gate, 0.081 ns rise/fall),
routed-latency (3.189 / 3.229 ns, skew 0.365 ns, rise/fall 0.072 ns) and routed-latency-layout,
switch-sim-routed (shortest pulse 5.463 ns, res_clk low at ss, against 5.456 ns), scan-sim and
scan-sim-routed, reset-check and reset-check-routed, pin-order-check and its test. The switch
simulation of the synthesized netlist passed at ss, tt and ff (shortest 5.522 ns).

Not run here: the grade's hand-off, which the release run writes, and a whole sign-off of the
block after the constraints took the periods as parameters. The block's synthesized netlist,
DEF, GDS and routed netlist were rebuilt with those constraints and equal r26's by sha256, and
so did revision 2's layout in a clean clone of commit 8b6d776; the derivative's four files
were rebuilt at e16e239, with the grade's tree and antenna settings in the shared scripts,
and equal r26's too. The block and revision 2 were not rebuilt at e16e239; the release run
compares all three.

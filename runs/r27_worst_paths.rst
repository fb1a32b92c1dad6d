r27: the worst setup paths of release 1.3's layouts, by class
=============================================================

The target ``make path-classes`` reads the worst setup endpoints of a routed layout in one
mode at ss_100C_1v60, on sign-off's extraction, with the layout tool's timer
(``flow/path_classes.tcl``), and sorts them into classes of path by start and end register,
bit and generate indices left out (``scripts/path_classes.py``). It read the 2,000 worst
endpoints of release 1.3's layouts of the block and the derivative (run r26) in func_a and
func_b, in place in that run's build folder (REL below), and wrote under ``build/paths/``::

    make path-classes MODE=func_a PATHS_DB=REL/flow/finish/ratnagiri_csr.odb \
        PATHS_SPEF=REL/signoff/ratnagiri_csr/parasitics/ss_100C_1v60.spef PATHS_DIR=build/paths/ratnagiri_csr
    make DESIGN=ratnagiri_csr4 path-classes MODE=func_a PATHS_DB=REL/flow4/finish/ratnagiri_csr4.odb \
        PATHS_SPEF=REL/signoff/ratnagiri_csr4/parasitics/ss_100C_1v60.spef PATHS_DIR=build/paths/ratnagiri_csr4

and the same with ``MODE=func_b``. ``make path-classes-test`` passed: the report refuses a
table without endpoints, a row whose slack is not a number, a row short of a field and a
missing table, each with its own message, after a good table of two rows has passed.

The layouts are the finish stage's databases of r26, written with these DEFs, and the
parasitics are sign-off's own extraction at ss_100C_1v60 in r26. The constraints are each
mode's files as they stand, which since the release take the clock periods as parameters,
with the release's values as defaults.

===================================================  ================================================================
file in REL                                          sha256
===================================================  ================================================================
flow/finish/ratnagiri_csr.def                        f7fce555e742c4e83be8c44ec78f3d2af470469da8cee1574064662418624ae9
flow4/finish/ratnagiri_csr4.def                      eead3d4acb03070407c03bbeec5f3fc780988e971491ff9c9357f8c2f8e606f6
signoff/ratnagiri_csr/parasitics/ss_100C_1v60.spef   786c12096e4323fac2f081f640c2c3f85a2fcf030b776a3ff07b7df80ab9b0f7
signoff/ratnagiri_csr4/parasitics/ss_100C_1v60.spef  2cdfcc53925a06c1715b8391402623d7c14e0b98528f1797e973a88f0a9e213c
===================================================  ================================================================

The two DEFs are those of r26's table.

Worst slack against sign-off
----------------------------

Each worst path is sign-off's own, and each slack reads 1.0 to 1.2 ps under sign-off's:

==============  ======  ==========  =============  ==========
configuration   mode    this run    sign-off, r26  difference
==============  ======  ==========  =============  ==========
ratnagiri_csr   func_a  +0.7178 ns  +0.7190 ns     1.2 ps
ratnagiri_csr   func_b  +2.9408 ns  +2.9420 ns     1.2 ps
ratnagiri_csr4  func_a  +0.4553 ns  +0.4563 ns     1.0 ps
ratnagiri_csr4  func_b  +2.6783 ns  +2.6793 ns     1.0 ps
==============  ======  ==========  =============  ==========

The difference is the timer's. OpenROAD, which sign-off's timing runs on, read the same DEF,
extraction and constraints with the same script and gave sign-off's four figures to the
femtosecond (0.718987 ns for the block in func_a). The layout tool's timer gives the late
clock edge 19 ps less delay at the root (16 ps of it at the first trunk inverter after the
mux's NAND3, whose output slew it reads as 0.210 ns against 0.247 ns), and the launching
path and the reconvergence credit share that, so 1.2 ps is left. It is within the 5 ps
allowed and errs on the safe side, so the figures below stand as read.

The three worst classes
-----------------------

In both configurations the three worst classes and their worst paths are the same in func_a
and func_b, with 2.223 ns more slack in func_b: the 2.292 ns of longer period less 0.069 ns
more uncertainty. Endpoints are those of the class among the 2,000 worst, func_a / func_b.
Depth counts the cells after the launching register; delays are in ns at ss.

==============  =============================================  =========================================  ===============  =========  =====  ======================================
configuration   start                                          end                                        slack a / b      endpoints  depth  largest cells
==============  =============================================  =========================================  ===============  =========  =====  ======================================
ratnagiri_csr   ``g_rot[*].u_rot.u_mix_sin.low_partial``       ``g_rot[*].u_rot.u_mix_sin.product``       +0.718 / +2.941  35 / 33    24     sdfrtp_1 0.846, fa_2 0.765, fa_2 0.764
ratnagiri_csr   ``g_rot[*].u_rot.mix_sin2``                    ``g_rot[*].u_rot.u_mix_sin.low_partial``   +0.890 / +3.113  36 / 32    32     fa_1 1.137, fa_1 0.952, fa_1 0.918
ratnagiri_csr   ``g_rot[*].u_rot.u_frame.hold_i``              ``g_rot[*].u_rot.u_frame.pair``            +0.917 / +3.140  6 / 5      34     sdfrtp_2 0.999, fa_2 0.940, fa_2 0.853
ratnagiri_csr4  ``u_dechirp.u_butterfly.partial_high1``        ``u_dechirp.u_butterfly.product1``         +0.455 / +2.678  13 / 13    28     sdfrtp_1 0.798, fa_2 0.763, fa_2 0.762
ratnagiri_csr4  ``u_pfb.u_mac.g_tap[*].u_multiplier.product``  ``u_pfb.u_mac.partial_sum``                +0.506 / +2.729  23 / 23    26     fa_2 0.994, sdfxtp_1 0.830, fa_2 0.822
ratnagiri_csr4  ``g_rot[*].u_rot.mix_data2``                   ``g_rot[*].u_rot.u_mix_cos.high_partial``  +0.540 / +2.763  24 / 24    24     fa_1 1.077, sdfrtp_2 0.998, fa_1 0.967
==============  =============================================  =========================================  ===============  =========  =====  ======================================

What limits each, from its worst path (data path from the launching clock pin):

The block. (1) ``g_rot[0].u_rot.u_mix_sin.low_partial[9]`` to ``product[32]``, 11.500 ns: the
second stage of a rotator's mixing multiplier, the 34-bit sum of the shifted high partial
product and the low one, a ripple of full adders: ten fa_2 carries take 7.3 ns of it, nine of
them about 0.76 ns each. (2) ``g_rot[1].u_rot.mix_sin2[3]`` to ``u_mix_sin.low_partial[26]``,
11.221 ns: the same multiplier's first stage, the 27-bit product of the sample and the sine's
low byte, through the partial-product array (ten o21ai, seven nand2) and three fa_1. (3)
``g_rot[2].u_rot.u_frame.hold_i[0]`` to ``u_frame.pair[25]``, 11.369 ns: the rotator's frame
rotation, the 28-bit difference Q - I that the Q part takes, through a carry chain of o21ai
and nand2 and six fa_2, launched by a register whose Q drives an inv_16.

The derivative. (1) ``u_dechirp.u_butterfly.partial_high1[0]`` to ``product1[28]``,
11.706 ns: the second half of the dechirp butterfly's twiddle multiplier, the 32-bit sum of
the shifted high partial product and the low one, again a ripple: eight fa_2 carries in a
row take 6.0 ns. (2) ``u_pfb.u_mac.g_tap[7].u_multiplier.product[0]`` to
``u_pfb.u_mac.partial_sum[1][27]``, 11.905 ns: the first adder stage of the filter bank's
multiply-accumulate, the sum of four 28-bit tap products, through eight fa_2 of the adder
tree and its carry chain. (3) ``g_rot[3].u_rot.mix_data2[1]`` to
``u_mix_cos.high_partial[24]``, 11.561 ns: the first stage of a rotator's mixing multiplier on
the cosine side, the sample times the cosine's high byte, through the partial-product array,
three fa_1 and two fa_2.

All six are one-cycle carry chains of full adders on the core clock, and wires take 0.007 to
0.023 ns of their data paths: the cells limit them, not the routes. The block's mixing
multiplier is the derivative's seventh class (+0.630 ns in func_a), and the derivative's
butterfly multiplier the block's sixteenth (+1.217 ns): the logic is the same, and each
layout's placement and sizing set the order.
No SRAM read or port budget comes near. The block's first such classes in func_a are the
dechirp buffers' reads into ``u_dechirp.capture`` (half a cycle, six cells, +2.321 ns; class
16 in func_b at +3.440 ns, since the half cycle gains only half of the longer period) and
``res_ready``'s 5.3 ns budget into ``u_stream.res_data`` (+3.107 ns). In the derivative
neither is among the 2,000 worst in func_a, which end at +3.278 ns.

Not run: hold, and the test modes.

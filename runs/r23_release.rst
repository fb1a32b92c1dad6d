r23: release 1.2, clean checkout, make signoff for both configurations
======================================================================

A clean clone of commit d9a4e49, with an empty ``build/``, ran ``make signoff`` (both
configurations, every stage from synthesis to GDS, each whole sign-off run and the project's
twelve checks), then ``make handoff`` and ``make DESIGN=ratnagiri_csr4 handoff``,
``make trial-cts`` for both, and ``make switch-sim`` on both synthesized netlists::

    SIGNOFF PASS ratnagiri_csr: 30 passed; not applicable: lock, frozen, rebuilt, levels
    signoff: 12 passed, 0 failed, sign-off PASS
    SIGNOFF PASS ratnagiri_csr4: 30 passed; not applicable: lock, frozen, rebuilt, levels
    signoff: 24 passed, 0 failed over 2 configurations; sign-off ratnagiri_csr PASS, ratnagiri_csr4 PASS

Sign-off's lock check had nothing to compare in the release clone, which has no locked copy
beside it; ``signoff lock`` passes in the project's own checkout and in CI. The run took
91 minutes for make signoff (01:53 to 03:24 UTC). The layouts equal the trial layouts R9 (block) and R8 (derivative) of r22 byte for
byte, and neither synthesized netlist equals release 1.1's, since synthesis reads the new
1.0 ns slew limit.

.. image:: images/r23_routed.png
   :width: 480

.. image:: images/r23_csr4_routed.png
   :width: 480

================================  ================================================================
file                              sha256
================================  ================================================================
flow/synth/ratnagiri_csr.v        4c8d9e147668107f12b22896a436f3ebcdde706463b5d14137a1eefe87fa784d
flow/finish/ratnagiri_csr.def     201742b90967858c05aeafd53ceac3fad95975040ec8725f8d6a8672c63f1754
flow/finish/ratnagiri_csr.gds     c26f87cf671c9aa3d87faf1d330b2705b42fac96942d8136cd3b7690109b3051
flow/finish/ratnagiri_csr.v       ab084b0f72c784d6abe7d2fae77ce0c851a511f08762ee01c6d3bb87e82eaa5a
flow4/synth/ratnagiri_csr4.v      21164f0133b9b64ab47d648408a26d66d00534057f85916027d21f451fdf48de
flow4/finish/ratnagiri_csr4.def   23ce10b0b09c7734fba4cc2446ac4b3c2062e4c1824f6a1c57908de83a12dc79
flow4/finish/ratnagiri_csr4.gds   df0039cc8d9050cb304130074325fb85c0bcf817a5c45f34c83fa7f5aee006d0
flow4/finish/ratnagiri_csr4.v     c09e19710aec9ab5fe202f62cab2acc71190b3433e3fbabea1f5f5cfc0857cab
================================  ================================================================

Release 1.1's synthesized netlists were 600757c9... (block) and dfa7ee9e... (derivative).

Against release 1.1
-------------------

===========================================  =====================  =====================  =====================  =====================
figure                                       block r20              block r23              derivative r20         derivative r23
===========================================  =====================  =====================  =====================  =====================
synthesized cells (sign-off's)               36,633                 35,304                 43,594                 41,811
placed cells                                 43,558                 39,668                 54,471                 46,779
standard-cell area                           457,531 um2            414,950 um2 (-9.3%)    541,179 um2            485,078 um2 (-10.4%)
power at typical                             112.91 mW              110.30 mW              125.38 mW              124.64 mW
setup at ss, func_a / func_b                 +0.880 / +3.103 ns     +0.752 / +2.975 ns     +0.738 / +2.961 ns     +0.154 / +2.377 ns
hold, worst (ff)                             +0.112 ns              +0.109 ns              +0.113 ns              +0.117 ns
port hold, worst (ff)                        +0.162 ns              +0.111 ns              +0.116 ns              +0.126 ns
insertion, clk_a / clk_b (sign-off RC)       3.281 / 3.333 ns       3.220 / 3.317 ns       3.305 / 3.366 ns       3.425 / 3.450 ns
insertion, clk_a / clk_b (layout RC)         .                      3.116 / 3.210 ns       3.415 / 3.477 ns       3.327 / 3.353 ns
skew at ss / ff (sign-off RC)                0.359 / 0.143 ns       0.347 / 0.146 ns       0.313 / 0.151 ns       0.366 / 0.161 ns
worst fall less rise (sign-off RC)           0.077 ns               0.060 ns               0.066 ns               0.098 ns
clock-pin slew at typical (sign-off)         138.4 ps               102.4 ps               92.9 ps                141.8 ps
SRAM address and mask pins at ss             (0.5 ns by the SDC)    0.406 ns               (0.5 ns by the SDC)    0.353 ns
worst data-net transition at ss              .                      0.994 ns               .                      0.990 ns
static IR drop                               0.59%                  0.58%                  0.67%                  0.66%
shortest switch pulse, routed (ss)           6.589 ns               6.580 ns               6.585 ns               6.573 ns
router check at the finish stage             19                     0                      19                     0
===========================================  =====================  =====================  =====================  =====================

(r20's layout-RC reading of the block was not recorded. r20's record did not count the finish
stage's router check violations; release 1.1's commit, rebuilt here for r22, reports 19 for
each configuration, all where the grid met the keep-out's edge.)

The derivative's setup slack in func_a fell by 0.58 ns. Its worst paths are the rotators'
and the multiply-accumulate array's carry chains (``g_rot[3].u_rot.acc_i[0]`` to
``g_rot[3].u_rot.u_frame.pair[26]`` at +0.154 ns, ``u_pfb.u_mac.g_tap[4]`` product to
partial sum at +0.267 ns): the global routes' repair now stops at the limit (r22). Its
rise/fall difference takes 0.098 ns of the 0.1 ns budget at ``u_dechirp.g_buf[1]``'s clk0,
and its clock-pin slew 141.8 ps of 150 ps, at ``g_rot[1].u_rot.u_frame.bit_index[0]`` on
the core tree (118.3 ps on the trial, whose 120 ps limit left that margin for the wires).

Cells by stage
--------------

``scripts/stage_cells.py`` on each configuration's stage DEFs (tap and fill cells left out),
as r08 counted by hand:

====================================================================  ========  ==========
step                                                                  block     derivative
====================================================================  ========  ==========
floorplan: synthesized netlist, scan twins, tie cells                 35,642    42,200
port buffers and global placement                                     +125      +125
scan stitching, then design repair at placement (slew, capacitance)   +1,608    +1,726
setup repair at placement                                             0         +1,281
clock trees                                                           +514      +519
design and hold repair after the trees                                +101      +124
repair on global routes (design, setup, hold), antennas               +1,286    +528
detailed routing, SRAM antenna buffers                                +287      +144
first ECO round (tap delays, hold, slew)                              +81       +130
second ECO round                                                      +24       +2
final                                                                 39,668    46,779
====================================================================  ========  ==========

Against r10's count for the block (r08's table), design repair at placement falls from 3,538
to 1,608 cells and the repair on global routes from 2,054 buffers to 1,286 cells in all,
setup and hold repair included.

After the sign-off runs
-----------------------

Both hand-offs were written, each manifest stating the verdict PASS of its sign-off run.
The worst port hold slack is +0.111 ns for the block (ff, register port in, reg_wdata[10])
and +0.126 ns for the derivative (ff, result stream out, res_data[22]). The abstract LEFs
leave the keep-out and its halo open (obstructions from 502 um), and the stand-alone SDCs
carry the 1.0 ns and 0.5 ns slew limits. ``make trial-cts`` passed for both::

    block       insertion 3.113 / 3.163 ns (gate 3.24), clock pins 117.4 ps (120), transition 0.336 ns (0.40)
    derivative  insertion 3.155 / 3.197 ns (gate 3.24), clock pins 118.3 ps (120), transition 0.310 ns (0.40)

``make switch-sim`` passed on both synthesized netlists at ss, tt and ff, shortest pulse
6.633 ns (core_clk and the SRAM clocks high, ss), every register and coefficient read back::

    SWITCH PASS corner ss_100C_1v60, 1000 switches, shortest high/low in ns, core_clk 6.633/6.700, res_clk 6.644/6.689, SRAM clk 6.633/6.700

The pin orders were written again from these layouts (``doc/pin_order.rst``,
``doc/pin_order_csr4.rst``): every pin keeps its edge and group, the bits within each group
took a new order, and the derivative's register-port and result-stream groups moved by up to
49 um. The clean-clone CI run of the release commit passed in 12 min 44 s.

Not run here: sign-off's lock check in the release clone (run by CI and ``signoff lock``).

r14: release 1.0.1 from a clean checkout
========================================

Commit 17151bd was cloned into a new folder with an empty ``build/``, and ``make signoff``
ran there: every stage from synthesis to GDS with the two ECO rounds, one whole ``signoff
run`` and the project's own checks, in 32 minutes (about 2 in the layout stages, 17 in the
sign-off run and the rest in the checks, most of that the switch simulation). ``make
handoff`` followed in 56 seconds.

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

The hand-off's manifest names commit 17151bd with no local changes and the sign-off run's
verdict PASS; its port slack comparison read 3,552 slacks with none more than 1 ps apart.

The synthesized netlist, DEF, GDS and routed netlist are the same, byte for byte, as those of
the development build that r13 signed off; a later build of the block is compared against
these:

==========================  ================================================================
file                        sha256
==========================  ================================================================
synth/ratnagiri_csr.v       600757c9bffdb8b55e5a332a0ba5636f306e09d474da0e749064e7d9f87e0959
finish/ratnagiri_csr.def    010e8f2c28787b7320b6783b7b80a6d7b2c324b238e7b994ff83cb5043a69f09
finish/ratnagiri_csr.gds    8b721a371628a6f8284c70f799498b259c44d47605e627a8bfc08c19cdeb56b5
finish/ratnagiri_csr.v      8c31cdadaa8c5263e1d78fd49f366793fc4c9d8abf58ee1d77c5f9faf7758d0c
==========================  ================================================================

Sign-off's record check found every figure within its tolerance of ``runs/signoff.csv``,
which still holds r11's figures; they were not recorded again.

What moved from 1.0
-------------------

The constraints time hold at the result stream, the register port and the scan ports from
the clock edge (run record r13), so the flow's hold repair padded those ports and the layout
moved from the tree stage on. Against r12:

======================================  ==============  ==============
figure                                  r12 (1.0)       r14 (1.0.1)
======================================  ==============  ==============
setup at ss, func_a                     +0.898 ns       +0.880 ns
setup at ss, func_b                     +3.121 ns       +3.103 ns
setup at ss, shift and capture          +9.500 ns       +9.487 ns
hold, worst (ff)                        +0.117 ns       +0.112 ns
port hold, worst (ff)                   met by the      +0.162 ns
                                        constraints
placed cells                            43,432          43,558
standard cell area                      456,837 um2     457,531 um2
power at typical                        112.85 mW       112.91 mW
static IR drop                          0.588%          0.588%
worst clock-pin slew at typical         139.5 ps        138.4 ps
======================================  ==============  ==============

The project's clock checks on sign-off's parasitics read 3.281 ns of insertion delay from
clk_a and 3.333 ns from clk_b (3.276 and 3.328 in r12), 0.359 ns of skew at ss and 0.143 ns
at ff (0.358 and 0.142), and a fall-less-rise of 0.077 ns at ss (0.078); the layout tool's
extraction reads 0.423 ns of skew at ss (0.405). The switch simulation of the routed netlist
read shortest pulses of 6.589 ns at ss (an SRAM clock low), 6.637 ns at tt and 6.655 ns at ff,
as in r12, with every register and all 1,024 coefficients read back unchanged.

The hand-off now holds Liberty for all four modes at each corner, read back with their arcs
counted by clock (shift and capture carry setup and hold arcs on scan_clk), and
``port_hold.rpt``.

Worst paths
-----------

Each mode's worst setup path at ss and worst hold path at ff, from the sign-off run's reports.

========  ======  =============================================  ==============================================  ========  ========
mode      check   start point                                    end point                                       clock     slack
========  ======  =============================================  ==============================================  ========  ========
func_a    setup   u_pfb.br_k[2]                                  g_rot[2].u_rot.freq[31]                         clk_a     +0.880
func_a    hold    u_pfb.u_mac.g_tap[6].u_multiplier              u_pfb.u_mac.g_tap[7].u_multiplier               clk_a     +0.112
                  .low_partial[0]                                .product[23] (SCD)
func_b    setup   u_pfb.br_k[2]                                  g_rot[2].u_rot.freq[31]                         clk_b     +3.103
func_b    hold    as func_a                                      as func_a                                       clk_b     +0.112
shift     setup   u_clk_ctrl.token_a                             u_clk_ctrl.token_a                              clk_a     +9.487
shift     hold    as func_a                                      as func_a                                       scan_clk  +0.112
capture   setup   u_clk_ctrl.token_a                             u_clk_ctrl.token_a                              clk_a     +9.487
capture   hold    as func_a                                      as func_a                                       scan_clk  +0.112
========  ======  =============================================  ==============================================  ========  ========

**func_a setup.** The path runs from the filter bank's branch counter to the top bit of
rotator 2's NCO frequency register, through the frequency update that selects between the
ramp, the tracker's correction and a host write. The main stages at ss::

    3.190  clock at u_pfb.br_k[2]/CLK (two ECO tap delays on its tap, 0.55 ns)
    4.018  clock to Q                                              0.828
    5.282  decode of the branch count, and a clkbuf_4 to 8 loads       1.264
    6.018  a clkbuf_2, then load_slew43614, clkbuf_16 to 19 loads   0.736
    8.094  select and the first full adder (fa_1, 1.047 ns)          2.076
   11.809  carry logic of the 32-bit addition, 16 cells and one fa_2 3.715
   12.876  second fa_1 (0.980 ns)                                   1.067
   14.326  last sum bits and the select, at freq[31]/D             1.450
   16.000  clock at freq[31]/CLK; less 0.400 uncertainty, plus 0.251
           reconvergence credit, less 0.645 setup: required 15.206    slack +0.880

Two things take this margin. The two fa_1 cells cost 2.0 ns between them, where the path's
fa_2 takes 0.40 ns. And the tap balancing of the ECO rounds
put 0.55 ns of delay ahead of the launching tap, which the capturing tap (one ECO delay)
does not fully return. In 1.0 the worst path was the mixer's multiplier (low_partial[9] to
product[33] of rotator 2's cosine mixer, a ripple of ten full adders of about 0.77 ns each);
it now reads +0.909 ns, second. What we would try next: size the two fa_1 cells up in the
ECO stage (each about 0.2 ns faster), keep tap delays off taps whose registers launch the
worst paths (balancing them by the capture side instead), and, at the next RTL change, a
carry-lookahead final adder in the mixers' multipliers.

**Hold, every mode.** The worst hold path at ff is a scan-chain hop with no logic: the Q of
one multiplier register to the scan input of the next on its chain. Launch and capture sit on
different taps, and the capturing tap carries two ECO tap delays (0.21 ns at ff), so the
capture clock is 0.19 ns later. Clock to Q is 0.208 ns; less 0.050 uncertainty, plus 0.082
reconvergence credit and the flop's own hold time, that leaves +0.112 ns. The same hop binds
in every mode, since the scan path is timed in all four. What we would try next: order the
chains so that a hop does not cross from an undelayed tap to a delayed one, or let the ECO
rounds' hold repair take a larger margin on scan hops.

**Shift and capture setup.** At 50 ns the scan clock's paths have over 19 ns to spare (the
worst, a dechirp SRAM read into its capture register, +19.95 ns). The binding path is the
mux's own synchronizer loop on clk_a, which runs in every mode: token_a through an or4b_1
(1.31 ns) back to itself in a 13.333 ns period, +9.487 ns.

Excerpt of the func_a report (sign-off's ``timing/func_a/ss_100C_1v60/setup.rpt``)::

    Startpoint: u_pfb.br_k[2]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk_a)
    Endpoint: g_rot[2].u_rot.freq[31]$_DFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk_a)
       2   11.2338  0.2240  1.0472   8.0937 v _36199_/COUT (sky130_fd_sc_hd__fa_1)
       1    6.1703  0.1091  0.3968  11.8089 ^ _39168_/COUT (sky130_fd_sc_hd__fa_2)
       2   12.7281  0.2322  0.9796  12.8760 v _39172_/COUT (sky130_fd_sc_hd__fa_1)
                                    14.3260   data arrival time
                            0.2505  15.8504   clock reconvergence pessimism
                           -0.6448  15.2056   library setup time
                                     0.8796   slack (MET)

Not covered: the SRAM figures rest on the typical-only view and are estimates.

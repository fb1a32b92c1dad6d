r18: the derivative's clock tree, sized by stage load
=====================================================

The derivative's first sign-off (r16) missed two slew limits: 196.6 ps at typical on 1,624
register and SRAM clock pins (sign-off allows 150 ps) and 0.554 ns at ss at the far end of the
feed (the SDC allows 0.5 ns). r16 and r17 each tried one stronger cell and lost 0.2 ns or more
of insertion delay. This run redesigns the tree by stage load, as the specification's clock
plan now describes, and judges every idea on the trial tree before routing.

The trial's judge
-----------------

The trial tree's judge did not read slews, and the trial of r15 already showed 1,121 pins over
150 ps at typical without anyone seeing it. ``flow/clock_latency.tcl`` now writes each pin's
slew and a row for the input of every tree cell, a typical-corner table joins the slow and fast
ones, and ``scripts/clock_latency.py`` fails on the clock pins' slew at typical and on the
largest transition on the clock nets at ss. The clock pins are those of registers, latches and
SRAMs, the pins that sign-off's clock check reads. The derivative's trial is held to 120 ps and
0.40 ns, its built tree to 150 ps and 0.5 ns. The routed tree's slews are sign-off's to judge,
and the routed checks report them only. On the r15/r16 tree (t40 below) the judge now fails::

    largest transition 0.466 ns at clock_trunk_1/A, 3 of 6491 pins over (OVER, limit 0.400)
    clock-pin slew 242.2 ps at u_dechirp.g_buf[2].u_buf.u_macro/clk1, 5112 of 6160 pins over (OVER, limit 120.0)
    FAIL: 4 limits missed

``make trial-cts-test`` also feeds it a budget, a pin-slew limit and a transition limit that no
tree meets, a missing table, a set without the typical table, and tables without a falling
edge, without slews or without res_clk's row. Each fails as it should (exit 1 for a missed limit,
2 for a table it cannot judge).

The released block keeps its tree. Its own trial now reads 160.8 ps at one SRAM clock pin
(``u_pfb.u_proto[0]``) and 0.502 ns at six pins behind ``clock_tap_147``, so ``make trial-cts``
fails for the block. Its built tree reads 158.2 ps, which ``make cts-latency`` reports for the
block without judging, and its routed tree passes sign-off at 138.4 ps (r14). The block is
frozen, so these trial figures are listed here and not mended.

Trials
------

Every trial ran ``flow/trial_cts.tcl`` on the derivative's floorplan with the settings named,
each change added to the row before it unless the row says otherwise. Insertion delay is the
latest sink from the clk_a / clk_b pin at ss; pins over 150 and 120 ps are register and SRAM
clock pins at typical; the transition is the largest on the clock nets at ss.

=====  ==========================================  ===============  ======  =====  =====  =====  ======
trial  change                                      clk_a / clk_b    pin ps  >150   >120   trans  skew
=====  ==========================================  ===============  ======  =====  =====  =====  ======
t40    the r15/r16 tree                            3.167 / 3.217    242.2   1,121  5,112  0.466  0.456
t41    clock gates copied, one a region driver     3.096 / 3.146    242.2   870    5,112  0.466  0.357
t42    t41 and a pair of inverters mid-feed        3.249 / 3.300    242.2   870    5,112  0.416  0.357
t43    t41, taps sized from load (8 / 16)          3.124 / 3.174    158.9   2      74     0.466  0.369
t44    t43 with taps of 24 sinks                   3.123 / 3.173    139.7   0      7      0.469  0.440
t45    t43, feed pair, 4 taps a group              3.228 / 3.278    156.4   1      8      0.416  0.345
t46    t45, pair at 55%, clkinv_8 to 75 fF         3.225 / 3.275    158.3   1      8      0.416  0.345
t47    t46 with 9 regions                          3.260 / 3.310    154.5   1      7      0.380  0.422
t48    t46, spine middle at 45%                    3.224 / 3.274    158.3   1      8      0.416  0.391
t49    t46 with taps of 28 sinks                   3.220 / 3.270    143.6   0      4      0.399  0.385
t50    t46, taps over 130 fF split, 5 a group      3.290 / 3.340    136.5   0      7      0.416  0.384
t51    t46, taps over 130 fF split, 8 regions      3.240 / 3.291    132.1   0      4      0.381  0.396
t52    t46, taps over 130 fF split                 3.242 / 3.292    132.1   0      7      0.416  0.352
t53    t52, pair at 60%                            3.244 / 3.293    132.1   0      7      0.416  0.352
t54    t51, groups over 250 fF split               3.228 / 3.278    123.2   0      1      0.381  0.383
t55    t54, taps over 120 fF split                 3.232 / 3.283    120.7   0      1      0.381  0.388
t56    t55, groups over 220 fF split               3.232 / 3.283    120.7   0      1      0.381  0.388
t57    t55, spine middle at 60%                    3.222 / 3.272    120.7   0      1      0.381  0.367
t58    t55, pair at 45%                            3.236 / 3.287    120.7   0      1      0.381  0.388
t59    t55, spine middle at 56%, pair at 50%       3.190 / 3.240    120.7   0      1      0.381  0.332
t60    t55, spine middle at 45%                    3.226 / 3.276    120.7   0      1      0.381  0.427
t61    t59, taps over 115 fF split                 3.190 / 3.240    120.7   0      1      0.381  0.332
t62    t59, clkinv_8 to 70 fF                      3.193 / 3.243    118.3   0      0      0.381  0.336
t63    t59, spine middle at 53%                    3.179 / 3.229    120.7   0      1      0.381  0.326
t64    t62, groups over 200 fF split (kept)        3.184 / 3.234    117.3   0      0      0.381  0.326
=====  ==========================================  ===============  ======  =====  =====  =====  ======

Every trial from t51 on held the rise/fall difference within 0.072 ns; t40 read -0.091 ns.

What the trials showed:

* Copying the clock gates (t41) took 0.07 ns off, since a copy drives one clkbuf_16 input and a
  short wire where the gate drove five region drivers (0.536 ns at ss in t40, about 0.42 ns for
  a copy). It also freed the gated taps from the 34-sink rule.
* The first sizing pass (t41 and t42) changed no tap. Without propagated clocks a tap's net
  read about two thirds of its load (77 fF against 122 fF for ``clock_tap_133``), so every tap
  stayed a clkinv_8. The sizing pass now propagates the clocks first (t43).
* The feed pair cures the feed's edge, from 0.466 to 0.24 ns, and costs about 0.10 ns (t41 to
  t42, t43 to t45), which the gate copies pay back.
* Splitting a heavy tap adds a load to its group driver, so split taps need split groups (t54);
  a group driver over 200 fF is split once the taps are sized.
* The spine's middle matters because the gate copies load the east half: at 56% the two halves
  carry about equal loads (t59), at 45% or 60% the skew or the insertion delay grew.
* Several ideas did not serve and stay in the table: a ninth region (t47), five taps a group
  (t50), smaller taps everywhere (t44, t49), and moving the pair (t53, t58).

Settings kept (``flow/settings_csr4.tcl``): gate copies, 32 sinks a tap and four taps a group
gated or not, eight regions, taps split over 120 fF and then sized (clkinv_8 to 70 fF, else
clkinv_16), groups split over 200 fF, the feed pair at half the feed, and the spine's middle at
56%. t62 was laid out first; its built tree read 3.283 ns from clk_b at
``u_clk_ctrl.u_core_rst.stage2``, over the built tree's 3.25 ns, behind a group driver of four
taps (0.21 pF) at the far end of a 0.17 pF region wire in the south-west. The tree stage run
alone on that placement with groups split over 200 fF read 3.182 / 3.240 ns and passed, and t64
is that setting on the trial tree. r19 lays it out and signs it off.

.. image:: images/r18_csr4_trial_tree.png
   :width: 600

The trial tree of t64, from ``make DESIGN=ratnagiri_csr4 trial-cts``.

Root
----

The mux's clock gate, inverter and NAND reach the NAND's output 0.706 ns after clk_a and
0.749 ns after clk_b at ss on the built tree. clk_b enters the nand3_4 on input B, which is
0.034 ns slower than input A in the Liberty at ss (0.230 against 0.196 ns for a rising output
into 45 fF), and this is most of the 0.05 ns by which every clk_b insertion delay exceeds clk_a's.
The mux is the block's RTL and is left as it is.

Not done here: the trials use the layout tool's placement estimates only; the routed figures
and sign-off are r19's.

r19: sign-off of the redesigned tree (trial t62)
================================================

The tree of trial t62 (r18) was laid out to GDS with ``make DESIGN=ratnagiri_csr4 gds`` and
taken through ``make DESIGN=ratnagiri_csr4 signoff``: the whole sign-off run in func_a,
func_b, shift and capture, then every check of the project's own. The two rows of
``signoff/pending`` from r16 still stood.

Sign-off passed every item that r16 failed. Both slew items now pass, so sign-off failed only
on the pending list itself::

    FAIL  electrical   37 of 38 items passed
            fail pending/slew/*: nothing fails under the pending row ratnagiri_csr4:electrical:slew/*: remove the row
    FAIL  clocks       26 of 27 items passed
            fail pending/slew/*: nothing fails under the pending row ratnagiri_csr4:clocks:slew/*: remove the row
    SIGNOFF FAIL ratnagiri_csr4 (not signed off): 29 passed; failed: clocks, electrical

Both rows are taken out, and ``signoff/pending`` is empty again.

=============================================  ===================  ===================
figure                                         r16                  r19
=============================================  ===================  ===================
clock-pin slew at typical, worst               196.6 ps             98.05 ps
clock pins over 150 ps                         1,624 of 6,250       0 of 6,250
largest clock-net transition at ss             0.554 ns             0.365 ns
insertion from clk_a / clk_b (sign-off RC)     3.267 / 3.328 ns     3.337 / 3.399 ns
insertion from clk_a / clk_b (layout RC)       3.329 / 3.391 ns     3.419 / 3.481 ns
core_clk skew at ss (sign-off RC)              0.346 ns             0.333 ns
fall less rise from the pin, worst             -0.078 ns            -0.062 ns
setup at ss, func_a                            +0.741 ns            +0.623 ns
hold, every mode, worst (ff)                   +0.116 ns            +0.098 ns
placed cells                                   54,530               54,448
power (sign-off's workload, typical)           123.9 mW             125.1 mW
shortest switch pulse, routed (ss)             6.586 ns             6.585 ns
=============================================  ===================  ===================

Sign-off's equivalence check proved 6,247 of 6,247 registers' next states of the routed
netlist equal to the synthesized one, with the ten copies of the clock gates in it, and its
RTL, gate-level simulation, DRC and LVS checks passed. Of the project's checks, the routed
latency with both extractions, the floorplan check and its bad inputs, the routed switch
simulation, the scan shift on the placed and on the routed netlist and the reset check on the
synthesized and on the routed netlist passed. ``make cts-latency`` failed::

    insertion delay 3.283 ns at u_clk_ctrl.u_core_rst.stage2$_DFF_PN0_/CLK (OVER, budget 3.250)

The latest sinks of the built tree are the core reset synchronizer and the filter bank's write
registers in the south-west, at the far end of a 0.17 pF region wire whose group driver carried
four taps (0.21 pF). The same register launches the worst setup path of func_a::

    Startpoint: u_clk_ctrl.u_core_rst.stage2$_DFF_PN0_
    Endpoint: u_pfb.hist_read_address[17]$_DFF_PP0_
                                            0.6227   slack (MET)

func_b's worst path is the same (+2.846 ns), and hold binds at ff on
``u_clk_ctrl.u_rst_b.stage2`` to ``u_clk_ctrl.stage_b`` (+0.137 ns in func_a; +0.098 ns is
the worst of every mode). The fix is to split a group driver over 200 fF instead of 250 fF; the
tree stage alone on this placement then read 3.182 / 3.240 ns and passed (r18, t64). The
release run r20 lays it out.

The switch simulation of the synthesized netlist at four channels (``make DESIGN=ratnagiri_csr4
switch-sim``) ran for the first time and passed at ss, tt and ff, shortest pulse 6.633 ns
(core_clk high, ss). An earlier attempt had not simulated that netlist: the routed run and the
synthesized run copied their netlists to the same file, so the copy of r16's routed netlist,
being newer, served again. The routed run now works in a folder of its own
(``build/switch4/routed/``), and the hand-off takes its logs from there.

.. image:: images/r19_csr4_routed.png
   :width: 600

Not done in this run: the hand-off (the sign-off verdict was FAIL because of the stale rows).

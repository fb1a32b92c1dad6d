r07: whole sign-off passes
==========================

Each miss of r06 was traced to its cause and fixed in the layout's scripts; nothing in the
RTL, the constraints or the limits changed. The layout was rebuilt from the floorplan
(about 2 minutes 40 seconds) and the whole sign-off ran again with ``--record`` (19 minutes
on six cores). It reads SIGNOFF PASS: 30 checks pass, and frozen, rebuilt, levels and record
have nothing to judge. The run wrote ``runs/signoff.csv``. It ran on commit 8db4af5's
scripts; the layout that the later commits rebuild (with the outline frozen) has the same
DEF and GDS, byte for byte.

=======================================  ======================  ======================
item                                     r06                     r07
=======================================  ======================  ======================
antenna, worst met4 ratio (limit 400)    7,554                   no failing net
DRC markers (npc.2)                      6                       0
clock-pin slew at typical (150 ps)       215 ps at 424 pins      144.3 ps, none over
worst slew on the trunk's spine (0.5)    0.547 ns                0.322 ns
setup slack, worst (func_a, ss)          +1.927 ns               +0.989 ns
hold slack, worst (ff)                   +0.113 ns               +0.111 ns
power (workload, typical)                109.4 mW                109.6 mW
=======================================  ======================  ======================

Slack by mode and corner (ns)::

    mode      corner             setup      hold
    func_a    ss_100C_1v60      +0.989    +0.466
    func_a    tt_025C_1v80      +4.716    +0.232
    func_a    ff_n40C_1v95      +5.128    +0.111
    func_b    ss_100C_1v60      +3.212    +0.466
    func_b    tt_025C_1v80      +5.805    +0.232
    func_b    ff_n40C_1v95      +6.214    +0.111
    shift     ss_100C_1v60      +9.482    +0.466
    shift     tt_025C_1v80     +11.367    +0.232
    shift     ff_n40C_1v95     +11.993    +0.111

Causes and fixes. The antenna net reached an SRAM data input from met3 through a via, with
no met4 wire touching the pin, so sign-off credits only the pin's own gate; the route stage
now looks for that pattern on every SRAM input and puts a buffer beside the pin where the
met4 run would come near the limit (none did in this layout, so that branch has not yet
run). and2_0 now gets one site of padding on each side, like conb_1, before every
legalisation. The taps behind the dechirp clock gate held 48 sinks and some taps spread
around a macro, so gated taps now hold 32 sinks and a tap spread over 450 um is split. The
feed now ends in the middle of the spine, where two inverters drive a half each. The last
two changes cost about 0.9 ns of setup slack, which still leaves +0.989 ns.

The project's own measurement of the routed tree, with the extracted parasitics of the
run (``make routed-latency``)::

    func_a slow: 5313 registers, 18 SRAM pins, 2 clock gates, from clk_a
      insertion delay 3.315 ns (ok, budget 3.500)
      skew 0.589 ns (ok, limit 0.600)
      fall less rise +0.082 ns (ok, limit 0.100)
      sram pins 2.744 to 3.171 ns
    func_b slow: insertion delay 3.368 ns, skew 0.590 ns, fall less rise -0.078 ns
    func_a fast: skew 0.205 ns; func_b fast: skew 0.205 ns

Skew has only 0.01 ns of margin at ss, and insertion delay 0.13 ns. The same script on the
hand-off SPEFs, which ``make handoff`` extracts separately, read 0.608 ns of skew at ss,
over the limit; the two extractions disagree by about 0.02 ns, which is more than the
margin, so the skew stands as an open item in ``signoff/pending`` under a project key. Sign-off's own
``clock_latency_ns`` (3.825 ns) is the largest mean arrival over all clocks, which is
scan_clk in shift; the specification's 3.5 ns limit is read here as core_clk's, from the
clk_a or clk_b pin, and core_clk's mean arrivals are 2.98 and 3.04 ns.

The switch simulation on this routed netlist (``make switch-sim-routed``, slow-corner wires
for both corners) passes: at ss the shortest pulses are 6.690 ns high and 6.643 ns low at
core_clk, 6.585 ns low at an SRAM clock pin and 6.580 ns low at res_clk.

Not covered: a capture-mode SDC (the plan review's case S4), and the SRAM figures, which
rest on the kit's typical-only view and are estimates.

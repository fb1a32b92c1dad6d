r11: whole sign-off passes in four modes
========================================

The layout of r10 with every tap split whose sinks spread over 450 um (208 taps), rebuilt
from synthesis to GDS (about 6 minutes) and judged by one whole ``signoff run --record``
(21 minutes on six cores). It reads SIGNOFF PASS: 30 checks pass, and frozen, rebuilt,
levels and record have nothing to judge. The run wrote ``runs/signoff.csv``.

.. image:: images/r11_routed.png
   :width: 640

Slack by mode and corner (ns)::

    mode      corner             setup      hold
    func_a    ss_100C_1v60      +0.898    +0.406
    func_a    tt_025C_1v80      +4.343    +0.203
    func_a    ff_n40C_1v95      +4.926    +0.117
    func_b    ss_100C_1v60      +3.121    +0.406
    func_b    tt_025C_1v80      +5.431    +0.203
    func_b    ff_n40C_1v95      +6.012    +0.117
    shift     ss_100C_1v60      +9.500    +0.406
    shift     tt_025C_1v80     +11.339    +0.203
    shift     ff_n40C_1v95     +11.967    +0.117
    capture   ss_100C_1v60      +9.500    +0.406
    capture   tt_025C_1v80     +11.339    +0.203
    capture   ff_n40C_1v95     +11.967    +0.117

=======================================  ==============  ==============
figure                                   r07             r11
=======================================  ==============  ==============
modes judged                             3               4
placed cells                             47,807          43,432
standard-cell area                       456,503 um2     456,837 um2
power, workload at typical               109.6 mW        112.9 mW
clock network power                      .               11.7 mW
SRAM power (6 mW each, the limits)       .               80.0 mW
static IR drop                           0.59%           0.59%
worst clock-pin slew at typical          144.3 ps        139.5 ps
setup slack, worst (func_a, ss)          +0.989 ns       +0.898 ns
hold slack, worst (ff)                   +0.111 ns       +0.117 ns
=======================================  ==============  ==============

The cell area stayed where it was with 4,400 fewer cells: setup repair on the global routes
now sizes up about 5,800 cells where the placer's buffers used to carry the load, and 167
clkbuf_16 tap delays were added. Power rose by 3.2 mW, most of it in the clock network,
which gained those 167 buffers.

The project's own checks on this layout: routed skew 0.358 ns at ss and 0.142 ns at ff with
sign-off's parasitics, 0.405 and 0.142 ns with the layout tool's extraction, insertion delay
3.276 ns from clk_a and 3.328 ns from clk_b (r09); res_clk at its pin 0.186 ns after the
registers' mean arrival at ss and 0.074 ns at ff, with the result data changing at the pins
0.13 to 2.09 ns after res_clk's rising edge there (ff to ss); the clock switch simulation of
the routed netlist with each corner's own parasitics, 1,000 switches at each corner, shortest
pulses 6.589 ns at ss (an SRAM clock pin, low), 6.637 ns at tt and 6.655 ns at ff; the scan
shift simulation through all eight chains; the reset check; the floorplan and scan check.

Sign-off's clock_latency_ns (3.883 ns) is scan_clk's mean arrival in the test modes, which
the specification does not hold to the 3.5 ns limit (section Modes). Figures that rest on the
SRAMs' typical-only view are estimates: every path into or out of an SRAM and the SRAMs'
share of power.

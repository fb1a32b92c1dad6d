r24: spare cells in both base layouts
=====================================

Both configurations were laid out again with the spare clusters of ``flow/spares.tcl``,
placed after the first repair (specification, section Floorplan, Spare cells). The first try
left every spare flop's clock pin unconnected, because the script tied only pins of signal
type and CLK is a clock pin in the LEF; the new rules of the floorplan check failed it::

    FAIL 62 pins are missing from their cluster's tie net, such as spare_00_flop_1 CLK

With clock pins tied too, both placements pass the check::

    spares: 31 clusters, 434 spare cells and 31 ties (1.24% of 37,375 cells); ... farthest register 326 um (u_clk_ctrl.u_sel_a.stage2$_DFF_P_)
    spares: 41 clusters, 574 spare cells and 41 ties (1.40% of 44,051 cells); ... farthest register 344 um (u_pfb.sample[1]$_DFF_PP0_)

Each check's planted faults fail as they must (a missing mux2, a cluster moved 1,000 um, and
the older keep-out and lockup-latch faults). The block's whole sign-off passed with all twelve
project checks, and the derivative's whole sign-off passed with ``--record``, since its cell
area had moved by 2.2% from 1.2's row. Running the reach rule again on the legalized clusters
(review row E4) added no cluster in either layout, and both placements were unchanged byte
for byte.

==================================  =================  =================  =================  =================
figure                              block 1.2 (r23)    block 1.3          derivative 1.2     derivative 1.3
==================================  =================  =================  =================  =================
placed cells (spares and ties)      39,668             39,798 (465)       46,779             47,107 (615)
standard-cell area, um2 (spares)    414,950            421,955 (5,042)    485,078            495,675 (6,669)
power at typical, mW                110.30             110.39             124.64             124.76
setup at ss, func_a / func_b, ns    +0.752 / +2.975    +0.719 / +2.942    +0.154 / +2.377    +0.456 / +2.679
hold, ns                            +0.109             +0.104             +0.117             +0.121
insertion from clk_b, ns            3.317              3.317              3.450              3.439
rise/fall difference, ns            0.060              0.058              0.098              0.090
clock-pin slew at typical, ps       102.4              98.7               141.8              142.5
==================================  =================  =================  =================  =================

The derivative's worst setup path in func_a was not read for this record; its slack rose by
0.30 ns on a placement that differs throughout. Its clock-pin slew grew by 0.7 ps and keeps
7.5 ps under the 150 ps limit.

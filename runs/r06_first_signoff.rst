r06: first whole sign-off run on a routed layout
================================================

The stitched placement went through the clock tree with the scripted trunk, global and
detailed routing on met1 to met4 with antenna repair, fill and the GDS merge, and then one
whole ``signoff run signoff/ratnagiri_csr.toml`` in all three modes at every corner
(22 minutes on six cores, most of it in DRC). The layout is the one that commit 4a822e0's
stages build; the bench was the one committed in 851ab44.

.. image:: images/r06_routed.png
   :width: 640

Verdict: SIGNOFF FAIL, with 25 checks passing. Setup and hold are met in every mode and
corner, and equivalence, the RTL comparison, gate-level simulation of the netlists, LVS,
routing, IR drop, placement, coverage, mutants and the planted fault pass.

=====================================  ==============================================
figure                                 value
=====================================  ==============================================
setup slack, worst (func_a, ss)        +1.927 ns
setup slack func_b / shift at ss       +4.150 ns / +9.630 ns
hold slack, worst (ff, every mode)     +0.113 ns
placed cells                           48,089
utilisation (sign-off's, whole core)   44.4%
power (workload, typical)              109.4 mW, 80.1 mW of it the nine SRAMs
static IR drop                         10.6 mV, 0.59% (limit 3%)
wire length                            2.14 m
router violations, LVS                 0, pass
DRC markers                            6 (npc.2)
=====================================  ==============================================

Report lines of the failing checks::

    FAIL  antenna      fail nets: 1 nets break an antenna rule: net2881 on met4 at
          u_dechirp.g_buf[1].u_buf.u_macro/din0[11] (ratio 7554.53, at most 400.00)
    FAIL  crossings    fail unlisted/func_a: 89 crossings with no [[crossing]] entry
    FAIL  electrical   fail slew/func_a/ss_100C_1v60: 6 pins over; worst
          u_dechirp.u_clock_gate.u_cell/CLK 0.547 ns (at most 0.5)
    FAIL  clocks       fail slew/func_a/tt_025C_1v80: 215.21 ps (at most 150),
          u_dechirp.u_fill.port0_select[1]$_DFF_PP0_/CLK; 424 of 5418 pins over
    FAIL  drc          fail rule/npc.2: 6 of 'npc.2 : min. npc spacing ...'
    ERROR record       runs/signoff.csv has no row for ratnagiri_csr

Causes, as read from the reports: the router's own antenna check credits the driver's
diffusion on a long met4 run into an SRAM data input, which sign-off does not; six and2_0
cells abut a buf_1 or an o21ai_0, whose npc layers clash; the six taps behind the dechirp
clock gate drive 49 to 52 sinks each and four 32-sink taps are slow, so clock pins see
215 ps at typical; all six pins over 0.5 ns hang on the trunk's 1,330 um spine net. The
crossings were listed right after this run (a ``--only crossings`` run then passed), and
the other misses stand in ``signoff/pending`` with their figures until the next run.

Not covered here: the insertion delay and skew of the routed tree by the project's own
script with extracted parasitics, the switch simulation on the routed netlist, and a
capture-mode SDC (the plan review's case S4).

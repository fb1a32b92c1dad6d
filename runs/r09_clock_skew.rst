r09: skew margin and the two extractions
========================================

r07 met the 0.6 ns skew limit by 0.01 ns with sign-off's parasitics (0.589 ns at ss in
func_a) and missed it with the hand-off SPEF (0.608 ns). We first looked for the cause of
the disagreement, then balanced the tree on the routed layout.

Why the extractions disagreed
-----------------------------

Both used the kit's max-corner rules. On the r07 layout, at ss in func_a:

===========================================================  ==========  ===========
extraction                                                   skew        mean arrival
===========================================================  ==========  ===========
sign-off's (OpenROAD, via resistances of the kit set first)  0.589 ns    2.984 ns
hand-off SPEF (layout tool, no via resistances)              0.608 ns    2.960 ns
layout tool with the same via resistances as sign-off        0.615 ns    3.016 ns
===========================================================  ==========  ===========

Sign-off sets the contact and via resistances (mcon 9.3, via 4.5, via2 and via3 3.41, via4
0.38 ohm) before extracting, because the technology LEF has none; they are the kit's typical
values from its ngspice wire models. Without them every clock path reads about 0.05 ns
early. The rest, about 0.03 ns of skew, is the difference between the two extraction
engines on the same rules and layout. Every net was annotated in both. The hand-off now
carries sign-off's own SPEF files, and the flow's extraction for the ECO rounds
(``flow/extract.tcl``) runs in OpenROAD with the same rules and via resistances, so the
rounds see what sign-off sees. The layout tool's own extraction stays as a second reading
(``make routed-latency-layout``).

Where the skew came from
------------------------

Within a tap the sinks spread by 0.02 ns at most; the skew was all between taps. The
latest taps were those behind the dechirp clock gate (3.27 to 3.29 ns), whose gate stands
in for a spine driver and is slower. The earliest were filter-bank and rotator taps near
their region drivers (2.69 to 2.80 ns). Between them the taps spread evenly.

Fix
---

Two ECO rounds on the routed database (``flow/eco.tcl``, ``flow/balance_taps.tcl``), each
on a fresh extraction of the round before it. A round reads the arrival at each tap's sinks
at ss and puts a clock buffer ahead of every tap more than 0.35 ns before the latest one,
then repairs slew and hold, and routes the touched nets again. The gated taps are left as
they are, so insertion delay does not grow.

The first trial used clkbuf_2, which adds about 0.45 ns. Its slow edge at the tap's input
made the tap's falling output lag: the sinks behind it read up to 0.163 ns of fall less rise,
over the plan's 0.1 ns. With the same tap and wires, the timer read:

===========  ===========================  ======================
buffer       delay added with the tap     fall less rise at sinks
===========  ===========================  ======================
clkbuf_2     0.741 ns                     +0.163 ns
clkbuf_4     0.661 ns                     +0.126 ns
clkbuf_8     0.584 ns                     +0.091 ns
clkbuf_16    0.567 ns                     +0.060 ns
===========  ===========================  ======================

clkbuf_16 is used. A buffer also takes load off the group driver (its input is a fifth of
the tap's), and that driver's other taps then arrive up to 0.12 ns earlier, so a second
round catches them.

Results on the layout of r11, at ss and ff in both functional modes, with sign-off's
parasitics (``make routed-latency``) and with the layout tool's own extraction
(``make routed-latency-layout``):

====================================  ===============  ===============  ===============
figure                                r07 (sign-off)   r11 (sign-off)   r11 (layout tool)
====================================  ===============  ===============  ===============
skew at ss, func_a / func_b (ns)      0.589 / 0.590    0.358 / 0.358    0.405 / 0.405
skew at ff, func_a / func_b (ns)      0.205 / 0.205    0.142 / 0.143    0.142 / 0.142
insertion delay, clk_a / clk_b (ns)   3.315 / 3.368    3.276 / 3.328    3.304 / 3.353
worst fall less rise (ns)             0.082            0.078            0.082
taps, and taps with a buffer ahead    186, 0           208, 167         208, 167
====================================  ===============  ===============  ===============

The skew now has 0.24 ns of margin to the limit with sign-off's parasitics and 0.19 ns with
the other extraction, and both read under the 0.5 ns we aimed at. The 167 clkbuf_16 cells
are clock cells that switch every cycle; the clock network draws 10.7 mW of the block's
power at typical in r10, where r07 gave no split by net class.

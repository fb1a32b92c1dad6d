r10: first whole sign-off with the capture mode
===============================================

The first layout with the leaner placement (r08) and the two ECO rounds (r09), judged by one
whole ``signoff run`` in all four modes (20 minutes on six cores). Verdict: SIGNOFF FAIL,
29 checks passing, with two misses.

Report lines::

    FAIL  clocks       22 of 26 items passed
          fail slew/func_a/tt_025C_1v80: 150.99 ps (at most 150),
          u_pfb.proto_address[15]$_DFF_P_/CLK; 4 of 5418 pins over
    FAIL  record       12 of 16 items passed
          fail exceptions: 84, recorded as 65
          fail timed_endpoints: 53862, recorded as 42481
          fail power_mw: 111.88, recorded as 109.64

Capture mode. Setup and hold met at every corner, with the crossings check passing in it
(its exceptions are only those into the mux's own synchronizers). The hold paths between the
register tree and the core tree were read first: in test mode the register tree arrives
about 0.8 ns before the core tree at ss (3.25 against 4.03 ns at the two ends of xfer_we to
cb_we), not the 3 ns that the specification once gave, and the worst of those paths met
hold by 0.96 ns. No repair was needed for them.

Clock slew. The four pins over 150 ps at typical were the address registers of a
prototype SRAM, on a tap of eight sinks that also holds the SRAM's two clock pins. Its sinks
spread over 665 um, and taps that small were never split, because small taps run early.
Other small taps with an SRAM's pins spread up to 1,209 um. The fix splits every tap whose
sinks spread over 450 um, whatever its size (``flow/clock_trunk.tcl``); the ECO rounds now
delay the early taps that this makes. The core tree went from 186 to 208 taps, and the
worst register clock pin at typical from 150.99 to 139.7 ps on the next layout (r11).

Record. The exception count, the timed endpoints and the power moved because the
design gained a mode and its layout changed. They are recorded anew with the next whole
run, which is the one that passes.

Figures of this run: setup slack +0.841 ns (func_a, ss), hold +0.127 ns, power 111.88 mW,
standard-cell area 457,020 um2, die area 5,126,104 um2 (the goal is 5,126,200).

r03: placement at three channels
================================

This is the placement that CI repeats on every landing (``make flow-ci``): synthesis,
floorplan with the scan flop swap, timing-driven global placement, design repair, timing
repair and detailed placement, then the guards, the floorplan check, the equivalence check
and sign-off's early run. It ran on commit ff62de4 (the RTL and flow of that commit).

.. image:: images/r03_placement.png
   :width: 640

The filter bank's multiply-accumulate array fills the channel between the two SRAM columns,
and the rotators, tracker and butterfly engine gather between the filter bank and the
dechirp buffers. The keep-out at the south-west holds no cell.

=================================  ===================================
item                               figure
=================================  ===================================
synthesized standard cells         36,817 (5,412 registers)
placed cells (no taps, SRAMs)      47,180
core, die                          2614.6 x 1923.0 um, 2635.8 x 1944.8 um
utilization, core less keep-out    46.1%
utilization, whole core            43.9%
WNS / TNS func_a at ss             +0.728 ns / 0
WNS / TNS func_b at ss             +2.951 ns / 0
equivalence to the RTL             equivalent, 14 s
early sign-off run                 SIGNOFF PARTIAL, lock, constrained, sdc, exceptions and placement passed
=================================  ===================================

Slack is at ss_100C_1v60 with ideal clocks, placement-estimated wires, 5% derates on cells
and nets, 10% on the SRAMs, scan flops, clock gates and the setup uncertainties in. The
worst func_a path runs into a filter-bank multiplier's low partial product
(``u_pfb.u_mac.g_tap[0].u_multiplier.low_partial[17]``, 0.73 ns), then the rotators'
mixers and the tracker's multiplier, all within 1.1 ns of each other. The placement-stage
target (WNS no worse than about -0.67 ns in func_a) is met with room, so no RTL change was
needed for timing.

Timing-driven global placement adds about 10,000 buffers and inverters (36,817 cells after
synthesis, 47,063 after global placement), which is most of the distance between the placed
count and the specification's estimate of 40,000. They have not been examined yet.

Not run here: a clock tree (see r02 and r04), hold, routing, IR drop, and any sign-off
check beyond the early run.

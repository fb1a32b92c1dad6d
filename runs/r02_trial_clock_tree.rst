r02: trial clock tree at the floorplan
======================================

The plan review's finding R8 asks for a trial tree at the floorplan, measured at ss from
the clk_a and clk_b pins to every core_clk sink, mux included, with a budget of 3.3 ns.

The tree builder alone, run on the whole core_clk net at four channels, read 5.07 ns from
clk_a and 5.12 ns from clk_b. It stacked about ten buffer levels below the mux and padded
the mux's own synchronizer flops with some 20 buffers to balance them against the core.
Changing its settings moved the figure only from 4.97 to 4.83 ns, so we built the trunk by
script: two clkbuf_16 from the mux's NAND to a hub at the core centre, 20 branch drivers at
the hub feeding 78 taps of about 80 sinks each, and the tree builder only below each tap.
The mux synchronizers got one clkbuf_4 per side and left the core tree.

==================================  =============  =============  ==========
version                             clk_a (ns)     clk_b (ns)     skew (ns)
==================================  =============  =============  ==========
tree builder alone                  5.07           5.12           0.71
four quadrant taps                  6.76           not read       not read
hub with 47 taps                    4.34           not read       not read
80-sink taps, four per branch       4.07           not read       not read
tap root buffers merged into taps   3.84           not read       not read
synchronizers on their own buffer   3.83           3.86           1.05
==================================  =============  =============  ==========

All figures are at ss_100C_1v60 with the 5% late derate, placement-estimated wires and
four channels. The trunk still misses the 3.3 ns budget and the 0.6 ns skew limit. The
tracker and dechirp clock gates each add about 0.6 ns on top of a branch, so their sinks
are the latest, and every sink passes two feed stages (about 1.0 ns), a branch driver
(0.55 to 0.9 ns on star wires), a tap and a leaf. The port registers lie within 0.5 ns of
the mean, and skew at ff is 0.39 ns.

Next: gates in place of a buffer stage, a balanced tree below the hub, and a floorplan that
pulls the east sinks in (run record r04).

r17: wider trunk wires and stronger taps on the derivative (not kept)
=====================================================================

This run tried the fix that r16 planned for the derivative's two slew misses, through the
whole layout. It was measured with OpenROAD's extraction of the routed layout (the rules and
via resistances that sign-off uses) and the project's clock checks; sign-off was not run on
it, because the routed tree missed the insertion-delay limit.

* Trunk wires three times as wide as the layers' minimum (the block keeps two).
* In each ECO round, a tap whose sinks saw more than 0.22 ns of slew at ss became a
  clkinv_16: 127 taps in the first round and a few more in the second, with 68 and 23 tap
  delays added to balance them (36 and 2 in r16).

==========================================  ==============  ==============
figure                                      r16             r17
==========================================  ==============  ==============
sinks over 150 ps at typical                1,625 of 6,165  6 of 6,165
worst sink slew at typical                  0.252 ns        0.162 ns
slew at clock_trunk_1/A, ss                 0.554 ns        0.579 ns
insertion from clk_a / clk_b, ss (layout)   3.329 / 3.391   3.543 / 3.606
skew at ss (layout tool's extraction)       0.390 ns        0.418 ns
fall-less-rise at ss                        -0.082 ns       -0.094 ns
==========================================  ==============  ==============

The stronger taps cured the clock-pin slew, but their 38 fF inputs loaded the group drivers,
and with the wider wires every trunk stage drove more capacitance, so the insertion delay
rose by 0.21 ns, over the 3.5 ns limit. The wider wire did not lower the feed's slew either:
its far end got slower (0.579 ns), so the feed's edge is set by its capacitance more than
by its resistance. Both changes were taken out again, and the derivative's layout is r16's.

What is left, with the attempts that bear on it (r15, r16 and this run):

* Clock-pin slew at typical: clkinv_8 taps leave about a quarter of the sinks over 150 ps;
  clkinv_16 taps, everywhere (r16's trial, +0.25 ns) or only where needed (this run,
  +0.21 ns with the wider wires), push the insertion delay to the limit. The next attempt
  would keep the block's double-width wires and strengthen only the taps over the limit,
  and take the group drivers' extra load off by smaller groups outside the dechirp gate.
* Feed slew at ss: 0.554 ns against the SDC's 0.5 ns with one clkinv_16 driving 1,965 um.
  A NAND-driven first stretch (r16, +0.18 ns), a buffer in the middle of the feed (r16,
  +0.22 ns and the rise/fall budget broken) and wider wires (this run) did not serve. The
  next attempt would be a feed of two inverter pairs with the spine's middle moved toward the
  root, so that the added stage is paid back by shorter spine halves.

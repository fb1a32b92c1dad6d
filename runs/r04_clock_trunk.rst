r04: clock trunk with equal stages, trial tree within budget
============================================================

r02 left the trial tree at 3.83 ns and 1.05 ns of skew at four channels. Rebuilt at three
channels it read 3.64 ns from clk_a, 3.66 ns from clk_b and 0.94 ns of skew. Reading the
paths showed that the tree builder below each tap added two or three levels (about 1.1 to
1.3 ns), more than the feed from the mux, and that the clock gates added a stage on top of
a branch, so gated sinks were the latest.

The trunk now gives every sink the same six stages after the mux's NAND, four of them
inverting: a clkinv_16 pair as the 1.7 mm feed, clkbuf_8 drivers on an east-west spine at
the taps' median height (one per region, seven regions), a clkbuf_16 region driver, a
clkinv_16 group driver for about four taps, and a clkinv_16 tap for 32 sinks. The tree
builder no longer runs on the core clock. Each clock gate stands in for a spine driver at
the centre of its own taps, so gated and free sinks see the same depth. The script stops if
any sink would see an odd number of inversions.

.. image:: images/r04_clock_tree.png
   :width: 640

=====================================  ==========  ==========  ==========  ==============
attempt (three channels)               clk_a (ns)  clk_b (ns)  skew ss     skew ff
=====================================  ==========  ==========  ==========  ==============
r02 trunk rebuilt                      3.641       3.664       0.935       0.394
tree builder dropped below the taps    3.358       3.396       0.737       0.276
group drivers and taps clkinv_16       3.204       3.242       0.712       0.336
clusters split along the wider axis    3.175       3.213       0.610       0.289
gated taps of 48 sinks                 3.118       3.156       0.556       0.290
taps of 32 sinks, seven regions        3.039       3.078       0.467       0.255
spine drivers clkbuf_8 (final)         3.078       3.116       0.474       0.257
=====================================  ==========  ==========  ==========  ==============

The last step traded 0.04 ns of delay for the rise/fall difference: with clkinv_16 spine
drivers the falling edge lagged the rising one by 0.118 ns at ss, over the 0.1 ns budget.

From the final trial check (``make trial-cts``, ss_100C_1v60 with the 5% late derate,
placement-estimated wires)::

    func_a slow: 5310 registers, 18 SRAM pins, 2 clock gates, from clk_a
      insertion delay 3.078 ns at u_pfb.sample[10]$_DFF_PP0_/CLK (ok, budget 3.300)
      skew 0.474 ns (ok, limit 0.600)
      fall less rise +0.086 ns at u_track.previous_i[8]$_DFFE_PP0P_/CLK (ok, limit 0.100)
      sram pins 2.732 to 3.069 ns
      adc registers -0.046 to +0.266 ns from the mean, 13 registers (ok, limit 0.500)
      stream registers +0.061 to +0.134 ns from the mean, 34 registers (ok, limit 0.500)
    func_a fast: skew 0.257 ns (ok, limit 0.600)

No floorplan change was needed. The figures rest on placement estimates of the wires and on
the SRAMs' typical-only timing view, so they are estimates until the routed tree is
measured. The rise/fall margin is small (0.014 ns at ss in func_a), and about 0.06 ns of
it comes from the mux and its NAND.

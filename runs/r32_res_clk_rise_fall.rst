r32: res_clk's rise/fall difference at its pin, on release 1.4's layouts
========================================================================

The result stream is clocked at the chip top from res_clk at its own pin, so a falling edge
that lags the rising one there shortens res_clk's pulses just as it does at a register of the
block. The clock checks held every core_clk sink to the 0.1 ns rise/fall budget but only
reported res_clk's arrival, which review row G3 left open. The judge
(``scripts/clock_latency.py``) now takes the table's forwarded row, subtracts res_clk's rising
latency at the pin from its falling one, and counts a miss when the difference is over
``RISE_FALL_BUDGET`` (0.1 ns in every configuration). The same line appears in the trial, the
built and the two routed reports, for example in the grade's routed report for func_a at
ss::

      res_clk at its pin 2.889 to 3.193 ns, +0.173 ns from the mean register arrival
      res_clk fall less rise +0.040 ns at its pin (ok, limit 0.100)

``make routed-latency-test`` copies func_a's slow table of the routed tree, moves res_clk's
falling latency 0.2 ns later, and requires the judge to fail that set with exactly one miss,
the res_clk line. It is one of the project checks of every configuration that ``make
signoff`` runs.

What was run
------------

Release 1.4's build folders of the four configurations (r31), with sign-off's parasitics,
were copied unchanged into a build folder of their own, and every layout stage's stamp was
found equal, so make rebuilt no stage. With the tables removed, ``make routed-latency``,
``routed-latency-layout`` and ``routed-latency-test`` ran for each configuration, and ``make
cts-latency`` for the block, the derivative and the grade. The 48 routed tables came out
byte-equal to r31's, and every report equals r31's but for the added res_clk line. All
passed.

res_clk's fall less rise at its pin, in ns, with sign-off's extraction and, in parentheses,
the layout tool's:

=======================  ====================  ====================  ====================
configuration, mode      ss_100C_1v60          tt_025C_1v80          ff_n40C_1v95
=======================  ====================  ====================  ====================
block, func_a            -0.001 (+0.003)       -0.020 (-0.015)       -0.023 (-0.019)
block, func_b            -0.045 (-0.039)       -0.049 (-0.043)       -0.045 (-0.040)
derivative, func_a       +0.015 (+0.018)       +0.000 (+0.004)       -0.011 (-0.008)
derivative, func_b       -0.007 (-0.004)       -0.018 (-0.016)       -0.027 (-0.024)
revision 2, func_a       -0.001 (+0.003)       -0.020 (-0.015)       -0.023 (-0.019)
revision 2, func_b       -0.045 (-0.039)       -0.049 (-0.043)       -0.045 (-0.040)
speed grade, func_a      +0.040 (+0.043)       +0.012 (+0.012)       +0.003 (+0.004)
speed grade, func_b      +0.019 (+0.021)       -0.007 (-0.008)       -0.013 (-0.011)
=======================  ====================  ====================  ====================

Revision 2 reads exactly the block's figures, because its ECO leaves the clock tree as it is.
The largest is the grade's +0.043 ns, well inside the budget. On the built trees, with
placement estimates, res_clk reads -0.065 to -0.018 ns in the block, -0.036 to +0.009 ns in
the derivative and -0.028 to +0.026 ns in the grade.

The planted table failed as it must, in every configuration::

      res_clk fall less rise +0.199 ns at its pin (OVER, limit 0.100)
    FAIL: 1 limits missed

(+0.215 ns in the derivative, +0.240 ns in the grade, +0.199 ns in revision 2). The judge as
it stood before this change passed the same planted set with ``PASS: 0 limits missed``.

Not covered
-----------

These figures come from timing analysis, which reads far less than the routed switch
simulation. The derivative's res_clk reads +0.015 ns here at ss in func_a, but loses
0.093 ns of its low pulse in simulation (r26), so the switch simulations stay the binding
check on pulse width. ``make signoff`` was not run again with the new check; its count over
the four configurations grows from 50 to 54.

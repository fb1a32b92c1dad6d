r22: the first whole sign-off runs of the 1.2 layouts
=====================================================

Both configurations were laid out with the settings of r21 (the block as trial R3, the
derivative as R2, byte for byte) and each went through ``make DESIGN=... signoff``: the
whole sign-off run and the project's own checks.

.. image:: images/r22_routed.png
   :width: 480

The block
---------

Sign-off passed every check but ``record``, which compared the new figures with release
1.1's rows of ``runs/signoff.csv``. All twelve of the project's checks passed, finish-test
among them (``finish on the planted fault: exit 1``). The routed switch simulation read
its shortest pulse, 6.580 ns, at an SRAM clock pin (low, ss)::

    SIGNOFF FAIL ratnagiri_csr (not signed off): 30 passed; failed: record
    fail synth_cells: 35304, recorded as 36633 (within 733)
    figures: ... cell_area_um2=4.1759e+05 wire_length_um=2.2386e+06 power_mw=110.39
             setup_slack_ns=0.74002 hold_slack_ns=0.092116 ...
    signoff: 11 passed, 1 failed, sign-off FAIL; failed: signoff

The SRAM address and mask pins, judged against the view's 0.5 ns, passed sign-off's
electrical check in every mode and corner. Their largest slew at ss is 0.408 ns
(``u_dechirp.g_buf[2].u_buf.u_macro/addr0[0]``, func_a), read in OpenROAD from sign-off's
own database, parasitics and constraints; the worst pin of the design at ss is a data net
at 0.958 ns against 1.0 ns.

The derivative
--------------

Sign-off failed ``clocks`` as well as ``record``, and the routed switch simulation failed::

    fail slew/func_a/tt_025C_1v80: 167.66 ps (at most 150), u_regs.u_host.u_clk_on_sync.stage2[1]$_DFF_PP0_/CLK; 4 of 6248 pins over
    SWITCH FAIL corner ss_100C_1v60, ... 139 errors    (coefficient bit 12 read as X)
    SWITCH FAIL corner tt_025C_1v80, ...               (bring-up: address 00 read 40435352, expected 52435352)

The four pins hang on a leaf of the register clock, which the tree builder makes, not the
trunk script. The new placement put the register port's host side near the middle of the die,
and the builder gave those sinks a buf_6 leaf spread over 350 um. Restricting the builder to
clock buffers alone (trial R6) made it worse, 188.55 ps on 41 pins, since the leaf then held 18
sinks over 250 um. Leaves of at most 16 sinks within 150 um, with clock buffers only (R8),
passed the clock check in every mode; the block took the same settings (R9) and still passed.

The switch simulation's errors came from its testbench. It took reg_ack and reg_rdata 3 ns
after the reg_clk pin's rising edge, and the derivative's register-port outputs reach their
pins 2.8 to 2.9 ns after that edge at tt by static timing (reg_rdata[12] at 2.885 ns), so some
bits were taken before they settled. The port's outputs have an 18 ns budget, so the testbench
now takes them at the next rising edge, as a receiver within that budget would, and still
drives the inputs 3 ns after an edge. With it, R8's routed run passed at ss, tt and ff,
shortest pulse 6.573 ns (res_clk low, ss), every register and all 1,024 coefficients read back.

Trial layouts judged by sign-off
--------------------------------

``signoff run --only clocks,electrical,slack,power`` (R6, R9) and a whole run (R8), each with
its own output folder:

=====  ==========  ==============================================  ================  =================  =========
trial  config.     register clock tree                             clock slew (tt)   setup, func_a ss   power
=====  ==========  ==============================================  ================  =================  =========
r22    derivative  any buffer, leaves of 40 within 400 um          167.66 ps, FAIL   +1.187 ns          125.02 mW
R6     derivative  clock buffers, leaves of 40 within 400 um       188.55 ps, FAIL   +0.489 ns          124.63 mW
R8     derivative  clock buffers, leaves of 16 within 150 um       passed            +0.154 ns          124.64 mW
r22    block       any buffer, leaves of 40 within 400 um          121.2 ps          +0.740 ns          110.39 mW
R9     block       clock buffers, leaves of 16 within 150 um       passed            +0.752 ns          110.30 mW
=====  ==========  ==============================================  ================  =================  =========

R8's whole run failed only ``record``, and its figures went into ``runs/signoff.csv``; the
block's row takes R9's cell area, power and slacks. R8's setup slack in func_a is 0.58 ns
under release 1.1's (+0.738 ns). Its worst paths are carry chains inside the rotators and
the multiply-accumulate array (``g_rot[3].u_rot.acc_i[0]`` to ``g_rot[3].u_rot.u_frame.pair[26]``
at +0.154 ns, ``u_pfb.u_mac.g_tap[4].u_multiplier.product[0]`` to
``u_pfb.u_mac.partial_sum[1][26]`` at +0.267 ns). Setup repair now runs only where a path
misses, and on R8's global routes it repaired 32 misses up to the limit, where release 1.1's
repair after the tree had sized the design for margin; R2, the same netlist and placement with
another register tree, closed at +1.213 ns after the same repair. Slack is not a target
beyond zero, so the figure is listed and left.

Power split
-----------

Sign-off's power check on its workload at typical. Release 1.1's figures come from its
commit 16b8885 rebuilt here (``signoff run --only power`` in a folder of its own), and equal
r20's totals (112.91 and 125.38 mW):

=====================  ==============  ================  ==============  ==============
figure (mW)            block 1.1       block r22/R9      derivative 1.1  derivative R8
=====================  ==============  ================  ==============  ==============
total                  112.91          110.39 / 110.30   125.38          124.64
SRAMs                  80.03           80.01             88.94           88.91
clock                  11.78           9.86              11.29           11.33
sequential             14.77           14.96             17.76           17.93
combinational          6.34            5.57              7.39            6.46
internal               46.21           43.83             50.44           50.05
switching              12.61           12.48             14.84           14.49
leakage                0.09            0.09              0.10            0.10
=====================  ==============  ================  ==============  ==============

Not run here: the scan and reset checks on R8 and R9 (stopped when the release run began);
the release run r23 runs every check on the committed settings.

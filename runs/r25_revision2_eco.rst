r25: revision 2, metal-only ECO on the block's base
===================================================

Revision 2 (a run start clears FLAGS, CONFIG version 0x02) was wired into the spare cells of
the block's base layout of r24 by ``eco/revision2.tcl``, routed with every other net held
(``eco/route.tcl``), and judged by its own sign-off configuration, ``ratnagiri_csr_r2``, with
``make DESIGN=ratnagiri_csr_r2 signoff``. The layout took three tries, each one an edit of the
same base.

First try
---------

The first edit took the change as the RTL states it: a mux on each FLAGS register's D input
that passes the flag's set event on a run start, with the set events taken from their
registers' buffered copies, and the run start formed from RUN's next state and RUN. All
changed nets lost their wires and were routed again on met1 to met3. Sign-off failed three
checks besides the bench, whose testbench was not yet patched::

    FAIL  frozen       8 of 10 items passed
            fail layer/via3: 3 changes: net15 (M3M4_PR gone from 1487.41 1372.58), net17805 (...), net19605 (...)
    FAIL  electrical   25 of 37 items passed
            fail slew/func_a/ss_100C_1v60: 10 pins over; worst spare_23_mux2_1/A0 2.366 ns (at most 1), _34143_/Y 2.366 ns
            fail capacitance/func_a/ss_100C_1v60: 2 pins over; worst spare_20_nor2_1/Y 110.9 fF (at most 86.07), _34143_/Y 43.77 fF (at most 26.56)

Equivalence with the patched copy's netlist and the RTL check both passed, so the logic of
the patch was right. The three long nets (a copy of reg_addr[0] and two set events from the
filter bank and the dechirp unit) had met4 wires, and routing them again on met1 to met3
took those away. ``_34143_`` is an o21ai_0 whose output ran 175 um to a spare mux, and one
nor2_2 drove all four FLAGS muxes across three clusters.

Second and third tries
----------------------

The second edit kept the wires of nets that only gained a pin, and took only local nets:
each flag's mux sits on the flag's own output where it enters the held-value gate, so no set
event is tapped, and CONFIG's muxes read an inverter of reg_addr[0] that the read-data logic
already has. Review row E1 then asked for a rule on what a tap's driver can carry, and the
script's tap check refused the second edit's tap on the inverted write data (an inv_1 187 um
from its spare). The third edit forms the run start from RUN's next state (an o22ai_1 87 um
from the spare inverter) and RUN, and drives the muxes from a spare buffer.

=====================  =======================================================  =========
spare                  function                                                 from (um)
=====================  =======================================================  =========
spare_20_inv_2         run start: RUN's next state inverted                     86.6
spare_20_nor2_2        run start: next state high and RUN low                   83.7
spare_20_buf_1         run start: drives the four FLAGS muxes                   92.7
spare_20_mux2_1        FLAGS[0] held value cleared on a run start               107.7
spare_20_mux2_2        FLAGS[1] held value cleared on a run start               115.0
spare_23_mux2_1        FLAGS[2] held value cleared on a run start               174.7
spare_18_mux2_1        FLAGS[3] held value cleared on a run start               183.4
spare_16_mux2_1        CONFIG bit 8: its address term gated with reg_addr[0]    85.0
spare_16_mux2_2        CONFIG bit 9: bit 8's old address term on a local access 72.2
=====================  =======================================================  =========

The distance is from the point the script aimed at (the logic that the spare joins) to the
spare. 23 nets changed, 9 of them new; 10 lost a pin and were routed again in full, the
others kept their wires and gained a branch::

    eco route: 0 router violations on the changed nets, 4 among held nets only, 0 antenna violations
    finish: 0 router check violations, 0 antenna violations
    eco def: 23 changed nets (9 new), 0 other nets rerouted, 0 nets removed

The four violations among held nets are between a held net's patches and its own vias,
which special wiring keeps apart; the whole layout's check afterwards found none.

Sign-off of the third edit
--------------------------

``make DESIGN=ratnagiri_csr_r2 signoff`` passed every check but record, which had no row for
the new configuration yet, and every project check but ``eco-slack``, which failed on its own
fault: its timing session read the SDCs without ``::clock_tree_built``, so the register
port's budgets took no tree latency and it read -0.450 ns of hold at reg_rdata[8] on the base
as well. With the setting it reads +0.305 ns before and after. A whole run with ``--record``
then passed and wrote the configuration's row::

    PASS  frozen       10 of 10 items passed
    PASS  goals        6 of 6 items passed      (cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0)
    PASS  electrical   37 of 37 items passed
    SIGNOFF PASS ratnagiri_csr_r2: 31 passed; not applicable: rebuilt, levels, record

=======================================================  ========  ========
endpoint (func_a, setup at ss, hold at ff), ns            base      ECO
=======================================================  ========  ========
FLAGS[0] setup                                           +7.316    +3.216
FLAGS[1] setup                                           +6.970    +2.800
FLAGS[2] setup                                           +7.352    +3.039
FLAGS[3] setup                                           +7.224    +3.015
CTRL RUN setup                                           +6.556    +5.770
reg_rdata[8] / [9] setup                                 +37.712 / +37.813   +37.712 / +37.815
FLAGS[0..3] hold, worst                                  +0.351    +0.467
reg_rdata[8] / [9] hold                                  +0.305 / +0.315     +0.305 / +0.314
=======================================================  ========  ========

The FLAGS paths lose about 4.1 ns to the run start's three gates, the buffer and the mux, and
keep 2.8 ns. The design's worst setup in func_a is +0.719 ns and hold +0.104 ns, as on the
base. The routed tree reads the base's figures (3.220 ns from clk_a, 3.317 ns from clk_b,
0.343 ns of skew at ss), the switch simulation of the routed netlist passed at every corner
with CONFIG read back at version 0x02 (shortest pulse 6.580 ns, SRAM clock low at ss), and
scan shift and the reset check of the routed netlist passed. The patched testbench fails on
revision 1 (``make DESIGN=ratnagiri_csr_r2 eco-bench-test``)::

    ERROR at 854.900 ns: CONFIG read 00000103, expected 0000020N with N = 3 or 4
    ERROR at 2613094.900 ns: FLAGS after a run start: address 06 read 0000000f, expected 00000000 (mask ffffffff)
    ERROR at 2620654.900 ns: overrange offset 2: run start kept ADC_OVR, a W1C of ADC_OVR at the same offset cleared it
    BENCH FAIL: 9 errors in run regs

Revision 1 keeps every flag, so the same-cycle case (a flag set in the run start's own cycle
stays set) can't fail on it. That check was seen failing on a copy of revision 2's RTL
altered to clear such a flag as well, in both simulators; the altered copy is not kept. Masks, from
``make DESIGN=ratnagiri_csr_r2 mask-diff``::

    masks that change: mcon 67/44, met1 68/20, via 68/44, met2 69/20, via2 69/44, met3 70/20

via3, met4, via4, met5 and every layer at or below li1 are the base's. li1 holds 10 more
shapes (the new contacts' landing pads), all inside the cells' own li1, so its XOR is empty.

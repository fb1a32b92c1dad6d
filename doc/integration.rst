================================
Ratnagiri-CSR integration notes
================================

Ratnagiri-CSR is one flat hard block, ``ratnagiri_csr``, placed once on the
chip between the ADC of the front end and the host processor. These notes are
for the chip top. The ports, registers and protocols are specified in the
interface document (Ratnagiri-CSR interface).

The block also comes as a four-channel derivative, ``ratnagiri_csr4``, and the
chip carries one of the two. Everything below holds for both, except what the
section Four-channel derivative gives for the derivative. The block has a
revision 2, made in metal on its own base layers, which the section Revision 2
covers.


Pins
====

The pins sit on three edges, in groups that follow the data flow. The south
edge and the PLL keep-out carry no pins. Pins on the west and east edges are
on met3, pins on the north edge on met2. The outline and the keep-out are
given in the specification, section Floorplan, and the exact position of
every pin is in the block's LEF view. Within a group, the order of the bits is
chosen by the pin placer.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Edge
     - Group, in order along the edge
     - Position
   * - west
     - clk_a, then clk_b
     - 12 um above the keep-out's top edge, 6.8 um apart
   * - west
     - core_rst_n, adc_data[11:0], adc_ovr
     - from 60 to 360 um above the keep-out's top edge
   * - north
     - scan_clk
     - 20 um from the west end of the core
   * - north
     - test_mode, scan_en, scan_in[7:0], scan_out[7:0]
     - within 300 um east of scan_clk
   * - north
     - reg_clk, reg_rst_n, reg_req, reg_we, reg_addr[7:0], reg_wdata[31:0],
       reg_ack, reg_rdata[31:0]
     - within 400 um either side of the edge's middle
   * - east
     - res_data[31:0], res_valid, res_last, res_ready, res_clk
     - within 250 um either side of the edge's middle
   * - west, east
     - VPWR, VGND
     - the met5 strap ends, along the whole edge above the keep-out on the
       west and along the whole east edge


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Clock
     - Source
     - Notes
   * - clk_a
     - sample-clock PLL, 75 MHz
     - must run whenever core_rst_n is high
   * - clk_b
     - sample-clock PLL, 64 MHz
     - asynchronous to clk_a, must run whenever core_rst_n is high
   * - reg_clk
     - chip controller, 25 MHz
     - asynchronous to every other clock
   * - scan_clk
     - test controller, 20 MHz
     - used only with test_mode = 1
   * - res_clk
     - output of the block
     - the core clock, forwarded

Both sample clocks must run in either mode, because the mux hands over
between them and each side's reset synchronizer runs on its own clock. The
ADC and register port delays count from the clock's mean arrival at the
block's port registers. Up to 3.5 ns of insertion delay lies between the clk_a
or clk_b pin and those registers, and the chip top must allow for it in the
ADC's launch timing.

res_clk carries the core clock to the east edge from the tree beside the result
registers. The receiver of the result stream must run on res_clk, with
res_data, res_valid, res_last and res_ready routed alongside it. Their 5.3 ns
port delays count from res_clk at its own pin, which is how the SDCs of both
functional modes constrain them: res_clk is a generated clock on its port, and
the result stream's input and output delays are given against it. res_clk stops
low during a rate switch (for at least four periods of the incoming clock) and
during a core reset, and restarts without a short pulse.


Resets
======

Both resets are active low and asynchronous, and either may be released first.

1. Hold core_rst_n and reg_rst_n low, with test_mode and scan_en at 0, until
   the PLL has locked and reg_clk runs.
2. Release reg_rst_n after at least 120 ns. The register port answers from the
   third reg_clk edge after the release.
3. To start in mode B, write MODE.SEL_B = 1 now. The select is not reset by
   core_rst_n.
4. Release core_rst_n after at least 50 ns. core_clk starts within 67 ns in
   mode A and 125 ns in mode B (one source period more in the worst case).
5. Load the coefficients and channel registers, then set CTRL.RUN.

A rate switch is a write to MODE.SEL_B, during a run or between runs
(interface document, section Clocks and rate modes), and it is complete when
CLKSTAT shows only the new side on.

Each scan_out shows the last register of its chain, in operation as well. The
last register of chain 0 has no reset, so scan_out[0] is unknown after a reset
until the logic first loads that register. The chip top should not use
scan_out outside test mode, and a four-state simulation of the top will see an
unknown there. The four-state reset check runs on the routed netlist with
scan_out counted as data for this reason.


Constraints
===========

Each mode has its own SDC, and all four close on one routed database.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Mode
   * - constraints/func_a.sdc
     - mode A: test_mode = 0, scan_en = 0, the core on clk_a
   * - constraints/func_b.sdc
     - mode B: test_mode = 0, scan_en = 0, the core on clk_b
   * - constraints/shift.sdc
     - scan shift: test_mode = 1, scan_en = 1, every scanned register on
       scan_clk
   * - constraints/capture.sdc
     - scan capture: test_mode = 1, scan_en = 0, every scanned register on
       scan_clk, the register port's paths into the core timed as paths of
       one clock

constraints/common.sdc holds the clocks, derates, drive and load that all four
share, and the slew limits: 1.0 ns of transition on every data net at every
corner, 0.5 ns on clock paths, and 0.5 ns at the SRAM address and mask pins,
which the run-time copy of the SRAM view gives them in place of the kit's
0.04 ns. The 1.0 ns stays a third under the standard-cell library's own
1.5 ns and inside its characterized tables, costs a receiving gate about 0.1 ns
at ss over a 0.5 ns edge, and keeps the delay shift from crosstalk, which
sign-off does not judge, to about a tenth of a nanosecond for a 10% noise
bump (specification, section Constraints, Slew limit). A chip top that times
the block from its Liberty models, or re-times it flat, should hold the same
limits. Each mode also creates res_clk as a generated clock on its port. These
SDCs use sign-off's helper for the mean clock arrival, which the chip top does
not have. ``make handoff`` writes stand-alone copies, one for each mode and
corner, in which each port delay names the register whose arrival is nearest
the mean (``-reference_pin``), with the mean itself stated in a comment. They
keep the project's comments, among them the minimum delays on which the port
hold checks rest. On the routed database the copies give the same port slacks
as the project's constraints, and the hand-off holds the comparison
(``port_slacks.rpt``).

The specification's port figures (5.3 ns on the result stream, 18 ns on the
register port and the scan ports) bound setup. Hold at those ports is timed
with the far side changing at the clock edge (``-min 0.0``), in every mode, as
for a receiver with no hold time and a driver with no minimum delay. The chip
top must therefore give the block's inputs no less than zero delay after the
clock edge that launches them (counted, as the budgets are, from the mean
arrival at the block's registers, or from res_clk at its pin), and its
receivers of the block's outputs need no more than zero hold time. The ADC
inputs keep the ADC's own 1.0 ns minimum, in every mode. ``port_hold.rpt`` in
the hand-off gives the worst hold slack of each port group in each mode and
corner.


Hand-off views
==============

``make handoff`` writes the views below into ``build/handoff/``, with a
manifest that names each file, the commit it was built from and the sign-off
run that passed it. Every configuration follows one naming rule. The file
names carry the configuration's name (``ratnagiri_csr``, ``ratnagiri_csr4``,
``ratnagiri_csr_r2``, ``ratnagiri_csr_s90`` or ``ratnagiri_csr4_2k``), and the cell inside the
abstract, the timing models and the netlist is the top module's, which the
chip top instantiates. The manifest names that cell and fails unless every
view defines it alone.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - View
     - Use
   * - ratnagiri_csr.gds, .def, .odb, .v
     - the routed layout, its DEF and database, and the netlist
   * - ratnagiri_csr.lef
     - abstract for placement and routing at the chip top: pins, the met1 to
       met4 obstruction with the PLL keep-out open, and the met5 straps
   * - ratnagiri_csr.CORNER.spef
     - the parasitics that the sign-off run extracted and timed, for each of
       ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
   * - lib/ratnagiri_csr.func_a.CORNER.lib
     - timing model for mode A: use it when the chip top times the block with
       the core on clk_a
   * - lib/ratnagiri_csr.func_b.CORNER.lib
     - timing model for mode B, with the arcs on clk_b
   * - lib/ratnagiri_csr.shift.CORNER.lib
     - timing model for scan shift, with the arcs on scan_clk
   * - lib/ratnagiri_csr.capture.CORNER.lib
     - timing model for scan capture, with the arcs on scan_clk
   * - sdc/MODE.CORNER.sdc
     - stand-alone constraints of each mode at each corner
   * - timing/MODE/CORNER/
     - the sign-off run's setup and hold reports for every mode and corner
   * - switch/CORNER.log
     - the clock switch simulation of the routed netlist

The models leave out the path exceptions that the SDCs give with -to or
-through. An output whose paths a mode cuts therefore keeps its arcs in that
mode's model, and the chip top must cut them in its own constraints. These are
scan_out in func_a and func_b, and in shift the result stream and the register
port's replies (res_data, res_valid, res_last, reg_ack and reg_rdata), which
the tester does not observe. An input that a mode ties by case analysis has no
arcs in its model, so the shift model times only scan_in among the data inputs.


Clock figures
=============

Measured on the routed layout with the sign-off run's parasitics (run r34). Insertion delay
counts from the clock pin to the latest sink, mux included, and skew takes in the SRAM clock
pins.

.. list-table::
   :header-rows: 1
   :widths: 16 18 22 22 22

   * - Mode
     - Corner
     - Insertion delay
     - Skew
     - res_clk at its pin, after the registers' mean
   * - func_a
     - ss_100C_1v60
     - 3.142 ns from clk_a
     - 0.347 ns
     - 0.278 ns
   * - func_a
     - ff_n40C_1v95
     - 1.224 ns from clk_a
     - 0.144 ns
     - 0.107 ns
   * - func_b
     - ss_100C_1v60
     - 3.143 ns from clk_b
     - 0.347 ns
     - 0.278 ns
   * - func_b
     - ff_n40C_1v95
     - 1.231 ns from clk_b
     - 0.144 ns
     - 0.107 ns
   * - shift, capture
     - ss_100C_1v60
     - 3.853 ns mean arrival from scan_clk
     - .
     - .

In the test modes scan_clk runs from its pin at the north-west corner to the mux, about
1,400 um, and the register tree arrives about 0.8 ns before the core tree (r10). The test modes are
not held to the 3.5 ns limit.

At the east edge the result data, valid and last change 0.21 ns (ff) to 1.42 ns (ss) after
res_clk's rising edge at its pin, in either functional mode (run r34, from the hand-off's
port slacks: the latest change is the period less the setup uncertainty, the 5.3 ns budget
and the setup slack, and the earliest is the hold slack plus the 50 ps hold uncertainty). A
receiver on res_clk that samples on the next rising edge therefore has the rest of the
period, less its own setup time, and 0.21 ns of hold at its pins before the chip top's own
routing.


Power and IR drop
=================

The workload run of the testbench (one spectrum per channel at 75 MHz) draws 110.0 mW at
typical, of which 9.7 mW is the clock network and 80.0 mW the nine SRAMs (run r34). The
SRAM share is a high estimate: sign-off adds the specification's 6 mW for each SRAM (54 mW)
to the 26.0 mW that their typical Liberty view gives at the workload's activity. In the same run the static drop on the block's grid, fed at the met5
strap ends, is 10.6 mV (0.59%) at worst (run r34). The chip top's own drop
up to those strap ends comes on top and must fit the chip's share of the limit.

The SRAMs have a typical Liberty view only. Every path into or out of an SRAM, the
timing models' SRAM arcs and the SRAMs' share of power are estimates, derated by 10% in
timing.


What the chip top provides
==========================

* The 500 x 500 um keep-out at the block's south-west corner holds the
  sample-clock PLL and its loop filter. The block puts no cells, routing or
  power grid there, nor within a halo of 2.0 um around its north and east
  edges, on any layer from li1 to met5. The halo is at least the widest
  spacing rule of each layer in the technology LEF (li1 0.17 um, met1 and met2
  0.28 um, met3 and met4 0.4 um, met5 1.6 um), so the PLL's own metal may
  reach the keep-out's edge on every layer. Signal wires keep their layer's
  spacing from the halo's edge, and the grid (the met1 rails and the met4
  straps that end on them) stands 2.5 um or more from the keep-out. The abstract LEF leaves the keep-out and the halo open
  (its obstructions start at 502 um), and the block's database holds a
  placement blockage and a routing obstruction on every layer over the same
  502 x 502 um.
* clk_a and clk_b from the PLL, entering just north of the keep-out, and
  reg_clk, reg_rst_n and the register port from the chip controller on the
  north edge.
* Each phase of clk_a and clk_b at least 6.600 ns at its pin (specification,
  section Sizes and margins, Pulse width).
* VPWR and VGND at the met5 strap ends on the west and east edges. The block's
  3% IR-drop limit covers only its own grid, so the chip top's drop up to
  those strap ends must fit within the chip's own share.
* Input drivers no weaker than sky130_fd_sc_hd__buf_4, and no more than 20 fF
  on any output.
* test_mode and scan_en tied or driven to 0 outside test.
* The register map for the host software, which is given in the interface
  document, section Register port.


Four-channel derivative
=======================

``ratnagiri_csr4`` is the block built with four channels and ten SRAMs
(specification, section Four-channel derivative). Every one of its views
carries that name, from the top module to the netlist, LEF, Liberty, GDS,
DEF, SPEF and SDC files, so its views cannot be mixed with the block's. Its
whole sign-off run on the layout of run r34 reads SIGNOFF PASS (run r35), and
every check of the project's own passed on that layout (r34). Its clock tree takes the block's method and settings, and both hold
copies of the tracker's and the dechirp unit's clock gates
(``clock_gate_clone_N``, ten in each), which the routed netlist and the GDS
contain and the synthesized netlist does not.

Ports and pins
--------------

The derivative has the block's ports, with the same names, widths, timing and
protocols. Its pins sit on the same edges, in the same groups and on the same
layers. The groups placed from the keep-out or from the west end of the north
edge keep the block's positions, and the register port and the result stream,
which are centred on their edges, move with the larger die. The positions
below are measured from the die's lower-left corner on the routed layout of
r34, whose pin placer follows the netlist and so gave the pins a new order
within their groups, and ``doc/pin_order_csr4.rst`` (``make
DESIGN=ratnagiri_csr4 pin-order``) lists every pin. The derivative's LEF comes
with its hand-off.

.. list-table::
   :header-rows: 1
   :widths: 52 12 36

   * - Group
     - Edge
     - Position (um)
   * - clk_a, clk_b
     - west
     - y 512.38, 519.18
   * - core_rst_n, adc_data[11:0], adc_ovr
     - west
     - y 561.34 to 859.18
   * - scan_clk
     - north
     - x 30.13
   * - test_mode, scan_en, scan_in[7:0], scan_out[7:0]
     - north
     - x 41.17 to 328.67
   * - reg_clk, reg_rst_n, reg_req, reg_we, reg_addr[7:0], reg_wdata[31:0],
       reg_ack, reg_rdata[31:0]
     - north
     - x 1,011.77 to 1,766.17
   * - res_data[31:0], res_valid, res_last, res_ready, res_clk
     - east
     - y 1,018.30 to 1,128.46

Outline and registers
---------------------

The die is 2,823.48 x 2,026.40 um, with a core of 2,803.24 x 2,004.64 um,
where the block's die is 2,635.80 x 1,944.80 um. The PLL keep-out is the same
500 x 500 um at the south-west corner, with no cells, routing or grid, and
clk_a and clk_b enter just north of it as in the block.

CONFIG reads 0x0000_0104, channel 3's registers take addresses 0x28 to 0x2E,
and each spectrum is four packets of 133 words (interface document, sections
Register map and Packets). With res_ready high the last word of a spectrum is
taken 4,851 cycles after the swap. Host software that reads the channel count
from CONFIG serves both configurations.

Hand-off
--------

``make DESIGN=ratnagiri_csr4 handoff`` writes the block's view set (section
Hand-off views) into ``build/handoff4/``, with ratnagiri_csr4 in every file
name, for example ``ratnagiri_csr4.lef`` and
``lib/ratnagiri_csr4.func_a.ss_100C_1v60.lib``, from the sign-off run of r35.
Its manifest states the sign-off verdict, PASS; an OPEN verdict would be named
there with every open item.

Clock figures
-------------

Measured on the routed layout with the sign-off run's parasitics (run r34), as for the
block.

.. list-table::
   :header-rows: 1
   :widths: 16 18 22 22 22

   * - Mode
     - Corner
     - Insertion delay
     - Skew
     - res_clk at its pin, after the registers' mean
   * - func_a
     - ss_100C_1v60
     - 3.401 ns from clk_a
     - 0.352 ns
     - 0.441 ns
   * - func_a
     - ff_n40C_1v95
     - 1.326 ns from clk_a
     - 0.158 ns
     - 0.165 ns
   * - func_b
     - ss_100C_1v60
     - 3.425 ns from clk_b
     - 0.352 ns
     - 0.441 ns
   * - func_b
     - ff_n40C_1v95
     - 1.340 ns from clk_b
     - 0.158 ns
     - 0.166 ns
   * - shift, capture
     - ss_100C_1v60
     - 4.136 ns mean arrival from scan_clk
     - .
     - .

The layout tool's own extraction reads 3.364 ns from clk_b and 0.375 ns of
skew at ss (r34). The clock switch simulation of the routed netlist passed at
ss, tt and ff, with a shortest pulse of 6.585 ns (SRAM clock low at ss) and every
register and coefficient read back unchanged (r34).

Power and IR drop
-----------------

The workload run draws 125.0 mW at typical, of which 11.7 mW is the clock
network and 88.9 mW the ten SRAMs (r34). As in the block, the SRAM share is a
high estimate, because sign-off adds the specification's 6 mW for each SRAM
(60 mW) to the 28.9 mW that their typical Liberty view gives. The static drop
on the derivative's grid, fed at the met5 strap ends, is 12.0 mV (0.67%) at
worst (r34), and the chip top's own drop up to the
strap ends comes on top.


Revision 2
==========

Revision 2 of the block (sign-off configuration ``ratnagiri_csr_r2``) is the
block's layout with one change request wired into spare cells: a run start
clears FLAGS, and CONFIG's version field reads 0x02 (interface document,
section Revision 2). Software tells the revisions apart by that field. The
derivative has no revision 2.

Its base layers are those of the block's layout, cell for cell, and
the pins, abstract, outline and clock tree are the same, so a chip top built
around revision 1 takes revision 2 in place. The chip top instantiates
revision 2 as the cell ``ratnagiri_csr``, the block's cell name, with the
block's pins and abstract. ``make DESIGN=ratnagiri_csr_r2 handoff`` writes its
views to ``build/handoff_r2/``, and the revision is carried by the file names
alone: ``ratnagiri_csr_r2.gds``, ``.def``, ``.odb``, ``.v``, ``.lef``,
``ratnagiri_csr_r2.CORNER.spef`` and ``lib/ratnagiri_csr_r2.MODE.CORNER.lib``,
each of which defines the cell ``ratnagiri_csr``. The set holds the block's
kinds of view and one more file, ``masks.rst``, which lists every GDS layer
with the XOR of the two layouts, and its routed switch simulation reads
CONFIG at version 0x02.

Six masks change: mcon (67/44), met1 (68/20), via (68/44), met2 (69/20), via2
(69/44) and met3 (70/20). via3, met4, via4 and met5 are the base's, and so is
every layer of the cells, li1 and below. A mask shop builds revision 2 from the
base's mask set with these six layers replaced. The port budgets are met as
in revision 1, but a few input paths of the register port drive the new taps,
so the timing models and SDCs of the hand-off set are written again from
revision 2's own layout, and the chip top takes those.


Speed grade 90
==============

``ratnagiri_csr_s90`` is the block at 90.0 MHz in mode A and 76.8 MHz in mode B
(specification, section Speed grade 90). It takes the block's place on the chip: the chip top
instantiates it as the cell ``ratnagiri_csr``, with the block's outline, pins, pin order and
abstract, and the same ports, protocols, register map and CONFIG value. ``make
DESIGN=ratnagiri_csr_s90 handoff`` writes its views to ``build/handoff_s90/`` under the names
``ratnagiri_csr_s90.*``, each of which defines the cell ``ratnagiri_csr``. The chip top times
it with the grade's timing models and SDCs, never the block's.

What the chip top provides
--------------------------

clk_a runs at 11.111 ns and clk_b at 13.020 ns, each with 3% of its period as setup
uncertainty (0.334 ns and 0.391 ns). Each phase of clk_a and of clk_b must last 5.517 ns or
more at its pin, the 5.417 ns shortest pulse plus the tree's 0.1 ns. For clk_a that is a
tighter duty cycle than the block's, since the tree takes 0.1 ns of the 0.139 ns between its
half period and the shortest pulse. The port budgets are the block's in ns, so the chip
top's wiring keeps the block's 6.0 ns to the ADC input, 5.3 ns on the result stream against
res_clk, and 18 ns on the register port. reg_clk and scan_clk are the block's.

Reset times and core accesses of the register port follow the faster clocks:

.. list-table::
   :header-rows: 1

   * - Event
     - Block
     - Grade
   * - Core edge 1 after core_rst_n rises, mode A
     - 53.3 to 66.7 ns
     - 44.4 to 55.6 ns
   * - Core edge 1 after core_rst_n rises, mode B
     - 93.8 to 125 ns
     - 78.1 to 104.2 ns
   * - core_clk pulse in flight at a core reset, at most
     - 7.8 ns
     - 6.5 ns
   * - reg_ack of a core access, counted from the reg_clk edge that took it
     - fifth to seventh edge
     - fourth to seventh edge
   * - reg_ack of a core access performed after a core reset, after core_rst_n fell
     - more than 270 ns
     - more than 250 ns

core_rst_n and reg_rst_n keep the block's shortest pulses (50 ns and 120 ns).

Figures
-------

From the grade's whole sign-off run and its routed tree check on sign-off's parasitics
(run r34): setup slack +0.600 ns in func_a and +2.452 ns in func_b at ss, hold +0.126 ns at
ff, 132.3 mW at typical (96.0 mW in the nine SRAMs at 7.2 mW each, 11.7 mW in the clock
network), and a static drop of 12.8 mV (0.71%) at the met5 strap ends.

.. list-table::
   :header-rows: 1
   :widths: 16 18 22 22 22

   * - Mode
     - Corner
     - Insertion delay
     - Skew
     - res_clk at its pin, after the registers' mean
   * - func_a
     - ss_100C_1v60
     - 3.206 ns from clk_a
     - 0.339 ns
     - 0.161 ns
   * - func_a
     - ff_n40C_1v95
     - 1.245 ns from clk_a
     - 0.138 ns
     - 0.056 ns
   * - func_b
     - ss_100C_1v60
     - 3.230 ns from clk_b
     - 0.338 ns
     - 0.161 ns
   * - func_b
     - ff_n40C_1v95
     - 1.261 ns from clk_b
     - 0.138 ns
     - 0.056 ns

The routed switch simulation passed at ss, tt and ff with a shortest pulse of 5.465 ns
(res_clk low at ss) from an even source, against 5.456 ns, the 5.417 ns limit plus the
source's share, and every register and coefficient read back unchanged.


Derivative with 2 KB dechirp memories
=====================================

``ratnagiri_csr4_2k`` is the four-channel derivative with its dechirp buffers in two
sky130_sram_2kbyte_1rw1r_32x512_8 macros (specification, section Derivative with 2 KB dechirp
memories). The chip top instantiates it as the cell ``ratnagiri_csr4``, with the derivative's
ports, register map, CONFIG value and port budgets, so the derivative's notes above hold for
it but for what follows. Its hand-off files carry the name ``ratnagiri_csr4_2k``, by the
hand-off naming rule, and the cell inside them is ``ratnagiri_csr4``, so a chip top takes the
files of one configuration or the other, never both. ``make DESIGN=ratnagiri_csr4_2k
handoff`` writes them into ``build/handoff4_2k/`` from its whole sign-off run of r35, which
reads SIGNOFF PASS.

The die is 2689.62 x 1944.80 um, fixed at its RTL freeze, with the PLL keep-out at the
south-west corner as in every configuration. Its pins stand on the derivative's edges and
layers, and ``doc/pin_order_csr4_2k.rst`` (``make DESIGN=ratnagiri_csr4_2k pin-order``) lists
them from the layout of run r34. clk_a and clk_b stand at y 512.38 and 519.18 um and the ADC
group from 561.34 to 859.18 um on the west edge, the scan group from x 30.13 to 328.67 um and
the register port from 945.07 to 1,740.87 um on the north edge, and the result stream's 36
pins from y 975.46 to 1,052.98 um on the east edge, inside the gap between the two 2 KB
SRAMs.

On the layout of r34 the core clock arrives at its sinks 3.302 ns after clk_a and 3.372 ns
after clk_b at most at ss, with 0.342 ns of skew, and res_clk's rise/fall difference at its
pin is 0.055 ns at most. Power in sign-off's workload at typical is 113.8 mW, of which the
SRAMs take 78.9 mW, and static IR drop reads 0.60% (10.8 mV) with 8.64 mW for each 2 KB SRAM.
A spectrum's first header comes 3,896 cycles after its swap (the derivative's 4,040) and the
last word 4,707 cycles after it, and the spacing of the spectra is unchanged.

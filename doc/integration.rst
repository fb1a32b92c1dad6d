================================
Ratnagiri-CSR integration notes
================================

Ratnagiri-CSR is one flat hard block, ``ratnagiri_csr``, placed once on the
chip between the ADC of the front end and the host processor. These notes are
for the chip top. The ports, registers and protocols are specified in the
interface document (Ratnagiri-CSR interface).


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
port delays of every interface count from the clock's mean arrival at the
block's port registers. Up to 3.5 ns of insertion delay lies between the clk_a
or clk_b pin and those registers, and the chip top must allow for it in the
ADC's launch timing.

res_clk carries the core clock to the east edge from the tree beside the result
registers. The receiver of the result stream must run on res_clk, with
res_data, res_valid, res_last and res_ready routed alongside it and held to
the 5.3 ns port delays against it. res_clk stops low during a rate switch (for
at least four periods of the incoming clock) and during a core reset, and
restarts without a short pulse.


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

A rate switch is a write to MODE.SEL_B, made between sweeps, and it is
complete when CLKSTAT shows only the new side on.


Constraints
===========

Each mode has its own SDC, and all three close on one routed database.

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

constraints/common.sdc holds the clocks, derates, drive and load that all
three share. Each mode also creates res_clk as a generated clock on its port.
A capture mode (test_mode = 1, scan_en = 0) gets its own SDC when scan is
inserted.


What the chip top provides
==========================

* The 500 x 500 um keep-out at the block's south-west corner holds the
  sample-clock PLL and its loop filter. The block puts no cells, routing or
  power grid there.
* clk_a and clk_b from the PLL, entering just north of the keep-out, and
  reg_clk, reg_rst_n and the register port from the chip controller on the
  north edge.
* VPWR and VGND at the met5 strap ends on the west and east edges. The block's
  3% IR-drop limit covers only its own grid, so the chip top's drop up to
  those strap ends must fit within the chip's own share.
* Input drivers no weaker than sky130_fd_sc_hd__buf_4, and no more than 20 fF
  on any output.
* test_mode and scan_en tied or driven to 0 outside test.
* The register map for the host software, which is given in the interface
  document, section Register port.

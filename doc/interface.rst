==========================
Ratnagiri-CSR interface
==========================

Ratnagiri-CSR takes ADC samples on its west edge, streams delay spectra out
of its east edge, and is configured through a register port on its north
edge. This document gives what a testbench sees at those ports: timing,
protocols, the register map, the result format, and the outcome wherever two
requests can meet. The processing itself is in the specification
(Ratnagiri-CSR specification), whose section Sample numbering and runs also
defines core edges and sample numbers.


Ports
=====

Every input is driven by the equivalent of sky130_fd_sc_hd__buf_4 and every
output drives 20 fF. The external delays count from the clock's mean arrival
at the block's port registers.

.. list-table::
   :header-rows: 1
   :widths: 14 7 7 16 8 48

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Timing
   * - clk_a
     - in
     - 1
     - (clock)
     - west
     - 75 MHz, 13.333 ns, just north of the keep-out
   * - clk_b
     - in
     - 1
     - (clock)
     - west
     - 64 MHz, 15.625 ns, asynchronous to clk_a, beside clk_a
   * - core_rst_n
     - in
     - 1
     - asynchronous
     - west
     - active low, 50 ns minimum
   * - adc_data
     - in
     - 12
     - selected sample clock
     - west
     - two's complement, input delay 6.0 ns max and 1.0 ns min
   * - adc_ovr
     - in
     - 1
     - selected sample clock
     - west
     - as adc_data
   * - res_data
     - out
     - 32
     - res_clk
     - east
     - output delay 5.3 ns
   * - res_valid
     - out
     - 1
     - res_clk
     - east
     - output delay 5.3 ns
   * - res_last
     - out
     - 1
     - res_clk
     - east
     - output delay 5.3 ns
   * - res_ready
     - in
     - 1
     - res_clk
     - east
     - input delay 5.3 ns
   * - res_clk
     - out
     - 1
     - (forwarded core_clk)
     - east
     - copy of core_clk from the tree beside the result registers
   * - reg_clk
     - in
     - 1
     - (clock)
     - north
     - 25 MHz, 40 ns, asynchronous to every other clock
   * - reg_rst_n
     - in
     - 1
     - asynchronous
     - north
     - active low, 120 ns minimum
   * - reg_req, reg_we
     - in
     - 1
     - reg_clk
     - north
     - input delay 18 ns
   * - reg_addr
     - in
     - 8
     - reg_clk
     - north
     - input delay 18 ns
   * - reg_wdata
     - in
     - 32
     - reg_clk
     - north
     - input delay 18 ns
   * - reg_ack
     - out
     - 1
     - reg_clk
     - north
     - output delay 18 ns
   * - reg_rdata
     - out
     - 32
     - reg_clk
     - north
     - output delay 18 ns
   * - scan_clk
     - in
     - 1
     - (clock)
     - north, west end
     - 20 MHz, 50 ns, used in scan only
   * - test_mode
     - in
     - 1
     - static
     - north
     - 0 in operation
   * - scan_en
     - in
     - 1
     - scan_clk
     - north
     - 0 in operation, 1 for shift
   * - scan_in
     - in
     - 8
     - scan_clk
     - north
     - input delay 18 ns in shift
   * - scan_out
     - out
     - 8
     - scan_clk
     - north
     - output delay 18 ns in shift

The block has no other ports. Its supply pins are the ends of its power straps
on the west and east edges.


Clocks and rate modes
=====================

The core runs on core_clk, which is clk_a in mode A and clk_b in mode B, as
MODE.SEL_B selects. Both sample clocks must run whenever core_rst_n is high,
because the mux hands over between them. A switch stops core_clk for at least
four periods of the incoming clock. From sample clocks with the duty cycle
that the integration notes require (section
What the chip top provides), no high or low pulse of core_clk or res_clk is
shorter than 6.5 ns (5.417 ns in speed grade 90). The switch is complete when
CLKSTAT shows only the new side on.

The block counts core_clk edges, not time. Samples, frames and spectra are
numbered by core edges whatever their source, so a switch changes the rate of
everything but none of the counts. A switch may come during a run or a
packet, and either pauses with core_clk and goes on at the new rate. FREQ and
SWEEP are in bins and are not rescaled on a switch.


ADC input
=========

adc_data and adc_ovr are captured at every rising edge of core_clk. The ADC
launches them on the selected sample clock, and samples offered while core_clk
is stopped (in a switch or a core reset) are not taken. The sample captured at
core edge 3 + n after a core reset is sample n. Every sample captured with
adc_ovr = 1 sets FLAGS.ADC_OVR at the next core edge, whether or not a run is
on, and its value is used as it is.


Register port
=============

Protocol
--------

The port uses a four-phase request and acknowledge on reg_clk. Every input is
sampled at a rising edge of reg_clk, and every output changes just after one.

1. The host raises reg_req, with reg_we, reg_addr and (for a write)
   reg_wdata stable, and keeps them stable until it sees reg_ack.
2. The block raises reg_ack. For a read, reg_rdata is valid while reg_ack is
   high. For a write, reg_rdata is 0.
3. The host drops reg_req.
4. The block drops reg_ack at the first edge that samples reg_req low.

The host may raise the next reg_req only after it has seen reg_ack low.

Addresses 0x00 to 0x03 are answered by the register port itself, and reg_ack
rises at the first edge that samples reg_req high. Every other address is a
core access. It crosses to core_clk, is performed on the core side, and its
acknowledge crosses back. With core_clk running, reg_ack rises at the fifth,
sixth or seventh reg_clk edge counted from the edge that took the request (the
fifth is typical in mode A). The crossing takes a fixed number of core cycles,
so in speed grade 90 (ratnagiri_csr_s90) reg_ack rises at the fourth to
seventh edge. A core access is taken only once the acknowledge of the previous
one has returned to low through its synchronizer, at most four edges after the
previous reg_ack rose, so a host that takes one edge for each phase never
waits for it.

A core read of STATUS, as seen on the port in mode A (``#`` marks valid
data):

.. code-block:: text

   edge              0     1     2     3     4     5     6     7     8
   reg_clk           |     |     |     |     |     |     |     |     |
   reg_req    ____/‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾\____________
   reg_addr   ====X#########################################X============
   reg_ack    ______________________________________/‾‾‾‾‾‾‾‾‾‾‾\________
   reg_rdata  ======================================X###########X========

Edge 0 samples reg_req high and reg_ack rises after edge 5. The host samples
reg_ack at edge 6 and drops reg_req, and reg_ack falls after edge 7, the first
edge that samples reg_req low.

Register map
------------

Channel registers repeat every 8 addresses from 0x10 for channels
c = 0 to NUM_CHANNELS - 1. NUM_CHANNELS is 3 in the block (ratnagiri_csr) and
4 in its four-channel derivative (ratnagiri_csr4) and in that derivative with
2 KB dechirp memories (ratnagiri_csr4_2k), which are otherwise the same at
their ports and registers.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Configuration
     - CONFIG reads
     - Channel register blocks
   * - ratnagiri_csr
     - 0x0000_0103
     - 0x10 to 0x27 (channels 0 to 2)
   * - ratnagiri_csr4
     - 0x0000_0104
     - 0x10 to 0x2F (channels 0 to 3)
   * - ratnagiri_csr4_2k
     - 0x0000_0104
     - 0x10 to 0x2F (channels 0 to 3)

Undefined addresses and channels at or above
NUM_CHANNELS read as 0, ignore writes and are acknowledged. Writes to
read-only registers are ignored and acknowledged. Fields not listed read as 0.
MODE and the register port are reset by reg_rst_n, and every other register
by core_rst_n. The memories are reset by neither, so the coefficients survive
both resets.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 14 54

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x5243_5352
     - the block's identifier, "RCSR" in ASCII
   * - 0x01
     - CONFIG
     - RO
     - 0x0000_0103
     - [3:0] NUM_CHANNELS (3, or 4 in ratnagiri_csr4, which resets to
       0x0000_0104), [15:8] version, which tells the revisions apart (0x01
       in revision 1, 0x02 in revision 2). The reset values given are
       revision 1's
   * - 0x02
     - MODE
     - RW
     - 0
     - [0] SEL_B, 0 selects clk_a (mode A), 1 selects clk_b (mode B)
   * - 0x03
     - CLKSTAT
     - RO
     - 0
     - [0] a side on, [1] b side on, each synchronized to reg_clk
   * - 0x04
     - CTRL
     - RW
     - 0
     - [0] RUN, [1] TRACK, [11:8] OUT_SHIFT
   * - 0x05
     - STATUS
     - RO
     - 0
     - [0] RUN, [1] fill half, [14:8] next fill index, [31:16] spectrum number
       of the fill
   * - 0x06
     - FLAGS
     - W1C
     - 0
     - [0] ADC_OVR, [1] RES_DROP, [2] COEF_REJECT, [3] PFB_SAT
   * - 0x07
     - FRAME
     - RO
     - 0
     - complete frames of the current or last run
   * - 0x08
     - COEF_ADDR
     - RW
     - 0
     - [9:0] coefficient index i
   * - 0x09
     - COEF_DATA
     - RW
     - not reset
     - [13:0] h[i] at i = COEF_ADDR, read sign-extended to 32 bits; every
       accepted access increments COEF_ADDR (mod 1024)
   * - 0x10 + 8c
     - FREQ
     - RW
     - 0
     - channel c's NCO frequency, [31:24] bin, [23:0] fraction of a bin
   * - 0x11 + 8c
     - SWEEP
     - RW
     - 0
     - sweep rate added to FREQ once a frame, in 2^-24 bin
   * - 0x12 + 8c
     - TRK_CFG
     - RW
     - 0
     - [4:0] K_F shift, [12:8] K_S shift, [16] EN
   * - 0x13 + 8c
     - TRK_TARGET
     - RW
     - 0
     - [15:0] target phase step, signed, in 2^-16 turn a frame (read back
       with bits 31:16 at 0)
   * - 0x14 + 8c
     - TRK_STEP
     - RO
     - 0
     - last measured phase step, sign-extended to 32 bits
   * - 0x15 + 8c
     - FPHASE
     - RO
     - 0
     - [23:0] frame phase
   * - 0x16 + 8c
     - SAMPLE
     - RO
     - 0
     - [31:16] I and [15:0] Q of the last frame sample

STATUS shows the fill of the dechirp buffers. During a run its fill index is
the index j of the next frame sample to be written. The dechirp unit clears the
index while no run is on, because the next run refills the abandoned half
from index 0, so STATUS reads fill index 0 after a stop. The fill half and
the spectrum number keep their values, and the spectrum number returns to 0
when the next run starts.

A coefficient access while CTRL.RUN = 0 reads or writes h[COEF_ADDR] and then
increments COEF_ADDR, so 1024 writes of COEF_DATA after COEF_ADDR = 0 load the
whole stored half of the prototype. The value is stored sign-extended from
14 bits.

The effect of each control register, and the arithmetic that FREQ, SWEEP and
the tracker registers feed, are given in the specification. The cycles in which
the block reads them are listed below where they matter.

Revision 2
----------

Revision 2 is a metal-only change of the three-channel block. It differs from
revision 1 in FLAGS and CONFIG only, and the ports and every other register
behave as described above. The derivative ratnagiri_csr4 stays at revision 1,
and its CONFIG reads 0x0000_0104.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Register
     - Revision 1
     - Revision 2
   * - CONFIG [15:8] version
     - 0x01
     - 0x02 (CONFIG reads 0x0000_0203)
   * - FLAGS at a run start
     - unchanged
     - every bit cleared, except a flag set in the same cycle

A run start is an accepted write to CTRL that sets RUN while RUN is 0. In
revision 2 it clears every FLAGS bit at the end of its core bus cycle t, and a
flag whose set event falls in cycle t stays set, as with a W1C clear in the same
cycle. For example, a sample captured with adc_ovr = 1 at the edge that starts
cycle t sets ADC_OVR at the end of cycle t, so the flag reads 1 after the run
start, while one captured a cycle earlier is cleared. Writes to CTRL with
RUN = 0, and with RUN = 1 while a run is on, leave FLAGS unchanged. The host
therefore no longer needs a W1C of FLAGS before a run, and an overrange that
arrives between that W1C and the RUN write is cleared by the run start. The
run's first sample is the next sample of branch 0, up to 257 cycles after the
write (specification, section Sample numbering and runs), and an overrange in
that gap still sets ADC_OVR after the clear.

Software tells the revisions apart by CONFIG[15:8], which reads 0x01 in
revision 1 and 0x02 in revision 2.


Result stream
=============

Handshake
---------

res_data, res_valid and res_last are launched by res_clk from registers, and
res_ready is sampled by it into a register. A word is transferred at every
rising edge of res_clk at which res_valid and res_ready are both high. While
res_valid is high, res_data and res_last hold until the word is taken.
res_valid may fall between the words of a packet, so a receiver must not
expect them back to back. res_ready may be held low for any time, and no word
is lost or repeated unless the next swap arrives first (see Overrun below).
Behind the port register the output holds one more word in a skid register,
which lets res_ready reach the unit through a register.

res_clk is core_clk itself, through a clock buffer on the tree beside the
result registers, so a receiver on res_clk sees one edge per core cycle, also
across a rate switch, where res_clk stops low for the switch and restarts on
the new clock. It also stops during a core reset. A receiver must run on
res_clk and not on clk_a or clk_b, because across a switch a word would
otherwise be taken twice or missed.

Packets
-------

During a run the dechirp buffers swap every 32,768 cycles (128 frames), and
each swap starts one spectrum. Each spectrum gives one packet per channel,
channels in order 0 to NUM_CHANNELS - 1, each of 133 words with res_last on
word 132, so a spectrum is 399 words (532 in ratnagiri_csr4). With res_ready
high, the first header is on the port 3,034 cycles after the swap, a packet
takes 203 cycles, and the last word of the spectrum is taken 3,642 cycles
after the swap. In ratnagiri_csr4 the four transforms put the first header on
the port 4,040 cycles after the swap and the last word is taken after 4,851.

In ratnagiri_csr4_2k the frame's four buffer writes take four cycles and the
swap follows the fourth, so it comes four cycles later in the frame, and the
transforms no longer pause for fill writes:

.. list-table:: Cycles of a spectrum, counted from the frame's last sample
   :header-rows: 1
   :widths: 52 16 16 16

   * - Event
     - ratnagiri_csr
     - ratnagiri_csr4
     - ratnagiri_csr4_2k
   * - Swap
     - end of 46
     - end of 46
     - end of 50
   * - First header on the port (res_valid high)
     - in cycle 3,080
     - in cycle 4,086
     - in cycle 3,946
   * - Last word taken (res_ready high)
     - end of 3,688
     - end of 4,897
     - end of 4,757
   * - FLAGS.RES_DROP set after a cut
     - end of 48
     - end of 48
     - end of 52

The spacing of the swaps, and so of the headers, stays 32,768 cycles.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Word
     - Bits
     - Content
   * - 0
     - [31:24] 0xA5, [23:18] 0, [17:16] c, [15:0] n
     - header: channel c, spectrum number n
   * - 1 to 128
     - [31] 0, [30:24] i, [23:17] 0, [16:0] mag
     - magnitude of bin i = word - 1
   * - 129 to 132
     - [31] 1, [30:24] bin, [23:18] 0, [17] 1, [16:0] mag
     - peak r = word - 129, in descending magnitude (equal magnitudes: lower
       bin first)
   * - 129 to 132
     - 0x8000_0000
     - absent peak, when the spectrum has fewer than r + 1 peaks
   * - (abort)
     - 0xFE00_0000, with res_last
     - closes a packet cut by an overrun

Overrun
-------

A swap comes every 128 frames. If the previous spectrum has not been fully
taken when the next swap happens, because res_ready was held low, the rest of
the previous spectrum is dropped:

* the words of the old packet that have already left the transform unit are
  still sent, in order: the word in the port register, the word in the
  stream's skid register and the word that the dechirp unit offers to the
  stream, up to three words;
* if the last of those words does not carry res_last, or if there is none
  but a packet is open, one abort word with res_last follows;
* every other queued word and every packet not yet started is dropped;
* FLAGS.RES_DROP is set at the end of the second cycle after the swap;
* the new spectrum's packets then follow as usual.

When res_ready is held low in the middle of a packet, the three places fill
within a few cycles, so exactly three more words of the cut packet arrive.
For example, if the receiver takes the first 40 words of the spectrum
(channel 0's header and bins 0 to 38) and then holds res_ready low until
after the next swap, it gets words 40 to 42 of that packet (bins 39 to 41),
the abort word 0xFE00_0000 with res_last, and then the new spectrum from
channel 0's header on, and FLAGS reads RES_DROP set. RES_DROP is set only
when a word is dropped, so a swap that finds only the final word of the last
packet waiting for res_ready cuts nothing and sets nothing.


Scan
====

With test_mode = 1, core_clk and the register clock both come from scan_clk,
and the synchronized resets are held released. With scan_en = 1 the eight
chains shift from scan_in[j] to scan_out[j] on the rising edge of scan_clk.
test_mode and scan_en must be 0 in operation. Scan capture is not yet
specified. Until scan is inserted in the flow, scan_out is 0.


Resets
======

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. No port accepts a transfer while the logic behind it is in
reset: reg_ack never rises while the register port is in reset, a core access
waits while the core is in reset or core_clk is stopped, and res_valid is low
while the core is in reset.

Core reset alone
----------------

core_rst_n low clears every register on core_clk and both sides of the clock
mux, so core_clk and res_clk stop after the pulse in flight. The result stream
drops res_valid at once, and a packet cut this way is not closed by an abort
word. The register port keeps working, its local registers answer, and MODE
keeps its value. A core access waits, and is handled as described under
Transfers cut by a reset.

core_rst_n must stay low for at least 50 ns. That is three periods of clk_b,
the slower sample clock, so that the asynchronous clears have settled in both
sample-clock domains and in the core, and the core_clk pulse in flight (at
most 7.8 ns) has ended before the release. The restart then always begins
from a stopped clock.

After core_rst_n rises, core edge 1 (the first core_clk edge) comes at:

.. list-table::
   :header-rows: 1

   * - Mode
     - Core edge 1
     - Time after the release
   * - A
     - the fifth clk_a rising edge
     - 53.3 to 66.7 ns
   * - B
     - the seventh or eighth clk_b rising edge
     - 93.8 to 125 ns

Each figure may be one source period later when the release falls within a
synchronizer's recovery window. Mode B takes longer because the a side of the
clock mux holds the ownership token after a reset, so it must first hand the
token to the b side (specification, section Core clock mux).

The core leaves reset at core edge 2, core registers first change at core
edge 3, and sample 0 is captured at core edge 3. The core accepts a transfer
from core edge 3 on: a core access that is waiting is taken at edge 3 and
takes effect at edge 8. Where reg_rst_n was released while core_clk was
stopped, as at power-up, the core side of the register crossing also leaves
reset at core edge 2, and a waiting access is taken at edge 5 and takes
effect at edge 10.

Register reset alone
--------------------

reg_rst_n low clears the register port, reg_ack and reg_rdata, and MODE. It
also clears the core side of the register crossing, which holds the request's
synchronizer and the acknowledge, through a reset synchronizer of its own on
core_clk. The core keeps running. Note that MODE.SEL_B returns to 0, so a core
running on clk_b switches to clk_a, with the usual switch. A core access in
flight ends as described under Transfers cut by a reset.

reg_rst_n must stay low for at least 120 ns, three periods of reg_clk. The
core side's acknowledge is 0 from the moment reg_rst_n falls, so by the end of
the reset the crossing is idle, and the first core access after the reset is
not held up.

After reg_rst_n rises, the port leaves reset at the second rising edge of
reg_clk. A local access is taken from reg_clk edge 3 on, so reg_ack can rise
at edge 3. A core access is taken from edge 5 on, because the port first waits
for the core's acknowledge to read low through its synchronizer.

Both resets together behave as each alone, so the core restarts on clk_a.

Transfers cut by a reset
------------------------

A core access is in flight from the reg_clk edge that takes its request until
its reg_ack rises. It takes effect at one core_clk edge, the one at which the
core raises its acknowledge: a read samples its data there, and a write lands
there, a COEF_DATA write in the coefficient memory included. If core_rst_n
falls while the access is in flight, that edge decides how it ends:

* If core_rst_n falls after the edge, the access took effect before the reset
  and is not performed again. The reset then clears the register like any
  earlier write, a read returns the value from before the reset, and a
  COEF_DATA write stays in the coefficient memory, which no reset clears. The
  core reset does not clear the acknowledge, so reg_ack rises two to three
  reg_clk periods after the edge, whether the core is still in reset or not.
* If core_rst_n falls before the edge, the access is performed once after the
  core reset ends (section Core reset alone), so a write lands after the
  reset, and a read returns the value after it. A COEF_DATA access then uses
  COEF_ADDR as reset (0). reg_ack rises after the restart, more than 270 ns
  after core_rst_n fell (more than 250 ns in speed grade 90).

The edge comes two to three reg_clk periods before reg_ack, so the first
outcome can be seen only when core_rst_n falls less than three reg_clk periods
(120 ns) before reg_ack rises, and an access that a reset cut earlier than
that was performed after the reset. A core reset that falls after reg_ack has
risen finds the access complete.

A transfer cut by reg_rst_n may or may not have taken effect in the core, and
the host gets no acknowledge for it. The core drops a request that is
withdrawn before it has acknowledged it. After the register reset, the port
starts idle once the core side's acknowledge has returned to 0.


Concurrent requests
===================

The register port serves one access at a time, so two host accesses never
meet. The table gives the outcome wherever a host access meets the block's own
activity on one register or resource, or says that the order is free. Cycle t
of a core access is the core_clk cycle in which it is on the core bus, and a
write takes effect at the end of that cycle.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - COEF_DATA access while CTRL.RUN = 1
     - The write is dropped, a read returns 0, COEF_ADDR does not move, and
       FLAGS.COEF_REJECT is set. The filter bank's own reads therefore never
       meet a coefficient access.
   * - MODE write during a switch
     - The mux follows and ends on the select written last, with no pulse
       shorter than in a single switch (section Clocks and rate modes). The
       MODE write itself is acknowledged at once.
   * - MODE write during a core reset
     - Taken. The core restarts on the new select.
   * - FREQ or SWEEP write in the same cycle as a tracker correction or the
       per-frame ramp
     - The host's value is taken and the block's update of that cycle is lost.
       In different cycles the updates apply in cycle order. The host cannot
       choose the cycle, so a value read back may or may not already include
       one later ramp or correction.
   * - FREQ write and the channel's bin
     - The bin of a frame is taken from FREQ in the cycle in which branch 0
       enters the rotator, and the fraction at the frame's last branch, so a
       write counts from the next of those points after it.
   * - TRK_CFG, TRK_TARGET or CTRL.TRACK write during the tracker's burst
     - Each channel's settings are read in the cycle that computes its
       correction (cycle 70 + 24 c after the frame's last sample), so the
       write counts for every correction computed after it.
   * - CTRL.OUT_SHIFT write while a frame sample is scaled
     - I is scaled in cycle 29 and Q in cycle 45 after the frame's last
       sample. A write that lands at the end of cycles 29 to 44 scales that
       frame's I with the old and its Q with the new shift.
   * - W1C clear of FLAGS in the same cycle as a flag set
     - The flag stays set.
   * - Read of a register that the block updates (STATUS, FRAME, FLAGS,
       TRK_STEP, FPHASE, SAMPLE)
     - Every read returns all 32 bits from one cycle. Whether it is the value
       just before or just after an update is free.
   * - CTRL.RUN = 1 written while a run is on
     - No effect on the run.
   * - CTRL.RUN = 0 written (core bus cycle t)
     - The last sample of the run is the one captured at the end of cycle
       t + 1. A frame sample is written to the dechirp buffer 46 cycles after
       its frame's last sample, and only while RUN = 1. A frame whose last
       sample is captured at the end of cycles t - 46 to t + 1 is therefore
       complete (counted in FRAME, with its frame sample and tracker step)
       but not written, and if it was the last frame of a spectrum, that
       spectrum is lost. The next run refills the same half from its first
       frame. In ratnagiri_csr4_2k the frame is decided in the same cycle, 46
       cycles after its last sample, and its four words are written in the
       four cycles after that whatever RUN does, so a stop that lands in
       those cycles still writes the whole frame, and a frame 127 still
       swaps and gives its spectrum. The tracker's corrections for the last
       complete frame can still change FREQ and SWEEP up to the end of cycle
       t + 121 (t + 145 with four channels). A host that sets up the next
       run therefore writes FREQ and SWEEP after that time (2.3 us after the
       stop's acknowledge is enough in both modes), or clears CTRL.TRACK in
       the stop's own write.
   * - CTRL.RUN = 1 written (core bus cycle t)
     - The run starts with the first sample of branch 0 captured at the end
       of cycle t + 2 or later. A restart must come at least 48 cycles after
       the stop's bus cycle. A frame whose sample is still in the pipeline
       is written if RUN is 1 again when it arrives, so an earlier restart
       can put the stopped run's last frame into the new run's buffer (and
       after a last frame of a spectrum, send that spectrum with number 0).
       A host that waits 0.75 us (48 cycles of clk_b) after the stop's
       acknowledge keeps the rule in both modes.
   * - res_ready held low past the next swap
     - See Overrun.
   * - Core access while the core is in reset or core_clk is stopped
     - It waits and completes after the restart. One that the reset cut ends
       as described under Transfers cut by a reset.
   * - Local access while the core is in reset
     - Answered as usual.
   * - Any access while the register port is in reset
     - Not taken. reg_ack stays low.

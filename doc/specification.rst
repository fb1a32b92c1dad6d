==============================
Ratnagiri-CSR specification
==============================

Ratnagiri-CSR is the chirp sounding receiver core of an HF frequency-management
receiver. It sits between the ADC of the analog front end and the host
processor, takes one real 12-bit sample per core clock cycle, and follows
three sounder sweeps at once. For each sweep it produces a delay spectrum
every 32,768 cycles, which the host reads as magnitudes and the four strongest
delay peaks from a 32-bit result stream. The host configures the block over a
request/acknowledge register port.

The block is one flat sky130hd macro named ``ratnagiri_csr``, with 39,668
placed cells (run r23; 43,558 in release 1.1) and nine 256x32 SRAMs. It runs at 75 MHz (mode A) or
64 MHz (mode B), and moves between the two between sweeps, while it stays
configured, so that clock harmonics and ADC spurs stay out of the band being
swept.

How a sounder channel works, in one example: the transmitter sweeps linearly
in frequency, and the channel's oscillator (NCO) sweeps with it at the same
rate. Each echo then leaves a beat tone whose frequency is proportional to its
delay, and a Fourier transform over 128 frames sorts the echoes into delay
bins. Two echoes 1 ms apart in delay on a 100 kHz/s sweep differ by 100 Hz in
beat frequency.

The ports and registers, and every outcome that a testbench can observe at
them, are specified in the interface document (Ratnagiri-CSR interface).


Data flow
=========

A frame is 256 core cycles. The filter bank splits the input into 256
branches, one per cycle, so cycle k of a frame serves branch k. Each rotator
mixes the 256 branch outputs of a frame down to one complex frame sample of
its channel. The tracker compares successive frame samples of each channel
and corrects that channel's NCO. The dechirp unit collects 128 frame samples
per channel, transforms them and streams the result.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 16 44 12

   * - Unit
     - Instance
     - Function
     - Cells (plan estimate)
   * - Clock and reset control
     - ``u_clk_ctrl``
     - glitch-free mux of clk_a, clk_b and scan_clk, reg_clk test mux, reset
       synchronizers
     - 300
   * - Register port
     - ``u_regs``
     - request/acknowledge port on reg_clk, local and core registers, the
       crossing to the core and the core bus
     - 3,500
   * - Polyphase filter bank
     - ``u_pfb``
     - sample history, symmetric prototype, eight multiply-accumulates per
       cycle
     - 7,500
   * - Channel rotator (one per channel)
     - ``g_rot[c].u_rot``
     - chirp NCO, twiddle, complex mix, frame accumulation and rotation, the
       channel's registers
     - 4,400 each
   * - Tracker (clock-gated)
     - ``u_track``
     - phase step of each channel, second-order loop, corrections to the NCOs
     - 3,000
   * - Dechirp transform unit (clock-gated)
     - ``u_dechirp``
     - double buffer, 128-point FFT, magnitudes, peak search
     - 9,000
   * - Result stream
     - ``u_stream``
     - 32-bit stream with valid, last and ready, forwarded clock res_clk
     - 600

The parameter ``NUM_CHANNELS`` sets the number of rotators, the tracker's
channel state and the dechirp buffers together. The requirements plan four
channels and accept three to four. The top's default is 3, because three
channels come nearest the planned 40,000 placed cells, as the section Cell
count shows. The design still builds with four, as the derivative described in
the section Four-channel derivative, and every other figure in these documents
is for three channels unless it says otherwise.


Sample numbering and runs
=========================

We count rising edges of core_clk from the end of a core reset. Core edge 1
is the first rising edge of core_clk after core_rst_n rises. The core leaves
reset at edge 2, and edge 3 is the first edge at which core registers leave
their reset values. The ADC input register captures {adc_ovr, adc_data} at
every core edge, and the sample captured at edge 3 + n is sample n. Sample n
belongs to branch n mod 256, which a free-running 8-bit counter in the filter
bank gives. The count goes on through rate switches, because it counts core
edges whatever their source. For example, sample 1,000 is branch 232 of the
fourth 256-sample period after reset.

A run starts when CTRL.RUN is written to 1. It begins at the next sample of
branch 0 after the write takes effect in the core, and that sample is the
first of frame 0. If that sample is 256 F0, frame f of the run holds samples
256 (F0 + f) to 256 (F0 + f) + 255. Writing RUN to 0 stops the run at once.
The frame in progress (frame F_stop) is abandoned, so it gives no frame
sample, no ramp, no phase update and no history write. A tracker correction
for frame F_stop - 1 still lands. Stopping a run does not clear FREQ, SWEEP or
FPHASE. FRAME counts the complete frames of the current or last run, so it
reads F_stop after such a stop. A run start leaves FRAME and FPHASE at the last
run's values until frame 0 begins. FRAME returns to 0 at the edge that
captures sample 256 F0, and FPHASE at the end of the cycle in which that
sample's branch output enters the rotator (cycle 7 of the branch path in the
section Pipeline latencies). A run stopped before its first sample therefore
leaves both as the run before it left them.

The dechirp unit abandons the fill of its current half when the run stops, and
the next run refills the same half from its first frame. A transform or
packet stream that has already started completes.


Polyphase filter bank
=====================

Equation
--------

The bank evaluates the prototype filter at the last sample of each frame,
t = 256 (F0 + f) + 255. Writing the tap index as n = 256 m + 255 - k, the
output of branch k in frame f is

.. math::

   y_k(f) = \sum_{m=0}^{7} h[255 - k + 256 m] \; x[256 (F_0 + f - m) + k]

Sample k of a frame is 255 - k samples older than the frame's last one, so the
coefficient index runs down as k runs up. For example, branch 10 pairs its
tap-2 sample, 256 (F0 + f - 2) + 10, with h[757].

The prototype has 2048 taps, is symmetric (h[n] = h[2047 - n]) and holds
14-bit signed values, so only h[0..1023] are stored. Tap m = 0 is the sample
from the ADC input register, delayed one cycle to line up with the history
reads, and never comes from memory.

Arithmetic
----------

The products are summed exactly, scaled and saturated to 18 bits:

.. math::

   v_k = \mathrm{sat}_{18}\Big(\big(\textstyle\sum_m x_m h_m\big) \gg 9\Big)

Every right shift in the design is arithmetic (rounding toward minus
infinity), and sat_n clamps to the n-bit signed range. A clamp sets
FLAGS.PFB_SAT, and only samples of a run set it. The ADC sample is used as it
arrives, and adc_ovr only sets FLAGS.ADC_OVR.

Start of a run
--------------

During frame f of a run, tap m (m = 1..7) is forced to zero while f < m. In
frame 0 only tap 0 contributes, in frame 3 taps 0 to 3, and from frame 7 on
all eight. Without this the first seven frames would mix in history from
before the run (old samples or those of an earlier run), which the tracker
would then follow.

History memory
--------------

The history is a circular buffer of eight frame slots in four SRAMs. Slot s
lives in history SRAM s >> 1, in half s & 1 (half 0 is bits 15:0, half 1
bits 31:16), and branch k sits at address k. A sample of frame f of the run
is written into slot f mod 8 as a sign-extended 16-bit value.

In cycle k all four history SRAMs are read at address k on port 1. That read
returns the seven previous frames of branch k, taps 1 to 7, and one slot
which holds the oldest frame. That slot's data is discarded, and the new
sample is written into it on port 0 with a half-word mask, two cycles after
the read. The two ports therefore never meet on one address.

Coefficient memory
------------------

Prototype SRAM P0 holds h[a] in half 0 and h[a + 256] in half 1 at address a,
and P1 holds h[a + 512] and h[a + 768]. Coefficient index i (0..1023) is
therefore in SRAM P(i >> 9), at address i & 255, in half (i >> 8) & 1, as a
sign-extended 16-bit value.

Tap m needs h[255 - k + 256 m]. For m = 0..3 that index is below 1024, and
port 1 reads it at address 255 - k. For m = 4..7 the symmetry gives
h[255 - k + 256 m] = h[k + 256 (7 - m)], and port 0 reads it at address k.
Port 0's halves come out in the opposite order, as the table shows.

.. list-table:: Tap-to-SRAM map for branch k
   :header-rows: 1

   * - Tap m
     - Coefficient
     - SRAM, port, address
     - Half
   * - 0
     - h[255 - k]
     - P0, port 1, 255 - k
     - 0
   * - 1
     - h[511 - k]
     - P0, port 1, 255 - k
     - 1
   * - 2
     - h[767 - k]
     - P1, port 1, 255 - k
     - 0
   * - 3
     - h[1023 - k]
     - P1, port 1, 255 - k
     - 1
   * - 4
     - h[k + 768]
     - P1, port 0, k
     - 1
   * - 5
     - h[k + 512]
     - P1, port 0, k
     - 0
   * - 6
     - h[k + 256]
     - P0, port 0, k
     - 1
   * - 7
     - h[k]
     - P0, port 0, k
     - 0

Coefficient loads and reads from the register port also use port 0 of the
prototype SRAMs, so they are accepted only while CTRL.RUN = 0. A wrong tap
order, such as every 256-tap block running backwards, hides from a tone at a
bin centre, so the model checks the bank against a direct-form filter with
tones off the bin centres.

Pipeline
--------

The bank runs eight multiply-accumulates per cycle. The read buses are
registered as they leave the SRAMs, the 12 x 14-bit multipliers take two
stages and the eight-input adder tree two more. The branch output is then
registered once for each rotator, so that no register drives them all, and
synthesis keeps the copies. The latencies are listed in the section
Pipeline latencies.


Channel rotators
================

Each channel c has a 32-bit frequency register FREQ, whose bits 31:24 are the
bin and bits 23:0 the fraction of a bin, a 32-bit sweep rate SWEEP and a
24-bit frame phase.

Twiddle per cycle
-----------------

The per-cycle twiddle turns by whole bins only. When branch 0 of frame f
enters the rotator, it takes the rounded bin

.. math::

   b_f = \big((\mathrm{FREQ} + 2^{23}) \;\mathrm{mod}\; 2^{32}\big) \gg 24

and branch k is mixed with twiddle index idx_k = (k b_f) mod 256, which an
8-bit accumulator gives one cycle at a time. TWID(i) is the 16-bit sine and
cosine table of 1024 points,
c = floor(16384 cos(2 pi i / 1024) + 0.5) and
s = floor(16384 sin(2 pi i / 1024) + 0.5), and the rotator uses
(cw, sw) = TWID(4 idx_k). Over the frame it accumulates

.. math::

   acc_I = \sum_k (v_k\,cw_k) \gg 14, \qquad
   acc_Q = -\sum_k (v_k\,sw_k) \gg 14

with each product shifted before the sum, in 27-bit accumulators that never
wrap.

The twiddle turns by whole bins because a twiddle that advanced by the whole
frequency every cycle would turn each tap's eight frames by different angles,
and with a symmetric prototype the channel would null half a bin off centre
(below -40 dB). The bin is rounded because a truncated bin puts a signal at
40.9 bins 0.9 bin from the channel's centre, in the prototype's stopband
(about -105 dB). The rounded bin is 41, 0.1 bin away (about -0.1 dB).

Frame phase and ramp
--------------------

The fraction of a bin is applied once per frame. The frame phase starts at
zero in frame 0 of a run, and the frame sum is rotated by it:

.. math::

   (cp, sp) = \mathrm{TWID}(\varphi_f \gg 14), \quad
   r_I = (acc_I\,cp + acc_Q\,sp) \gg 14, \quad
   r_Q = (acc_Q\,cp - acc_I\,sp) \gg 14

The frame sample is I = sat16(r_I >> OUT_SHIFT), Q = sat16(r_Q >> OUT_SHIFT),
with OUT_SHIFT from CTRL. At the last branch of frame f, the rotator updates

.. math::

   \varphi_{f+1} = (\varphi_f + \mathrm{FREQ}[23{:}0]) \;\mathrm{mod}\; 2^{24}, \qquad
   \mathrm{FREQ} \leftarrow (\mathrm{FREQ} + \mathrm{SWEEP}) \;\mathrm{mod}\; 2^{32}

with FREQ and SWEEP as they stand at that moment, after any tracker
correction made during frame f. Each of these additions closes in one
cycle.

An example: FREQ = 0x28E6_6666 is 40.9 bins. The twiddle uses bin 41, and the
frame phase advances by 0.9 turn a frame, which is the same as -0.1 turn, the
signal's offset from bin 41. At 75 MHz one bin is 292.97 kHz and a frame lasts
3.413 us, so a 100 kHz/s sweep moves 0.341 Hz, or 1.17e-6 bin, per frame,
which is about SWEEP = 20 in units of 2^-24 bin. FREQ and SWEEP are in bins, so
their value in hertz scales with the selected sample clock. The block does not
rescale them on a rate switch.

All rotators run in lockstep, so their frame samples are valid in the same
cycle.


Tracker
=======

The tracker measures each channel's beat-frequency drift as the phase step
between successive frame samples and steers the NCO with a second-order loop.
It starts at frame 8 of a run, the first frame whose predecessor also had
full history (frame 7 is the first with all eight taps). It keeps the
previous frame sample of each channel whatever the enables are.

For channel c in frame f >= 8 it forms the product of s_f = I_f + j Q_f and
the conjugate of s_(f-1):

.. math::

   p_{re} = I_f I_{f-1} + Q_f Q_{f-1}, \qquad
   p_{im} = Q_f I_{f-1} - I_f Q_{f-1}

exactly (33 bits), and finds its angle by a 16-step CORDIC in vectoring mode,
on x = p_re and y = p_im (36-bit signed) with a 16-bit angle z = 0:

* if x < 0, then x = -x, y = -y and z = 32768 (half a turn),
* for i = 0 to 15, if y >= 0, then (x, y, z) becomes
  (x + (y >> i), y - (x >> i), z + A_i), and otherwise
  (x - (y >> i), y + (x >> i), z - A_i), with
  A_i = floor(65536 atan(2^-i) / (2 pi) + 0.5).

The result d_f = z, as a signed 16-bit value, is the phase step in 2^-16 turn
per frame, which is the same as 2^-16 bin of frequency offset. It is shown in
TRK_STEP.

If CTRL.TRACK and the channel's TRK_CFG.EN are both set, the loop computes

.. math::

   err = (d_f - \mathrm{TRK\_TARGET}) \;\mathrm{mod}\; 2^{16}\ \text{(signed)}, \quad
   \Delta F = (\mathrm{sext}_{32}(err) \ll 8) \gg K_F, \quad
   \Delta S = (\mathrm{sext}_{32}(err) \ll 8) \gg K_S

and adds ΔF to FREQ and ΔS to SWEEP (mod 2^32) in one cycle. The shift by 8
turns 2^-16 bin into FREQ's unit of 2^-24 bin, so K_F = 0 would remove the
whole frequency error in one frame. K_F sets the loop's proportional gain on
frequency, and K_S its integral gain through the sweep rate. For example,
with K_F = 2 and K_S = 8, an error of 656 (0.01 bin) adds 41,984 to FREQ and
656 to SWEEP.

The correction for frame f takes effect within 256 cycles of that frame's last
sample. It lands after branch 0 of frame f + 1 has entered the rotator and
before branch 255 has, so in the model it applies during frame f + 1, and it
never meets the ramp at the end of a frame. The frame samples are ready 46
cycles after the frame's last sample, and the tracker then serves the
channels in turn, 24 cycles each: four products through one two-stage
multiplier, the fold into the right half-plane, 16 CORDIC steps and the
output. The cycle counts are given in the section Pipeline latencies.

The tracker's clock is gated. The gate opens when the frame samples arrive
and closes after the last channel's correction.


Dechirp transform unit
======================

Double buffer
-------------

Each channel has one 256x32 SRAM, split into two halves of 128 words (address
bit 7 selects the half). A word holds I in bits 31:16 and Q in bits 15:0.
One half fills while the other holds the transform. Frame f of a run is
written as fill index j = f mod 128, at address {half, bitrev7(j)}, so the
transform finds its input in bit-reversed order. After the write of j = 127
(for every channel) the halves swap. Spectrum number n (16 bits, zero at the
start of each run) covers frames 128 n to 128 n + 127. A run fills first the
half that the previous run left filling, and half 0 after reset. Note that
spectrum 0 of a run includes the first seven frames, whose taps were partly
forced to zero.

The fill path (the 128-frame counter and port 0's address, data and select
registers) runs on the ungated core clock, because a fill write arrives every
256 cycles while the engine is idle. The unit's clock gate opens for a
transform, a stream or a fill write, and its test enable is scan_en.

Transform
---------

A single radix-2 butterfly engine runs the transforms of all channels in turn,
channel 0 first. Each is a 128-point decimation-in-time FFT in place on the
filled half, in seven stages s = 0..6 of span h = 2^s. Stage s takes the
groups g = 0, 2h, 4h, and so on below 128, and in each group the pairs
a = g + t, b = a + h for t = 0..h-1, with twiddle w = t (64 / h) and
(cw, sw) = TWID(8 w):

.. math::

   T_{re} = (B_{re}\,cw + B_{im}\,sw) \gg 14, \qquad
   T_{im} = (B_{im}\,cw - B_{re}\,sw) \gg 14

.. math::

   A' = \mathrm{sat}_{16}\big((A + T) \gg 1\big), \qquad
   B' = \mathrm{sat}_{16}\big((A - T) \gg 1\big)

for the real and imaginary parts. Every stage halves, so the output is the
forward DFT divided by 128, and bin i lands at address {half, i} in natural
order. A transform is 7 stages of 64 butterflies, 448 in all.

The engine reads on port 1 and writes on port 0, one word a cycle. A
butterfly enters as B and then A in consecutive cycles, and A' and B' leave
seven and eight cycles after B entered. A stage starts its 64 butterflies in
128 cycles and then waits until its last results are written, because the
next stage reads them, so a stage takes 139 cycles. A fill write takes port 0
for one cycle. The result that it displaces waits in a one-word skid register,
and no new butterfly starts until the skid has drained. A fill write therefore
costs 11 cycles while a stage starts butterflies and writes results, 1 cycle
once its last butterfly has started but before its last result is written,
and nothing before its first result or after its last. The fill writes come
at fixed points after the swap, so during a run the transforms always take
the same time, 3,030 cycles with three channels (21 stages of 139 cycles and
111 cycles of fill pauses). The pauses are those of the fill writes of frames
j = 0 to 10 of the next spectrum, ten of 11 cycles and one of 1 cycle (j = 8,
which falls after its stage's last butterfly has started). When the run ends
during the transforms, the fill writes stop and the transforms finish early,
by up to 111 cycles. For example, a run that stops two frames after the swap
leaves only the fill write of frame j = 0 in the transforms, whose 11 cycles
are then all the pauses, so the headers come 100 cycles earlier than usual.

Magnitude and peaks
-------------------

The magnitude of bin i is

.. math::

   mag_i = \max(|I|,|Q|) + (\min(|I|,|Q|) \gg 2) + (\min(|I|,|Q|) \gg 3)

as a 17-bit unsigned value. Bin i is a peak if mag_i >= mag_(i-1) and
mag_i > mag_(i+1), with bin indices wrapping at 0 and 127. The unit keeps the
four largest peaks in descending magnitude, and of equal magnitudes the lower
bin first.

We keep peaks rather than the largest bins because an echo between two bins
raises both. With echoes at bins 20.5, 45, 70 and 90, the four largest bins
are 20, 21, 45 and 70: one echo twice and the fourth lost. The peak rule
reports one of 20 and 21, then 45, 70 and 90. Of two equal neighbours, only
the higher bin passes the rule, so a flat top gives one peak.

Packets and overrun
-------------------

Each spectrum leaves as one packet per channel, channels in order, each of
133 words: a header, 128 magnitude words and four peak words, with res_last
on the last. If the stream has not finished a spectrum when the next swap
comes (because res_ready was held low), the rest of the old spectrum is
dropped, the words already in the output stage complete, an abort word closes
a cut packet, and FLAGS.RES_DROP is set. The exact words and this rule are given
in the interface document, section Result stream.


Pipeline latencies
==================

Cycles are core_clk cycles. In the first table, cycle 0 is the cycle in which
a sample sits in the ADC input register, having been captured at the core
edge that starts the cycle. An event "at the end of cycle n" is a register
update at the edge that ends cycle n.

.. list-table:: Branch path
   :header-rows: 1
   :widths: 70 14

   * - Event, for the sample of branch k
     - Cycle
   * - Sample in the ADC input register
     - 0
   * - History taps of branch k captured beside the history SRAMs
     - 1
   * - Coefficients captured beside the prototype SRAMs, tap samples
       registered (start-up zeros applied)
     - 2
   * - Multipliers, first and second stage
     - 3, 4
   * - Adder tree, first and second stage
     - 5, 6
   * - Branch output, saturated, in each rotator's copy register
     - 7
   * - Rotator twiddle index, then twiddle, registered
     - 8, 9
   * - Mix multipliers, first and second stage
     - 10, 11
   * - Frame accumulators include branch k
     - 12

.. list-table:: Frame and spectrum events (cycle 0 holds the frame's last
   sample, branch 255, in the ADC input register)
   :header-rows: 1
   :widths: 70 14

   * - Event
     - Cycle
   * - FREQ ramp and frame-phase update
     - end of 7
   * - Branch 0 of the next frame enters the rotator, which takes its bin
     - 8
   * - Frame sample valid, SAMPLE updated
     - 46
   * - Fill write into the dechirp buffer (the swap, if the fill index was
       127)
     - 47
   * - Tracker busy, 24 cycles for each channel
     - 47 to 118
   * - Correction of channel c added to FREQ and SWEEP
     - end of 71 + 24 c
   * - Last correction (channel 2), limit 256
     - end of 119
   * - Branch 255 of the next frame enters the rotator
     - 263
   * - After a swap: transforms of three channels
     - 48 to 3,077
   * - After a swap: header of channel 0 on the result port
     - 3,080
   * - After a swap: last word of channel 2 taken, res_ready high
     - end of 3,688

The last correction lands 137 cycles before the limit, and the ramp at the
end of the next frame never meets a correction. With four channels the
tracker is busy until cycle 142, and the last correction lands at the end of
cycle 143.


Memories
========

All nine memories are sky130_sram_1kbyte_1rw1r_32x256_8 (479.78 x 397.5 um,
port 0 read and write, port 1 read only), each behind the wrapper
``csr_sram_256x32``.

.. list-table::
   :header-rows: 1
   :widths: 24 26 25 25

   * - Instances
     - Use
     - Port 0
     - Port 1
   * - ``u_pfb.u_hist[0..3]``
     - sample history, two slots a word
     - writes the new sample (masked half)
     - reads taps 1 to 7 at address k
   * - ``u_pfb.u_proto[0..1]``
     - prototype, two coefficients a word
     - reads taps 4 to 7 at address k, coefficient access while stopped
     - reads taps 0 to 3 at address 255 - k
   * - ``u_dechirp.g_buf[0..2].u_buf``
     - channel c's double buffer (``g_buf[c]``)
     - fill writes, butterfly reads and writes
     - butterfly and magnitude reads

The SRAM takes address and select at rising edge t, from registers loaded at
edge t - 1, and its read data appears after the following falling edge. The
data is captured at edge t + 1 by a register with no logic in front of it,
placed beside the dout pins,
because that path has only half a period and dout may drive only 27.6 fF. The
kit's model makes dout unknown shortly after edge t + 1, so the data is never
used later than that edge. Address, data, mask and select pins are driven
straight from registers placed beside the macro. No port reads an address in
the cycle in which the other port writes it.

The kit gives these memories a typical Liberty view only. Sign-off derates
them by 10%, and every figure below that rests on them is an estimate. The
kit's 0.04 ns slew limit on the address and mask pins is met by no cell, so
those pins are held to 0.5 ns instead, the limit that the view gives its other
inputs, and the exception is listed with that reason.

The kit's LEF and Liberty views of the SRAM carry no antenna data, so the flow
adds ANTENNAGATEAREA 0.06 to every input pin in a run-time copy of the LEF.
The figure rests on the kit's SPICE netlist of the macro, and a Magic
extraction of its GDS gives the same gates. Every address, data, mask and
select pin drives only the D input of one sky130_fd_bd_sram__openram_dff,
whose input stage is an nfet of 1.0 x 0.15 um and a pfet of 3.0 x 0.15 um
(0.60 um2 of gate). clk0 and clk1 drive only the first inverter of the clock
buffer, an nfet of 0.36 x 0.15 um and a pfet of 1.12 x 0.15 um (0.222 um2). No
input net reaches diffusion inside the macro, so the pins have no diffusion
area. 0.06 um2 lies below both figures, by a factor of 3.7 at the clocks and
10 at the other inputs. The antenna ratio grows as the gate area shrinks, so
the check sees every SRAM input as more exposed than it is, and a net that
passes with 0.06 also passes with the kit's own areas. The metal inside the
macro between a pin and its gate is not counted, since the kit gives no
partial areas for it.


Clocks and resets
=================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 34 16 18 18

   * - Clock
     - Source
     - Period
     - Setup / hold uncertainty
     - Drives
   * - clk_a
     - PLL, west edge
     - 13.333 ns
     - 0.400 / 0.050 ns
     - core in mode A
   * - clk_b
     - PLL, west edge, asynchronous to clk_a
     - 15.625 ns
     - 0.469 / 0.050 ns
     - core in mode B
   * - core_clk
     - glitch-free mux of clk_a, clk_b and scan_clk
     - the selected source's
     - as its source
     - every unit but the register port, 18 SRAM clock pins, res_clk
   * - reg_clk
     - chip controller, north edge, asynchronous to all
     - 40 ns
     - 1.2 / 0.050 ns
     - register port
   * - scan_clk
     - test controller, north edge
     - 50 ns
     - 1.5 / 0.050 ns
     - every scanned register, in shift only

Core clock mux
--------------

Each of the three sources drives its own latch-based clock gate
(sky130_fd_sc_hd__dlclkp_4), and the gated clocks are combined as

.. math::

   core\_clk = \mathrm{NAND3}(\overline{gclk_a}, \overline{gclk_b}, \overline{gclk_s})

with clock inverters, which is the OR of the three. No or2 or mux2 stands in
the clock path, because at the slow corner those cells delay the falling edge
0.2 to 0.3 ns more than the rising one, and mode A's 6.67 ns half period
leaves only 0.17 ns against the 6.5 ns minimum pulse. The difference between
rising and falling delay from each clock pin to the farthest sink is budgeted
at 0.1 ns.

The scan side's gate is enabled by test_mode, which is static. The a and b
sides pass an ownership token between them, and a side may enable its gate
only while it holds the token. Each side keeps one token bit on its own clock
and sees the other side's bit through two synchronizing registers. The a side
owns the token while the two bits are equal, the b side while they differ, so
after a core reset (both bits 0) the a side owns it. MODE.SEL_B is
synchronized into each side by two registers that are never reset.

A side that owns the token and is selected (and test_mode is 0) raises its
enable through two registers, en_a being the second. A side that owns the
token and is not selected first drops its enable, and once both registers
are low it toggles its token bit, which hands the token over. The gate's latch
takes the enable only while its clock is low, so a side turns on or off only
at a whole pulse.

A switch from A to B goes as follows. The new select reaches the a side after
two clk_a edges, and at the next clk_a edge en_a falls, so the pulse that
starts at that edge is the last from clk_a. One clk_a edge later the a side
hands the token over. The b side sees it two clk_b edges later, raises its
enable two clk_b edges after that, and its gate opens in the next low phase,
so the next rising edge of clk_b is the first core edge from it. The outgoing
side is off before the incoming side can own the token, so no pulse is
shorter than a half period of either source, and core_clk stays low for at
least four periods of the incoming clock in between. A switch from B to A is
the mirror image. If MODE.SEL_B changes again during a switch, the token
passes on until it reaches the side selected last, so the mux always ends on
the latest select.

Resets
------

There are two resets, ``core_rst_n`` for everything on core_clk and the mux,
and ``reg_rst_n`` for the register port and the core side of its crossing to
the core (the request's synchronizer and the acknowledge). Each is asserted
asynchronously and released through a two-register synchronizer in each
domain that it reaches, so reg_rst_n has one on reg_clk and one on core_clk.
A core reset therefore never clears an acknowledge that the register port has
still to take (interface document, section Resets, Transfers cut by a reset). In test_mode
the synchronized resets are held released, so that shift never resets a
chain.

core_rst_n also clears both sides' enable registers and token bits
asynchronously, through a reset synchronizer of its own on clk_a and on
clk_b (never held released by test_mode). A core reset therefore stops
core_clk after the pulse in flight, which the gate's latch lets finish. After
the release each side's synchronizer lets go after two of its own clock's
edges. In mode A the a side owns the token at once, raises its enable over
two more clk_a edges, and the fifth clk_a edge after the release is core
edge 1. In mode B the a side first hands the token over, one clk_a edge after
its release. The b side needs two clk_b edges to see the token and two more to
raise its enable, and the next edge is core edge 1, which makes it the seventh
or eighth clk_b edge after the release.
The core's own reset synchronizer releases at core edge 2. The resulting
latencies and the first transfer accepted after a reset are given in the
interface document, section Resets.

reg_clk has a test mux built the same way. It gates reg_clk with
not test_mode and scan_clk with test_mode, and combines them with inverters
and a NAND2. Both gates are static in use, so this mux never switches in
operation.

Scan
----

The design has full scan, inserted after the floorplan: eight chains,
stitched by location after global placement and balanced in length. Every
chain starts and ends on a register of the core clock tree, and register-port
registers sit only inside a chain, behind a lockup latch wherever the chain
passes between the core and register trees. No chain ends on the first stage
of a synchronizer. The mux's enable registers and synchronizers on clk_a and
clk_b, and their reset synchronizers, are not scanned, which is the one
exception to full scan. The tracker's and dechirp unit's clock gates take
scan_en as their test enable. In both test modes, core_clk and the register
clock come from scan_clk, and the register tree arrives before the core tree
(0.8 ns at ss in the layout of r07). Until scan is inserted, scan_out is tied
low.

Modes
-----

Every SDC creates every clock that exists in its mode, so no register is left
unclocked, and case analysis selects one mux input. Where an SDC needs a clock
on the mux output after the tree, it is a generated clock named core_clk.
Crossings between reg_clk and core_clk (and into the mux's synchronizers)
carry a maximum delay of one destination period, ignoring clock latency, and
a hold false path. Every other exception has a written reason.

.. list-table::
   :header-rows: 1
   :widths: 12 32 36 20

   * - Mode
     - Settings
     - Clocks timed
     - Closed
   * - func_a
     - test_mode = 0, scan_en = 0, mux on clk_a
     - clk_a (core), clk_b (its synchronizers), reg_clk
     - setup at ss, hold at ss and ff
   * - func_b
     - test_mode = 0, scan_en = 0, mux on clk_b
     - clk_b (core), clk_a (its synchronizers), reg_clk
     - setup at ss, hold at ss and ff
   * - shift
     - test_mode = 1, scan_en = 1, mux on scan_clk
     - scan_clk (every scanned register), clk_a and clk_b (the mux's
       synchronizers), reg_clk (reaching nothing)
     - setup at ss, hold at ss and ff
   * - capture
     - test_mode = 1, scan_en = 0, mux on scan_clk
     - as in shift
     - setup at ss, hold at ss and ff

All four close on one routed database, at ss_100C_1v60 with max RC and 5%
OCV, and hold also at ff_n40C_1v95 with min RC. In capture the registers take
their functional inputs, so the paths between the register block and the core
are paths of one clock, timed for setup and hold across the two trees with no
exception. Only the crossings into the mux's own synchronizers on clk_a and
clk_b keep their bounds. The tester applies and strobes every port on scan_clk
with the north edge's 18 ns test budget.

The 3.5 ns insertion-delay limit applies to core_clk, from the clk_a or clk_b
pin. scan_clk reaches the core tree through the same mux from a pin at the
north-west corner, about 1,400 um away, and its insertion delay in the test
modes is not held to that limit.


Constraints
===========

The four modes' SDCs share one file of clocks, derates, port drive and load,
and slew limits. This section gives the reasons for the slew limits.

Slew limit
----------

Data nets are held to 1.0 ns of transition at every corner
(``set_max_transition 1.0`` on the design), clock nets to 0.5 ns
(``set_max_transition -clock_path 0.5`` on every clock), and the SRAMs'
address and mask pins to 0.5 ns by their own view.

The library's own limit is 1.5 ns on nearly every output pin
(default_max_transition 1.5 ns at ss_100C_1v60). Its ss tables index the input
transition at 0.01, 0.028, 0.079, 0.224, 0.630, 1.775 and 5.0 ns, and the
timer interpolates between the last two points inside the library's limit,
0.630 and 1.775 ns. A 1.0 ns limit stays a third under the library's 1.5 ns,
0.775 ns under the last index point that the library's limit reaches, and a
fifth of the way to the tables' last index of 5.0 ns, so no delay or power
figure in the design rests on extrapolation past a table. The costs of a
slower edge at ss, read from the tables (``scripts/slew_cost.py`` on the ss
library, loads of 5 fF):

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Cell
     - delay at 0.5 / 1.0 / 1.5 ns of input slew
     - internal energy at 0.5 / 1.0 / 1.5 ns
     - load that its edge takes to 0.5 / 1.0 / 1.5 ns
   * - inv_1
     - 0.241 / 0.344 / 0.432 ns
     - 2.3 / 2.4 / 2.5 fJ
     - 40 / 81 / 123 fF
   * - nand2_1
     - 0.275 / 0.390 / 0.488 ns
     - 2.1 / 2.1 / 2.2 fJ
     - 31 / 63 / 95 fF
   * - a21oi_1
     - 0.366 / 0.505 / 0.627 ns
     - 4.5 / 4.4 / 4.4 fJ
     - 14 / 30 / 46 fF
   * - buf_2
     - 0.400 / 0.558 / 0.696 ns
     - 10.6 / 10.6 / 10.7 fJ
     - 64 / 131 / 198 fF

Delay. Each further 0.5 ns of slew at a gate's input costs that gate about
0.1 to 0.15 ns at ss, on top of the slow driver's own delay. Only long nets
from weak drivers come near the limit, and setup repair sees the cost on the
paths that have no slack for it.

Short-circuit current. The tables' internal energy per transition, which
holds the short-circuit part, moves by under 5% from 0.5 to 1.5 ns of input
slew for these cells (inv_2 by 17% at 1.5 ns), so the limit is not set by
power.

Crosstalk. Sign-off does not judge crosstalk. A coupled aggressor shifts a
victim's edge by about the noise voltage over the supply times the victim's
transition time, so the exposure grows with the limit: at 1.0 ns, a 10% noise
bump moves an edge by about 0.1 ns, within the 0.4 ns of setup uncertainty
that the sample clocks carry; at 1.5 ns it would be 0.15 ns on the nets that
are both long and weakly driven, which are also the ones with the most
coupling. Glitches on nets into set and reset pins and into the SRAMs are what
a slow edge endangers most; the repair buffers such nets where its estimate
shows a neighbour could flip them, and the SRAM inputs keep 0.5 ns.

Cost of the old limit. The SDC held every net to 0.5 ns until release 1.1,
because the SRAM view asks 0.04 ns on its address and mask pins, which no
cell of the kit drives, and an SDC gives no narrower object for a limit than
the design (run record r08). Twice the load per driver halves the buffers that
long nets need: of 38,798 nets in the block's first placement 2,848 were over
0.5 ns and 534 over 1.0 ns (run record r21).

The SRAM pins. The flow's run-time copy of the SRAM view gives addr0, addr1
and wmask0 the 0.5 ns that the view gives its other inputs
(default_max_transition), in place of the 0.04 ns; the repair then holds those
pins, and only those, to 0.5 ns, and sign-off reads the same copy and judges
them against it. The view's tables index input slew only to 0.04 ns, so the
SRAM's setup and hold at any real slew are extrapolated, which the 10% derate
on the typical-only view covers as an estimate.

The hand-off's stand-alone SDCs carry the same limits.


Floorplan
=========

Outline
-------

The outline is a rectangle of about 1.4:1, long east-west, with a 500 x 500 um
keep-out at the south-west corner for the sample-clock PLL and its loop
filter. The keep-out takes no cells, no routing on any layer and no power
grid, and neither does a halo of 2.0 um around it, at least the widest spacing
rule of every layer (met5's 1.6 um), so that the PLL's own metal may reach the
keep-out's edge. The rows stand a further 0.52 um off, so that their met1
rails and the met4 straps that end on them keep met1's and met4's widest
spacing from the halo's edge. Until release 1.1 the grid ended at the
keep-out's edge, and the router's check of the finished layout found 19
spacing faults there on met1, met3 and met4, against the keep-out's
obstruction; sign-off's DRC, which does not draw the obstruction, passed. Utilization is counted as the area of cells, taps and macros over the
core less the keep-out, and starts at 45%.

The nine SRAMs take 9 x 479.78 x 397.5 um = 1.716 mm2. The synthesized cells
take 0.386 mm2, counting every flop at the size of its scan twin, and the tap
cells about 1.7% of the rows outside the SRAMs, 0.052 mm2. At 45% that needs
4.79 mm2 of core outside the keep-out, or 5.03 mm2 with it, and at 1.4:1 the
core would be about 2,652 x 1,896 um.

That core is 4 um too low for the filter bank. A column of three SRAMs is
3 x 397.5 + 2 x 60 = 1,313 um tall, and with its 40 um halos and its SRAM
edges moved up onto the routing grid it needs about 1,410 um above the
keep-out, where the 1.4:1 core leaves 1,406 um. The floorplan therefore
raises the core to the height of the columns, with room for the grid steps,
and narrows it at the same area, so the utilization stays at 45% and only the
aspect ratio moves, to 1.36. The core is 2,614.6 x 1,923.0 um, and with a
10 um margin on every side the die is 2,634.9 x 1,944.8 um.

Sign-off's utilization figure divides by the whole core, keep-out included,
so it reads 42.9% for the same floorplan. After global placement and repair
the placer counts 44.4%. The outline is fixed at RTL freeze from the measured
cell area. In run r14 the floorplan check reads 45.5% over the core less the
keep-out (43.3% over the whole core) on the placed layout, and sign-off reads
44.2% on the routed one.

Placement
---------

Data enters at the west and leaves at the east, so the units are laid out in
that order.

* West band, about 140 um wide, above the keep-out: the clock mux, right at
  the clk_a and clk_b pins and in a placement region of its own kept clear of
  other logic, and the ADC input registers.
* West half: the six filter-bank SRAMs in two columns of three, centred in
  the height above the keep-out, with the multiply-accumulate array in a
  channel about 320 um wide between them. Read ports face the channel where
  the orientation allows. Two columns with the channel are
  2 x 479.78 + 320 = 1,280 um wide.
* Middle: the three rotators and the tracker, beside the filter bank's output
  registers.
* East third: the three dechirp SRAMs around the butterfly engine. The
  buffers of channels 0 and 1 sit side by side at the south-east corner
  (2 x 479.78 + 60 = 1,020 um wide), and the buffer of channel 2 at the north
  edge above channel 0's. The result stream logic and res_clk are at the east
  edge.
* North edge: the register port, near the middle of the edge, since it
  reaches the prototype SRAMs and every channel's registers.

Every SRAM edge carries pins, so each macro keeps at least 40 um of clearance
on every side and 60 um from the next macro. Soft placement blockages cover
the channels except beside the pins, where the capture registers go. Macro
orientation follows the pin edges, and each SRAM is turned so that its clock
pins face the nearer trunk tap.

Pins
----

The west edge carries clk_a and clk_b just north of the keep-out, then
core_rst_n and the ADC input. The east edge carries the result stream and
res_clk. The north edge carries the register port near its middle and the scan
ports, with scan_clk at its west end. The south edge has no pins. Every port
has a buffer beside its pin. The order on each edge is given in the
integration notes.

Power grid
----------

Signals and clocks route on met1 to met4. The grid has met4 vertical straps
and met5 horizontal straps, and met5 crosses each SRAM to its met4 supply
pins (vccd1 on VPWR, vssd1 on VGND). The block's supply pins are the strap
ends at its west and east edges, and IR drop is judged with the grid fed only
there.

Spare cells
-----------

Spare cells in the base layers let a later change be made in metal alone.
They stand in clusters, each with the same mix and one tie cell:

.. list-table:: One cluster
   :header-rows: 1
   :widths: 20 40 10

   * - Kind
     - Cell
     - Count
   * - inverter
     - ``sky130_fd_sc_hd__inv_2``
     - 2
   * - NAND2
     - ``sky130_fd_sc_hd__nand2_2``
     - 2
   * - NOR2
     - ``sky130_fd_sc_hd__nor2_2``
     - 2
   * - AOI21
     - ``sky130_fd_sc_hd__a21oi_2``
     - 1
   * - OAI21
     - ``sky130_fd_sc_hd__o21ai_2``
     - 1
   * - 2:1 mux
     - ``sky130_fd_sc_hd__mux2_2``
     - 2
   * - XOR2
     - ``sky130_fd_sc_hd__xor2_2``
     - 1
   * - buffer
     - ``sky130_fd_sc_hd__buf_4``
     - 1
   * - flip-flop with reset
     - ``sky130_fd_sc_hd__sdfrtp_1``
     - 2
   * - tie
     - ``sky130_fd_sc_hd__conb_1``
     - 1

A cluster is 15 cells and 163 um2. The mix covers a change to the next-state
logic of a few registers: a condition built from two or three gates, a mux in
front of each register that it touches, and a register or two where the
change needs state. Muxes come in pairs because such changes usually reach
several bits of one register.

**Reach.** A patch joins an existing path. It taps a net of the base and runs
a leg out to a spare and a leg back, and neither leg's driver can be resized:
the tapped net's own driver drives the leg out and the spare drives the leg
back. Two limits bind each leg, the 1.0 ns slew limit with the driver's
maximum load, and the path's setup slack. At ss with met3's 0.21 fF/um and
10 fF of other load, a leg keeps 1.0 ns of slew up to about 35 um behind an
``o21ai_0``, 90 um behind a size-1 gate such as ``a21oi_1``, 200 to 225 um
behind the size-2 spares (NOR2, AOI21, OAI21, XOR2), 318 um behind a register
output (``sdfrtp_1``) and 500 um behind ``mux2_2`` or ``buf_4``. A patch
therefore taps a register output, a buffer or inverter of size 2 or more, or
a size-1 gate within 90 um, and never a size-0 gate, and a leg back of more
than 200 um is driven by the cluster's buffer or a mux. The ECO script
refuses any other tap, and the patch then taps a stronger copy of the signal
or takes a nearer spare.

For delay, a ``mux2_2`` takes 7.9 ps for each fF of load at ss, so a leg costs
about 1.1 to 1.7 ps/um on met2 and met3 (0.14 and 0.21 fF/um). We count 2
ps/um, for the slower edge that the next gate then sees. In the block's
layout of run r23, 93% of the register inputs have at least 2.0 ns of setup
slack in func_a at ss (median 5.7 ns). A patch with one spare gate (about
0.3 ns) and two legs of length d costs 0.3 ns + 2 x d x 2 ps/um, which stays
inside 2.0 ns up to d = 425 um. The limit is 350 um from every register to
the centre of its nearest cluster, Manhattan, which leaves 0.3 ns for
detours. A patch on one of the other 7% of registers needs a nearer cluster
or a shorter leg, and every ECO reports the slack of its changed paths before
and after.

A leg into a single small gate input keeps its met3 under about 250 um. A
longer one breaks met3's antenna ratio (about 2,780 for a driver's diffusion
against one 0.16 um2 gate), and a metal-only change has no diode to add, so
the rest of such a leg goes on met2. The ECO's router and sign-off both check
antennas.

**Count and places.** Clusters are placed after the first global placement
and the first repair, in three steps. First, the register block of the
register port's host side and the core register block each get a cluster at
the centre of their registers, since register and interface changes land
there. Then the others are spread with the logic: the standard cells are
summed by area in 40 um bins, and a weighted k-means over the bins puts the
clusters where the logic is, in proportion to it. Their number is 1% of the
placed cells. Last, while any register lies farther than 90% of the reach
limit from every cluster, a cluster is added at that register. Each cluster
then moves onto the nearest bin's centre of logic, which lies among placed
cells and never on an SRAM or in the keep-out, and is legalized there with
the rest. The move and the legalization can take up the margin, so the rule
runs once more against the full 350 um on the legalized clusters, adding and
legalizing a cluster at a time. In the block this gives 31 clusters (25 from the share, 6 for
reach), 465 cells or 1.24% of the 37,375 placed cells, with the farthest
register 326 um from a cluster. The derivative gets 41 clusters (30 and 11),
615 cells or 1.40% of 44,051, and 344 um. The share is 1% because that gives
one cluster for every 1,500 placed cells, so each region of logic has enough
gates near it for one change of a few registers. A change request that needs
more than two or three clusters is better served by new masks, and the reach
rule adds clusters where the logic is sparse.

**Ties and protection.** Every input of a spare is on its cluster's tie net,
the tie cell's low output, and every output is open. Spare gates and tie
cells are dont_touch, so no later repair resizes, buffers or removes them.
The spare flops are not, because the tree builder stops on a dont_touch
register; nothing else touches them, since they are on no timed path.

**Spare flops.** Each spare flop is a scan flop with every input tied low,
its clock and reset included, so it sits in reset and is never clocked. It is
on no scan chain, because a chain through an unclocked flop would not shift.
An ECO that takes one connects its clock pin to the nearest leaf net of the
tree that clocks the logic it joins, its RESET_B to that domain's
synchronized reset, D to the new logic and SCE to scan_en, and splices it
into the nearest chain of the same tree: SCD from the Q of one chain flop, and
the next flop's SCD from its Q. All of this is metal. The design then keeps
full scan, but that chain grows by one flop, so the scan shift simulation and
the tester's patterns take the new length. The added sink also changes its
leaf's load by about 2 fF, so the ECO's run measures the routed tree again,
and its sign-off configuration lists the flop under the frozen clock tree's
exceptions with that reason. The splice goes into the shortest chain of that
tree near the spare, and its hop must be a net on met1 to met3 (see the
section Revision 2 by metal-only ECO, Routing).

The floorplan check counts the spares of every cluster by kind against the
mix, holds the total to the 1% share and every register to the 350 um reach,
finds a cluster within 100 um of each of the two register blocks, checks
that every spare input is on its tie net and no output is connected, and
that no spare is on a chain or in the keep-out and its halo. It holds the
base's placement. A layout that an ECO has changed is judged by its own
sign-off, scan shift simulation and reset check instead, since a taken spare
flop is on a chain by design.


Clock distribution
==================

The mux sits at the south-west, and the farthest sinks are about 4.0 mm away
in Manhattan distance. At the slow corner a clkbuf_16 takes about 0.26 ns
driving 40 fF and 0.42 ns driving 125 fF (about 1 mm of met3 or met4), while
the wire adds a few picoseconds, so the delay is spent in buffer stages and
we use few and strong ones.

The core clock's tree is laid by a script of its own (flow/clock_trunk.tcl)
rather than by the tree builder, and from release 1.2 on both configurations
take the same method, sized by stage load, with the same settings
(flow/trunk.tcl). The derivative's plan, in section Four-channel derivative,
Clock plan, gives the reasons stage by stage, and run records r18 and r21 hold
the trials. The feed is four clkinv_16: one at the mux's NAND3, a pair halfway
along, and the last at the middle of a spine that runs east-west at the taps'
median height, 56% of its length from its west end, where that cell and a copy
of it drive the two halves. Spine drivers (clkbuf_16) stand on the spine, one
for each of twelve regions of taps, and below each of them a path passes a
region driver (clkbuf_16), a group driver (clkinv_16) and a tap, so that every
sink sees the same eight cells after the NAND. The region drivers stand halfway
from the centre of their region's taps toward the spine. The tracker's and
dechirp unit's clock gates stand in for spine drivers, and each gate is copied
once for each region driver behind it, so that a gate drives one region driver
and no gate's load sets the number or size of the taps. A group holds about
five taps (four behind a gate), and a group whose taps spread over more than
800 um is split. A tap holds up to 32 sinks and is split where its sinks
spread over more than 450 um (width plus height), or where it carries more
than 120 fF on placement estimates; it is then a clkinv_8 up to 70 fF and a
clkinv_16 above. A group driver that carries more than 200 fF, about 0.22 ns
of transition at ss, is split once the taps are sized. Trunk and branch nets
run on met3 and met4 at twice the usual spacing and at the layers' own width.
The SRAM clock pins hang on the same tree as the registers, and the mux's own
synchronizers get one clock buffer on each sample clock, beside the mux's
gates.

The block's tree until release 1.1 (two feed inverters, seven regions, five
taps a group and seven behind a gate, every tap a clkinv_16, no copies of the
gates) met sign-off, but its trial missed the slew limits that the trial now
holds (160.8 ps at an SRAM clock pin at typical and 0.502 ns at a tap's input
at ss, r18), and its routed tree reached 138.4 ps against sign-off's 150 ps.
The trial of r21 changed three of the derivative's 1.1 settings for both
configurations, each for a cause that its paths showed:

* Twelve regions, not eight. With eight, the block's regions north of the
  spine ran about 460 um from the spine to their centres, where the region
  drivers stood, so groups near the spine were fed out to the centre and back
  (two clkbuf_16 stages of 0.48 and 0.50 ns). The block's trial read 3.322 ns
  from clk_b with eight and 3.199 ns with twelve, the derivative's 3.249 and
  3.227 ns.
* Region drivers halfway toward the spine. On the derivative's placement the
  same detour came back in a region 700 um south of the spine: its built tree
  read 3.476 ns from clk_b with the drivers at the centre and 3.341 ns halfway.
  Lighter splits of groups and taps gained under 0.01 ns.
* The trunk rule at single width. At double width and spacing, as in release
  1.1, the derivative's routed tree read 3.526 ns from clk_b with the layout
  tool's extraction, and 3.378 ns at single width and double spacing on the
  same placement. The stages are load-limited, so the wider wire only added
  capacitance (r17 had seen the same). Sign-off's extraction read 3.463 and
  3.479 ns. The clock nets carry under 0.1 mA, far under the layers' current
  limits at either width.

Each trial tree is held to 120 ps at the clock pins at typical and 0.4 ns of
transition at ss, for margin under sign-off's 150 ps and the SDC's 0.5 ns on
clock paths once routed. Its insertion delay is held to 3.24 ns, and the built
tree's to 3.36 ns: the 3.5 ns limit less the most that the routed tree has
grown over each under either extraction (0.252 ns over the derivative's trial
and 0.138 ns over its built tree with sign-off's extraction, r21). In the
release run r23 the trees read, from clk_b at ss:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Tree
     - Block
     - Derivative
   * - Trial (gate 3.24 ns)
     - 3.163 ns
     - 3.197 ns
   * - Built, placement estimates (gate 3.36 ns)
     - 3.271 ns
     - 3.341 ns
   * - Routed, sign-off's extraction (limit 3.5 ns)
     - 3.317 ns
     - 3.450 ns
   * - Routed, the layout tool's extraction
     - 3.210 ns
     - 3.353 ns

The stages balance the tree only by their cells, and the wires above the taps
leave some taps early. On the routed layout, two ECO rounds read each tap's
arrival at ss on the same extraction as sign-off, and put a clkbuf_16 ahead of
every tap that is more than 0.35 ns before the latest one. The latest taps,
behind the dechirp clock gate, are left alone, so the insertion delay does not
grow. The ADC input registers at the west edge and the result registers at the
east edge lie within 0.5 ns of the tree's mean arrival.

res_clk is driven by a clock buffer (clkbuf_4, ``u_stream.u_res_clk_buf``)
in the result stream unit, from the same core_clk as the result registers, so
it hangs on the tree beside them and matches their launch clock. Every SDC
declares res_clk as a clock generated from the selected source at its port,
and in the functional modes the result stream's port delays are given against
it, so they count from res_clk at its pin.

reg_clk's tree is the tree builder's, from clock buffers only (clkbuf_4 to
clkbuf_16) in leaves of at most 16 sinks within 150 um. It reaches the register
port's host registers wherever placement puts them: near the north edge in the
block, near the middle of the die in the derivative, where leaves of 40 sinks
within 400 um gave up to 188.6 ps at typical (run record r22). scan_clk runs from the west
end of the north edge to the mux as a routed clock net, and only shift
depends on its length.


Sizes and margins
=================

The cell counts and the outline come from the first synthesis, floorplan and
global placement. The other figures below are the plan's, derived from the
kit's data and those sizes; the routed layout's own figures are in the README
and the run records. Those that rest on the SRAM's typical-only model, or on
the cells' power, are estimates.
The cycle counts of the transform come from a simulation of the unit's RTL.

Insertion delay
---------------

The limit is 3.5 ns from the clk_a or clk_b pin to any sink, mux included, and
skew 0.6 ns over every core_clk sink, SRAM clock pins included, in both
functional modes.

The tree of release 1.2 spends it in three parts, read along the latest sink's
path of each configuration's built tree at ss with the 5% late derate (r21):

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - Stage
     - Cells
     - Block
     - Derivative
   * - Root
     - clock gate, inverter and NAND3 of the mux, from the pin
     - 0.81 ns
     - 0.80 ns
   * - Feed
     - four clkinv_16 from the NAND to the spine's halves
     - 1.10 ns
     - 1.17 ns
   * - Levels
     - spine and region drivers (clkbuf_16), group driver (clkinv_16), tap
     - 1.36 ns
     - 1.37 ns
   * - Total
     - built tree, placement estimates
     - 3.27 ns
     - 3.34 ns

Routing adds up to 0.14 ns (r21), so the built tree is held to 3.36 ns and its
trial to 3.24 ns, as Clock distribution derives. The first plan, with a
four-cell root and repeaters every 400 um, came to 3.8 to 4.4 ns. The first
trial tree, which the tree builder made on its own, read well over 3.3 ns
(design review, R8), and the scripted trunk described under Clock distribution
is the response.

Skew
----

The mux is the root, and every sink hangs on the one tree after its NAND, so
the skew between sinks is the same in both functional modes. Only the
insertion delay differs between them, by the difference between the two gate
paths into the NAND. The taps are balanced on the routed layout as described
under Clock distribution, and the port registers at both edges are held within
0.5 ns of the mean arrival.

Pulse width
-----------

Mode A's half period is 6.667 ns against the 6.5 ns minimum, a margin of
0.167 ns. The rise and fall difference from pin to farthest sink takes
0.1 ns of it, which leaves 0.067 ns for the source's own duty cycle. Mode B's
half period, 7.8125 ns, leaves 1.31 ns. The same 0.1 ns holds from the clock
pin to res_clk's own pin, because the chip top clocks the result stream from
there.

SRAM read path
--------------

Read data leaves dout 0.34 to 0.48 ns after the falling edge in the kit's
typical table, 0.53 ns with sign-off's 10% derate at the 27.6 fF limit. In
mode A the capture register then has 6.667 ns less 0.53 ns (read), 0.1 ns
(falling-edge distortion), 0.6 ns (skew), 0.4 ns (uncertainty) and about
0.3 ns (wire and setup), which leaves about 4.7 ns. Mode B leaves about
5.9 ns. This is an estimate, because the kit has no slow view of the
memory, and it is the reason that nothing stands between dout and its
register.

NCO additions
-------------

The longest of the rotator's one-cycle additions is the 32-bit ramp
FREQ + SWEEP, about 3.9 ns at ss with a carry-lookahead adder. With about
0.5 ns for the register, 0.2 ns setup, 0.6 ns skew and 0.4 ns uncertainty, a
13.333 ns cycle leaves about 7.7 ns, less about 1 ns for the select between
the ramp, the tracker correction and a host write.

Transform time
--------------

From the swap, the three transforms take 3,030 cycles and the three
packets, at 203 cycles each with res_ready high, 609 more, and the last word
is taken at the port 3,642 cycles after the swap. That is 11.1% of the 32,768
cycles between swaps, which leaves the receiver about 29,100 cycles of slack
for backpressure before a packet is cut. With four channels the last word is
taken 4,851 cycles after the swap (14.8%). A packet takes more cycles than
words because the unit starts a bin read only when its word will find room in
a four-word output queue.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 24 28 24 24

   * - Interface
     - External delay
     - Room in mode A
     - Room in mode B
   * - ADC input
     - 6.0 ns max, 1.0 ns min on the sample clock
     - 6.9 ns
     - 9.2 ns
   * - Result stream
     - 5.3 ns output, 5.3 ns ready input
     - 7.6 ns
     - 9.9 ns
   * - Register port
     - 18 ns input and output on reg_clk
     - 20.8 ns
     - 20.8 ns
   * - Scan data
     - 18 ns on scan_clk, shift only
     - 30.5 ns
     - 30.5 ns

Room is the period less the external delay and the setup uncertainty. The
external delays count from the clock's mean arrival at the block's registers,
so the tree's insertion delay does not enter these figures, and the port
registers are held within 3% of the period (0.5 ns at most) of that mean
arrival. The chip top carries the insertion delay (3.5 ns at most) between its
own clock and the block's registers.

Power and IR drop
-----------------

The nine SRAMs take 9 x 6 mW = 54 mW at 75 MHz, and the cells an estimated
42 mW (50 mW at four channels, scaled by cell area), about 96 mW. IR drop is
judged at the typical corner, where that is 53 mA at 1.80 V, and the limit of
3% on each of VPWR and VGND is 54 mV. With the grid fed only at the west and
east ends of the met5 straps, the straps carry the current sideways. A
uniformly loaded strap fed at both ends drops I R / 8 at its middle, so N
straps of width w across the 2,615 um core width drop

.. math::

   V = \frac{I}{N} \cdot \frac{R_s L}{8 w}
     = \frac{0.053 \times 0.0285 \times 2615}{8 N w}

with met5's 0.0285 ohm per square. Straps 1.6 um wide at the grid's pitch of
54.4 um (N = 35 over the 1,923 um core height) drop about 9 mV (0.5%). The
straps south of the keep-out's top edge are fed from the east only and drop
about four times as much for their length, and the load is uneven (the
filter-bank SRAMs sit in the west half), so we keep the pitch under 60 um and
leave the rest of the 54 mV for met4, the vias and the rails. The block's 3%
is its own share. The chip top's drop to the strap ends adds to it.

Cell count
----------

The requirements ask for about 40,000 placed cells and accept three or four
channels, so ``NUM_CHANNELS`` was set after the first synthesis and global
placement of both. The table gives standard cells, without the SRAMs. The
placed count is taken after placement and repair, with taps and fill left
out. Cell area counts every flop at the size of its scan twin.

.. list-table::
   :header-rows: 1

   * - Channels
     - Synthesized cells
     - Registers
     - Placed cells
     - Cell area
     - SRAMs
   * - 4
     - 43,683
     - 6,242
     - 55,795
     - 0.455 mm2
     - 10
   * - 3
     - 36,715
     - 5,412
     - 47,598
     - 0.386 mm2
     - 9

Placement and repair add about 10,900 cells to the three-channel netlist and
12,100 to the four-channel one. Three channels come nearest 40,000, so the
top's default is 3. The difference is one rotator, the tracker's state for
one channel and one dechirp buffer. The four-channel row is that of the first
placement (r01), with the flow of that time. The four-channel build is given
in the section Four-channel derivative.


Four-channel derivative
=======================

The derivative ``ratnagiri_csr4`` is the block's frozen RTL with
``NUM_CHANNELS`` = 4, which the define ``CSR_FOUR_CHANNELS`` selects. The
define also renames the top module, so that the derivative's netlist, LEF,
Liberty and GDS cannot be taken for the block's. The requirements plan four
channels and ten SRAMs, and this is that size. It is built and judged as a
second configuration, with an outline and build folders of its own.

The three-channel block stays as released. The define adds only preprocessor
lines to the top module, so without it the preprocessed design is the
block's, and the block's settings (with its frozen outline), limits, bench
cases and pin order are not touched. Built from the same sources as the
derivative, the block's synthesized netlist, routed netlist, DEF and GDS have
the sha256 sums of the 1.0.1 release run (r14).

Figures for the block are from the release (r11 and r12) unless a record is
named. Figures for the derivative come from its trial clock trees and first
layout (r15) and from its whole sign-off run on that layout (r16). Where the
plan's estimate decided something, it is kept beside the measurement. As in
the block, figures that rest on the SRAMs' typical-only model, such as their
share of power, are estimates.

What the fourth channel adds
----------------------------

``NUM_CHANNELS`` sets the rotators, the tracker's channel state and the dechirp
buffers together. Apart from CONFIG's channel field and the read-data OR over
the rotators, nothing else in the RTL depends on it, so the result stream and
the register port's own logic are the same. The dechirp unit's channel
index is two bits wide, so four is the largest count that the RTL supports.

.. list-table:: Registers by unit, from synthesis
   :header-rows: 1
   :widths: 34 40 13 13

   * - Unit
     - What four channels add
     - Block
     - Derivative
   * - Channel rotators
     - ``g_rot[3].u_rot``, with its NCO and register block
     - 2,091
     - 2,787
   * - Filter bank
     - a fourth copy register of the 18-bit branch output
     - 1,364
     - 1,382
   * - Tracker
     - channel 3's kept frame sample, step pulse and correction pulse
     - 359
     - 393
   * - Dechirp transform unit
     - ``g_buf[3].u_buf`` (the tenth SRAM) with its port 0 and port 1
       registers and capture register
     - 1,291
     - 1,373
   * - Register port, clock control, result stream
     - nothing
     - 307
     - 307
   * - Total
     -
     - 5,412
     - 6,242

The counts are synthesis's own. The fourth rotator adds 696 registers, about
one rotator's share of the block's 2,091. The tracker adds 34 for channel 3
(its 32-bit kept frame sample and its step and correction pulses). The dechirp
unit adds 82 for the tenth SRAM, which are 41 bits of select, address and data
registers on port 0, 9 bits of select and address registers on port 1, and the
32-bit capture register. Port 0's registers run on the ungated fill path and
the others behind the dechirp gate, which gives the sink counts of the
section Clock plan.

The frame samples are ready 46 cycles after a frame's last sample, and the
tracker then serves the channels in turn, 24 cycles each (section Tracker),
so at four channels it is busy from cycle 47 to cycle 142. Channel 3 reads its
TRK_CFG and TRK_TARGET in cycle 142, and its correction is added to FREQ and
SWEEP at the end of cycle 143. That is 113 cycles inside the 256-cycle limit,
and 120 cycles before branch 255 of the next frame enters the rotator, so a
correction still never meets the ramp.

On the routed layout, setup at ss closes with +0.741 ns in func_a and
+2.964 ns in func_b (r16). The worst path now runs inside the butterfly engine,
from ``u_dechirp.u_butterfly.operand_c1[10]`` to ``partial_high1[22]``, where
the block's runs from the filter bank's branch counter into a rotator's
frequency register (r14).

The budgets in the sections SRAM read path and NCO additions carry over
unchanged, because neither path depends on the channel count. Every SRAM's
read data is still captured beside its dout pins under the same 0.6 ns skew
limit, and each rotator's one-cycle additions are the block's.

Registers
---------

CONFIG reads 0x0000_0104. Its channel field is bits 3:0 (interface document,
section Register map), which holds the 4, and the version is 0x01. Channel 3's
registers sit at 0x10 + 8 x 3, with the same fields and reset values as those
of the other channels. In the block these addresses read as 0 and ignore
writes. In the derivative 0x2F and every address from 0x30 up still do.

.. list-table:: Channel 3 registers
   :header-rows: 1
   :widths: 14 20 12 54

   * - Address
     - Name
     - Access
     - Fields
   * - 0x28
     - FREQ
     - RW
     - [31:24] bin, [23:0] fraction of a bin
   * - 0x29
     - SWEEP
     - RW
     - sweep rate in 2^-24 bin a frame
   * - 0x2A
     - TRK_CFG
     - RW
     - [4:0] K_F, [12:8] K_S, [16] EN
   * - 0x2B
     - TRK_TARGET
     - RW
     - [15:0] target phase step
   * - 0x2C
     - TRK_STEP
     - RO
     - last measured phase step, sign-extended
   * - 0x2D
     - FPHASE
     - RO
     - [23:0] frame phase
   * - 0x2E
     - SAMPLE
     - RO
     - [31:16] I, [15:0] Q of the last frame sample

Result stream
-------------

The butterfly engine transforms channels 0 to 3 in turn after each swap, and
the packets follow in the same order. Channel 3's header carries c = 3 in bits
17:16. A spectrum is 4 x 133 = 532 words. The transforms take 28 stages of
139 cycles (section Transform) and 144 cycles of fill pauses, 4,036 cycles
(3,030 in the block). The pauses are those of the fill writes of frames j = 0
to 14, thirteen of 11 cycles, one of 1 cycle (j = 8) and one of none (j = 12,
before its stage's first result). With res_ready high the first header is on
the port 4,040 cycles after the swap, each packet takes 203 cycles, and the
last word of channel 3 is taken 4,851 cycles after the swap. These counts come
from a simulation of the dechirp unit and the result stream at four channels,
which gives the block's 3,034 and 3,642 cycles at three.

Every channel's packet therefore ends within its spectrum interval, at 14.8%
of the 32,768 cycles, which leaves the receiver 27,917 cycles of slack for
backpressure before the next swap. The transforms run while res_ready is low,
and taking the spectrum needs about 811 cycles with res_ready high from the
first header. Whatever has not been taken when the next swap comes is cut by
the rule of the interface document (section Overrun). Up to three words that
have already left the transform unit are still sent, an abort word closes a
cut packet, and the rest of the spectrum is dropped. We give no exact limit on
how long res_ready may be held low, because no simulation has held it to a
limit and one cycle past it. The bench's backpressure run covers the
handshake at four channels, and passes on the RTL and on the synthesized and
routed netlists (r16).

In the section Pipeline latencies, the four-channel events are:

.. list-table::
   :header-rows: 1
   :widths: 70 14

   * - Event (cycle 0 holds the frame's last sample)
     - Cycle
   * - Tracker busy
     - 47 to 142
   * - Last correction (channel 3), limit 256
     - end of 143
   * - After a swap: transforms of four channels
     - 48 to 4,083
   * - After a swap: header of channel 0 on the result port
     - 4,086
   * - After a swap: last word of channel 3 taken, res_ready high
     - 4,897

Testbench cases
---------------

The bench reads the channel count from CONFIG and loops over it in the regs,
reset and tracking runs, so those need no new files. The case files hold every
expected stream word and register read, so the model writes the cases
workload, mode_b, switch and offbin again at four channels, with the fourth
channel that their channel lists already hold (38.5, 66.25, 115.0 and 42
bins). Each then expects four packets a spectrum, the reads of channel 3's
registers and CONFIG = 0x0000_0104. They stand in ``tests/cases/four_channels/``,
so that the block's files stay as they are. The backpressure run uses the
workload case, and the coef case is the same at both counts. Under the define
the bench instantiates ``ratnagiri_csr4``. Every bench run passes at four
channels, and the workload run reads a spectrum interval of 32,768 cycles, as
in the block (r16).

Outline and utilization
-----------------------

The outline is sized as the floorplan script sizes it, from 45% utilization
over the core less the keep-out, with taps counted at 1.7% of the rows outside
the SRAMs. Every flop counts at the size of its scan twin, because the swap
to scan flops comes after the floorplan.

Synthesis at four channels gives 43,594 standard cells (6,242 registers) and
the ten SRAMs. The cells take 415,821 um2 as mapped and 454,898 um2 as scan
twins. The ten SRAMs take 10 x 479.78 x 397.5 = 1,907,125 um2. The die margin
of 10 um, rounded up to whole sites and rows, is 10.12 um at the sides and
10.88 um at the top and bottom, so the keep-out covers
K = (500 - 10.12) x (500 - 10.88) = 239,610 um2 of the core. With C the core
area, the script solves 0.45 (C - K) = cells + SRAMs + 0.017 (C - K - SRAMs):

.. math::

   C - K = \frac{454{,}898 + 0.983 \times 1{,}907{,}125}{0.45 - 0.017}
         = 5{,}380{,}143\ \mathrm{um^2}, \qquad C = 5{,}619{,}753\ \mathrm{um^2}

At 1.4:1 the height is the square root of C / 1.4, 2,003.5 um, which rounds
to 737 rows of 2.72 um. The width is C over that height, 2,803.4 um, which
rounds to 6,094 sites of 0.46 um. The filter-bank columns need 1,923.02 um of
core height (500 - 10.88 + 3 x 397.5 + 2 x 60 + 2 x 40 + 6 x 6.9), and the
core is 81.6 um taller than that. The block's core had to be raised to the
columns' height, at an aspect ratio of 1.36, but the derivative keeps its
1.4:1 rectangle.

.. list-table:: Outline
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Block (frozen)
     - Derivative
   * - Cell area (scan twins)
     - 385,934 um2
     - 454,898 um2
   * - SRAMs
     - 9, 1,716,413 um2
     - 10, 1,907,125 um2
   * - Core
     - 2,615.56 x 1,923.04 um
     - 2,803.24 x 2,004.64 um
   * - Aspect ratio
     - 1.36
     - 1.40
   * - Die
     - 2,635.80 x 1,944.80 um
     - 2,823.48 x 2,026.40 um
   * - Die area
     - 5,126,104 um2
     - 5,721,500 um2
   * - Utilization, core less keep-out (whole core)
     - 45.0% at freeze
     - 45.0% (43.1%) at the floorplan, 46.3% (44.3%) placed (r16)

The requirements fix the outline at RTL freeze, and the derivative's RTL is
the block's frozen RTL with the define, so its outline is fixed as well, a
core of 2,803.24 x 2,004.64 um in a die of 2,823.48 x 2,026.40 um
(5,721,500 um2). The core size is ``CORE_SIZE`` in
``flow/settings_csr4.tcl``, and the die area is a goal in the specification's
limits for the derivative (``signoff/ratnagiri_csr4.limits.toml``), which r16
meets. The
floorplan and scan check runs with four channels, so that it expects ten
SRAMs, and holds the placed core to the fixed size. A synthesis that would
move the outline is an architecture change, and it is reviewed again.

Macro placement
---------------

The slot rules of the floorplan script are unchanged. The filter-bank columns
keep their x positions (the west band and the multiply-accumulate channel are
measured from the west edge) and are centred again in the taller height above
the keep-out. The dechirp columns are measured from the east edge, so they
move east by 187.68 um with it. The dechirp rows stand 300 um further in
than their halos need (``DECHIRP_ROW_INSET``), so row 0 has its bottom 340 um
above the core's south edge and row 1 its top 340 um below the north edge,
each snapped to the row grid (top edges at 0.8 um plus a multiple of 6.9 um,
up for row 0 and for the filter bank, down for row 1). Positions are the
lower-left corners in die coordinates, as the floorplan stage reports them.

.. list-table:: SRAM slots
   :header-rows: 1
   :widths: 28 16 6 8 21 21

   * - Instance
     - Column
     - Row
     - Orient
     - Lower left (um)
     - Top edge (um)
   * - ``u_pfb.u_hist[0]``
     - pfb_west
     - 0
     - N
     - 150.42, 603.80
     - 1,001.3 (145)
   * - ``u_pfb.u_proto[0]``
     - pfb_west
     - 1
     - N
     - 150.42, 1,066.10
     - 1,463.6 (212)
   * - ``u_pfb.u_hist[1]``
     - pfb_west
     - 2
     - N
     - 150.42, 1,528.40
     - 1,925.9 (279)
   * - ``u_pfb.u_hist[2]``
     - pfb_east
     - 0
     - FN
     - 950.36, 603.80
     - 1,001.3 (145)
   * - ``u_pfb.u_proto[1]``
     - pfb_east
     - 1
     - FN
     - 950.36, 1,066.10
     - 1,463.6 (212)
   * - ``u_pfb.u_hist[3]``
     - pfb_east
     - 2
     - FN
     - 950.36, 1,528.40
     - 1,925.9 (279)
   * - ``u_dechirp.g_buf[0].u_buf``
     - dechirp_west
     - 0
     - N
     - 1,753.52, 355.40
     - 752.9 (109)
   * - ``u_dechirp.g_buf[1].u_buf``
     - dechirp_east
     - 0
     - FN
     - 2,293.56, 355.40
     - 752.9 (109)
   * - ``u_dechirp.g_buf[2].u_buf``
     - dechirp_west
     - 1
     - FS
     - 1,753.52, 1,273.10
     - 1,670.6 (242)
   * - ``u_dechirp.g_buf[3].u_buf``
     - dechirp_east
     - 1
     - S
     - 2,293.56, 1,273.10
     - 1,670.6 (242)

The number in brackets is the multiple of 6.9 um. The x positions follow from
the core's west edge at 10.12 um and east edge at 2,813.36 um. pfb_west is
10.12 + 140 snapped up to a site, pfb_east is 479.78 + 320 further, snapped
up. dechirp_east is 2,813.36 - 40 - 479.78 snapped down, and dechirp_west is
60 + 479.78 west of it, snapped down. The filter-bank stack of 1,312.5 um is
centred between 540 um (the keep-out's top plus the halo) and 1,975.52 um
(the core's top less the halo) before snapping.

Channel 3's buffer takes the north-east slot above channel 1's, as channel 2's
sits above channel 0's. The dechirp rows are turned the other way up from the
block's (N and FN in row 0, FS and S in row 1), so port 1 of every dechirp
SRAM, with clk1 and its read data, faces the butterfly engine between the
rows, and port 0 faces the south or north edge of the core.

Both changes serve the clock tree. The capture registers behind the dechirp
gate sit beside the read ports, and with the block's orientations they lay at
the core's edges, 750 to 970 um from the gate, where they were the tree's
latest sinks (r15). Rows 250 um in passed the trial tree but routed to
3.461 ns from clk_b, so we took 300 um (r15).

.. list-table:: Clearances and channels (um)
   :header-rows: 1
   :widths: 52 24 24

   * - Space
     - Block
     - Derivative
   * - West band, core edge to pfb_west
     - 140.30
     - 140.30
   * - Multiply-accumulate channel, between the filter-bank columns
     - 320.16
     - 320.16
   * - Middle band, pfb_east to dechirp_west (rotators and tracker)
     - 135.70
     - 323.38
   * - Between the dechirp columns
     - 60.26
     - 60.26
   * - dechirp_east to the east core edge
     - 40.02
     - 40.02
   * - Between filter-bank rows
     - 64.80
     - 64.80
   * - Lowest filter-bank SRAM above the keep-out
     - 62.40
     - 103.80
   * - Highest filter-bank SRAM to the north core edge
     - 49.42
     - 89.62
   * - Dechirp row 0 to the south core edge
     - 40.92
     - 344.52
   * - Dechirp row 1 to the north core edge
     - 42.52
     - 344.92
   * - Between the dechirp rows (butterfly engine, stream)
     - 1,044.60
     - 520.20

Every SRAM keeps its 40 um halo and at least 60 um to the next macro. The
middle band widens from 136 to 323 um and takes the fourth rotator, so the
branch output's fan-out to the rotators stays in one band beside the filter
bank's output registers. The soft blockages on the halos, with the gaps
beside each edge's pins, are made by the same script as in the block.

Pin placement
-------------

The edges are as in the block. The pins placed from the keep-out or from the
west end of the north edge keep their positions, and those centred on an edge
move with the larger die. The table gives each group's window, within which
the pin placer orders the bits.

.. list-table::
   :header-rows: 1
   :widths: 38 12 25 25

   * - Pins
     - Edge
     - Block window (um)
     - Derivative window (um)
   * - clk_a, clk_b (met3)
     - west
     - y 512.38, 519.18
     - y 512.38, 519.18
   * - core_rst_n, adc_data, adc_ovr
     - west
     - y 560 to 860
     - y 560 to 860
   * - res_data, res_valid, res_last, res_ready, res_clk
     - east
     - y 722.4 to 1,222.4
     - y 763.2 to 1,263.2
   * - Register port (reg_clk to reg_rdata)
     - north
     - x 917.9 to 1,717.9
     - x 1,011.74 to 1,811.74
   * - scan_clk (met2)
     - north
     - x 30.13
     - x 30.13
   * - test_mode, scan_en, scan_in, scan_out
     - north
     - x 40.13 to 330.13
     - x 40.13 to 330.13
   * - VPWR, VGND (met5 strap ends)
     - west, east
     - west above the keep-out, east
     - west above the keep-out, east

The result stream's window stays between the dechirp rows (752.9 to
1,273.1 um), with about 10 um to spare at each end, next to the stream logic
at the east edge. The register port's window is centred on the north edge
(x 1,411.74), as in the block. Its centre lies over pfb_east, 18.4 um west of
the middle band (1,430.14 to 1,753.52 um), and its 800 um cover the whole
middle band, where the rotators' registers are, and most of pfb_east, which
holds ``u_pfb.u_proto[1]``. scan_clk's route from the north edge to the mux
grows by the 81.6 um of extra height (it is about 1,400 um in the block),
which only shift sees.

The port budgets do not change. As in the block (section Port budgets), the
ADC and register port delays count from the clock's mean arrival at the port
registers, and the result stream's from res_clk at its pin, so the longer tree
does not enter them. The derivative has its own pin order,
``doc/pin_order_csr4.rst``, written from its routed layout by
``make DESIGN=ratnagiri_csr4 pin-order``. On the layout of r16 the result
stream's pins lie from y 1,030.54 (res_clk) to 1,134.58 um and the register
port's from x 1,011.77 to 1,768.47 um.

Clock plan
----------

The clock tree was the derivative's main risk. The block's tree of release 1.1
met 3.5 ns of insertion delay with 0.172 ns to spare (3.328 ns from clk_b) and
the 6.5 ns minimum pulse with 0.089 ns (6.589 ns). The derivative's outline puts the
north-east corner of the core about 4.3 mm from the mux in Manhattan distance
(4.0 mm in the block), and the tree must reach 20 SRAM clock pins instead of 18.

The trunk is built by the same script as in the block, from the mux's NAND
to an east-west spine at the taps' median height, spine drivers for regions of
ungated taps, the clock gates in place of spine drivers for their own taps,
and below each a region driver, a group driver and the taps. The derivative's
first tree (r15) kept the block's stage sizes and counts, and its sign-off
(r16) missed two slew limits: 196.6 ps at typical on 1,624 of 6,250 register
and SRAM clock pins against sign-off's 150 ps, and 0.554 ns at ss at the far
end of the feed against the SDC's 0.5 ns. Two more attempts (r16, r17) each
cured one of them by a stronger cell and lost 0.2 ns or more of insertion
delay.

The runs point to one cause. The stages were sized by count, and every stage
after the NAND drove close to the transition limit (0.37 to 0.57 ns at ss in
r15). The dechirp gate (sdlclkp_4) could drive only five region drivers
before its rising edge took the rise/fall difference over 0.1 ns, which fixed
its taps at 34 sinks. At that size a clkinv_8 tap misses 150 ps at typical,
and a clkinv_16 tap's 38 fF input makes the group driver the slowest stage.
The feed was one clkinv_16 driving 1,943 um (0.425 pF), and r17 showed that
wider wire only made it slower, since its edge is set by the capacitance.

The tree was therefore redesigned by stage load, and judged on the trial tree
before routing (r18). The trial's judge now reads the clock pins' slew at
typical and the largest transition on the clock nets at ss as well as the
insertion delay, and fails on any of them. The derivative's trial is held to
120 ps and 0.40 ns, with margin for the routed wires, and the built tree to
sign-off's 150 ps and the SDC's 0.5 ns. On the routed tree sign-off's clock
and electrical checks judge both, and the project's routed checks only report
them. The clock pins are those of registers,
latches and SRAMs, which sign-off reads; a clock gate's input is a stage, held
to the transition limit. Every change below was a setting of the derivative's
alone in release 1.1 (the block was unchanged, r20). From release 1.2 on both
configurations take them, with the same values, from ``flow/trunk.tcl``; the
trials of r21 changed two of them for both (twelve regions, five taps a group),
as the items below say.

* Root. On the trial tree the mux's gate, inverter and NAND (nand3_4) reach
  the NAND's output 0.709 ns after the clk_a pin at ss. The NAND drives the
  first feed inverter (38 fF) and 4.5 fF of wire with a 0.285 ns edge. It is
  the strongest three-input NAND of the library and the first feed cell stands
  beside it, so the root stays as the block has it. A clkinv_8 as the first
  feed cell would save about 0.08 ns at the NAND and lose more driving half of
  the feed. The mux cells are instantiated in the RTL that the block shares.
* Feed. A clkinv_16 at the NAND drives the first half of the feed, a pair of
  clkinv_16 there drives the second half, and the two spine-half inverters end
  it. On the built tree of r19 the first stage drives 0.216 pF and the pair's
  second inverter 0.282 pF, with 0.24 and 0.30 ns at ss at their far ends
  (0.465 ns with one stage on the trial), and routed the far end reads
  0.365 ns with sign-off's extraction. The pair cost about 0.1 ns (trials t41
  and t42 of r18), which the gate copies below pay back.
* Spine. The spine's middle stands at 56% of its length from the west end, so
  that the east half, which carries the clock gates' copies, and the west half
  take about equal loads. Eight regions of ungated taps (seven before) kept
  each spine driver's wire under 0.4 ns of transition in release 1.1; from
  1.2 on there are twelve, which keep each region compact (r21: 3.227 ns
  from clk_b on the derivative's trial against 3.249 ns with eight).
* Clock gates. The tracker's and the dechirp unit's gates are each copied for
  every region driver behind them, with the same clock, enable and test
  inputs. All copies of a gate stand at the centre of its taps beside their
  region drivers, so each drives one clkbuf_16 input and a short wire, and no
  gate's load sets the number or size of the taps. The copies are made by the
  trunk script in the layout (``GATE_CLONES``), not in the RTL, which both
  configurations share and which is frozen. They are named
  ``clock_gate_clone_N``: eight of the dechirp gate and two of the tracker's
  in the derivative's layout of r20; from release 1.2 the block has them too. The
  placed netlist, on which the equivalence proof runs, has none; sign-off's
  equivalence and RTL checks, the routed switch simulation and the routed
  scan and reset checks see them.
* Groups. Four taps to a group driver, gated or not, in release 1.1; from 1.2
  on five ungated and four gated. A group driver whose net
  carries more than 200 fF (about 0.22 ns of transition at ss) once the taps
  are sized is split in two, the new half on a driver of its own. At 250 fF a
  group of four taps at the far end of a long region wire in the south-west
  held the built tree at 3.283 ns from clk_b (r18).
* Taps. Taps gather about 32 sinks, gated or not, and are then sized from
  their loads on the placement estimates with the clocks propagated (ideal
  clocks read two thirds of the load). A tap over 120 fF is split in two, and
  then a tap up to 70 fF is a clkinv_8 and a heavier one a clkinv_16. From the
  kit's Liberty at typical, with a 0.2 ns input edge, a clkinv_8 reaches
  120 ps at about 85 fF and a clkinv_16 at about 150 fF, which leaves room for
  the wires beyond the estimate.

A sink now sees eight cells after the NAND: four feed inverters, a spine
driver or a gate copy, a region driver, a group driver and a tap. Both kinds
of path have an even number of inversions, and the trial's judge fails a sink
whose rising edge does not follow the clock pin's.

.. list-table:: Trunk, from the trunk script's report
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Block 1.1 (r20)
     - Block 1.2 (r23)
     - Derivative 1.1 (r20)
     - Derivative 1.2 (r23)
   * - Feed, root to the spine's middle
     - 1,658 um
     - 1,893 um
     - 2,109 um
     - 2,091 um
   * - Sinks on the ungated tree, SRAM clock pins included
     - 3,849
     - 3,848
     - 4,607
     - 4,606
   * - Sinks behind the tracker's gate
     - 359
     - 359
     - 393
     - 393
   * - Sinks behind the dechirp gate
     - 1,124
     - 1,124
     - 1,165
     - 1,165
   * - Taps
     - 208, clkinv_16
     - 319 (230 clkinv_8, 89 clkinv_16)
     - 339 (224 clkinv_8, 115 clkinv_16)
     - 323 (194 clkinv_8, 129 clkinv_16)
   * - Copies of the clock gates
     - none
     - 10 (8 of the dechirp gate, 2 of the tracker's)
     - 10 (8 of the dechirp gate, 2 of the tracker's)
     - 10 (8 of the dechirp gate, 2 of the tracker's)
   * - Cells after the NAND
     - 6
     - 8
     - 8
     - 8

Insertion delay
~~~~~~~~~~~~~~~

In release 1.1 the derivative's trial tree was held to 3.25 ns from the clk_a
or clk_b pin at ss, where the block's was held to 3.3 ns, because the block's
routed tree had read 0.212 ns more than its trial from clk_b (3.328 against
3.116 ns). From release 1.2 both configurations take the same gates, derived
from the derivative's own growth (r21): 3.24 ns on the trial
(``CLOCK_LATENCY_BUDGET``, ``make trial-cts``) and 3.36 ns on the built tree
(``CTS_LATENCY_BUDGET``, ``make cts-latency``), with the routed checks at
3.5 ns (``make routed-latency`` and ``make routed-latency-layout``) as the
second stop.

The plan estimated the trial at 3.18 ns from clk_a and 3.22 ns from clk_b with
the block's settings. The first trial read 3.458 and 3.504 ns (r15), most of
the difference in the dechirp gate's group drivers and taps, and the changes of
r15 brought it to 3.167 and 3.217 ns. That tree missed both slews at sign-off
(r16). The redesign above reads 3.184 and 3.234 ns on the trial (r18, t64).

.. list-table:: Insertion delay, skew and rise/fall difference over every
   core_clk sink, SRAM clock pins included
   :header-rows: 1
   :widths: 34 20 16 14 16

   * - Tree
     - clk_a / clk_b (ns)
     - Skew ss / ff (ns)
     - Fall less rise (ns)
     - Run
   * - Trial, the block's settings
     - 3.458 / 3.504
     - 0.634 / 0.244
     - -0.109
     - r15
   * - Trial, the first tree
     - 3.167 / 3.217
     - 0.456 / 0.190
     - -0.091
     - r15
   * - Routed, the first tree, sign-off's extraction
     - 3.267 / 3.328
     - 0.346 / 0.143
     - -0.078
     - r16
   * - Trial, the redesigned tree
     - 3.184 / 3.234
     - 0.326 / 0.160
     - -0.071
     - r18
   * - Built tree, placed
     - 3.182 / 3.240
     - 0.286 / 0.158
     - -0.078
     - r20
   * - Routed, sign-off's extraction
     - 3.305 / 3.366
     - 0.313 / 0.151
     - -0.066
     - r20
   * - Routed, the layout tool's extraction
     - 3.415 / 3.477
     - 0.360 / 0.153
     - -0.074
     - r20
   * - Trial, release 1.2 (twelve regions, region drivers halfway)
     - 3.155 / 3.197
     - 0.289 / 0.139
     - -0.054
     - r23
   * - Built tree, placed, release 1.2
     - 3.301 / 3.341
     - 0.358 / 0.160
     - -0.078
     - r23
   * - Routed, sign-off's extraction, release 1.2
     - 3.425 / 3.450
     - 0.366 / 0.161
     - -0.098
     - r23
   * - Routed, the layout tool's extraction, release 1.2
     - 3.327 / 3.353
     - 0.365 / 0.150
     - -0.084
     - r23
   * - Limit
     - 3.24 trial, 3.36 built, 3.5 routed
     - 0.6
     - 0.1
     -

In release 1.1 the tree grew 0.132 ns from clk_b between the trial and the
routed tree with sign-off's extraction, and its latest sinks were the dechirp
unit's fill registers (``u_dechirp.u_fill``), at 3.366 ns. In release 1.2 it
grows 0.253 ns (3.197 to 3.450 ns), and the latest sinks are the first
rotator's accumulators (``g_rot[0].u_rot.acc_i``), in a region about 700 um
south of the spine. The worst fall-less-rise, at one SRAM clock pin
(``u_dechirp.g_buf[1]``), takes 0.098 ns of the 0.1 ns budget.

Skew and pulse width
~~~~~~~~~~~~~~~~~~~~

As in the block, the two ECO rounds on the routed layout put a clkbuf_16 ahead
of every tap that arrives more than 0.35 ns before the latest one, and leave
the latest taps alone. The plan expected the routed skew under
0.35 + 0.02 + 0.05 = 0.42 ns (the window, the spread within one tap and the
difference between the two extractions in the block) and about 195 tap
delays. On the first tree the rounds added 36 and 2 (r15). On the redesigned
tree no tap arrives that early, so the rounds add none (r20), and the routed
skew reads 0.313 ns with sign-off's extraction and 0.360 ns with the layout
tool's at ss. The ADC and result registers lie within 0.15 ns of the mean
register arrival, and res_clk reaches its pin 0.375 ns after that mean at ss
(r20).

The shortest core_clk pulse is mode A's half period less the difference
between falling and rising delay to the sink. The plan holds that difference
within 0.1 ns, which keeps the pulse at 6.567 ns or more from a source with an
even duty cycle. The clock switch simulation runs as in the block, on two
netlists. ``make switch-sim`` takes the synthesized netlist with the kit's
cell delays, and ``make switch-sim-routed`` the routed netlist with
sign-off's parasitics, each at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95.
The testbench loads all 1,024 coefficients and the writable registers of
every channel, channel 3's included. It then writes MODE 1,000 times,
alternating between clk_b and clk_a, each write after a random wait of up to
1.2 us with the clocks at random offsets, so that the switches in both
directions meet every phase. One switch gets a 50 ns core reset. After the
last switch MODE, every written core register and all 1,024 coefficients must
read back unchanged. A high or low pulse under 6.5 ns at core_clk, res_clk or
any of the 20 SRAM clock pins fails the run.

.. list-table:: Clock switch simulation of the routed netlist (r16)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Shortest pulse (ns)
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - core_clk, high / low
     - 6.690 / 6.643
     - 6.671 / 6.662
     - 6.664 / 6.669
   * - res_clk, high / low
     - 6.744 / 6.589
     - 6.692 / 6.641
     - 6.677 / 6.656
   * - SRAM clock pins, high / low
     - 6.708 / 6.586
     - 6.673 / 6.638
     - 6.662 / 6.655

Each corner made 500 switches in each direction with no error, and every
register and all 1,024 coefficients read back unchanged. The shortest pulse,
6.586 ns, is a low pulse at clk1 of ``u_dechirp.g_buf[2]``. The run on the
synthesized netlist (``make switch-sim``) passed at ss, tt and ff with a
shortest pulse of 6.633 ns, a core_clk high pulse at ss (r19).

Power and IR
------------

The plan estimated 130 mW in the workload at typical, scaled from the block's
112.9 mW (r11) by a tenth SRAM and by the cell area, which is 72 mA at 1.80 V.
With the block's grid (met4 1.6 um at 54.28 um, met5 1.6 um at 54.4 um, fed
only at the west and east ends of the met5 straps) and the formula of the
section Power and IR drop, the N = 36 met5 straps of each net over the
2,004.64 um core height drop

.. math::

   V = \frac{I}{N} \cdot \frac{R_s L}{8 w}
     = \frac{0.072}{36} \cdot \frac{0.0285 \times 2803}{8 \times 1.6}
     = 12.5\ \mathrm{mV}

which is 0.69% of 1.80 V, so the derivative keeps the block's grid. The same
formula with the block's measured 63 mA gives 10.5 mV, against the 10.6 mV
(0.59%) that sign-off measured. The straps below the keep-out's top edge are
fed from the east only, over 2,313 um, and by the same rule would drop about
34 mV (27.7 mV in the block) without met4 tying them to the straps above,
still under the 54 mV limit.

.. list-table:: Power and IR drop at typical, workload
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Block (r14)
     - Derivative, estimate
     - Derivative (r16)
   * - Power
     - 112.9 mW
     - 130 mW
     - 123.9 mW
   * - Of that, SRAMs (6 mW each included)
     - 80.0 mW
     - .
     - 88.9 mW
   * - Of that, clock network
     - 11.8 mW
     - .
     - 9.6 mW
   * - Static drop, VPWR
     - 10.6 mV (0.59%)
     - 12.5 mV
     - 11.9 mV (0.66%)
   * - Static drop, VGND
     - 10.3 mV (0.57%)
     - 12.5 mV
     - 11.4 mV (0.63%)
   * - Limit (3% of 1.80 V)
     - 54 mV
     - 54 mV
     - 54 mV

In r16 the worst drop on both nets is at ``u_pfb.u_proto[1]``. As in the
block, the 3% is the block's own share, and the chip top's drop to the strap
ends adds to it.

Sign-off
--------

The derivative is judged as its own level, ``ratnagiri_csr4``, by a sign-off
configuration of its own (``signoff/ratnagiri_csr4.toml``) that includes the
locked limits ``signoff/ratnagiri_csr4.limits.toml``. Its design description
names the top ``ratnagiri_csr4``, sets ``CSR_FOUR_CHANNELS`` and gives the
bench the four-channel cases. Everything else that the block's configuration
holds carries over: the four modes and their SDCs, res_clk's clocks, the
inserted scan ports, the lockup latches, the planted fault, the crossings,
and the SRAM address and mask pin exception with its written reason, which
also lists ``u_dechirp.g_buf[3].u_buf.u_macro``.

.. list-table:: Limits of the level ratnagiri_csr4
   :header-rows: 1
   :widths: 34 66

   * - Limit
     - Value
   * - Corners
     - ss_100C_1v60 (slow, max RC), tt_025C_1v80 (typical, nominal RC),
       ff_n40C_1v95 (fast, min RC)
   * - Modes
     - func_a, func_b, shift, capture, on one routed database
   * - Clocks (period, hold and setup uncertainty)
     - clk_a 13.333 ns, 0.05 and 0.4 ns. clk_b 15.625 ns, 0.05 and 0.469 ns.
       reg_clk 40 ns, 0.05 and 1.2 ns. scan_clk 50 ns, 0.05 and 1.5 ns.
       core_clk as its source in each mode
   * - ADC input, func_a and func_b
     - 1.0 ns min and 6.0 ns max input delay
   * - Result stream, func_a and func_b
     - 5.3 ns output delay, 5.3 ns ready input delay
   * - Register port, func_a and func_b
     - 18 ns input and output delay
   * - Scan data, shift, and every timed port in capture
     - 18 ns input and output delay
   * - Port drive and load
     - sky130_fd_sc_hd__buf_4, 20 fF
   * - Static IR drop
     - 3% on VPWR and VGND
   * - Routing layers
     - signals on met1 to met4, supply on met4 and met5
   * - SRAM power
     - 6 mW for each sky130_sram_1kbyte_1rw1r_32x256_8
   * - Throughput goal
     - bench_spectrum_interval_cycles at most 32,768
   * - Placed cells
     - at most 80,000
   * - Die area goal
     - 5,721,500 um2 (core 2,803.24 x 2,004.64 um)

These are the block's limits, with the derivative's own outline in place of
the block's. Sign-off does not measure every target of the requirements, and
the project's own checks measure the rest, each run with
``DESIGN=ratnagiri_csr4``.

.. list-table:: Targets held by the project's own checks
   :header-rows: 1
   :widths: 30 20 28 22

   * - Target
     - Limit
     - Check
     - Result
   * - Insertion delay from the clk_a or clk_b pin to any core_clk sink, mux
       included
     - 3.5 ns routed, 3.25 ns on the trial and built tree
     - ``make routed-latency`` and ``make routed-latency-layout``,
       ``make trial-cts`` and ``make cts-latency``
     - 3.391 ns routed, 3.217 ns on the kept trial, 3.205 ns built (r15,
       r16)
   * - core_clk skew over every sink, SRAM clock pins included, in func_a
       and func_b at ss and ff
     - 0.6 ns
     - the same four checks
     - 0.390 ns routed, 0.562 ns built (r16)
   * - Falling less rising delay from the clock pin to a sink
     - 0.1 ns
     - the same four checks
     - 0.091 ns on the kept trial, 0.082 ns routed (r15, r16)
   * - Shortest core_clk high or low pulse over 1,000 switches, with
       registers and coefficients reading back unchanged
     - 6.5 ns
     - ``make switch-sim`` (synthesized netlist) and
       ``make switch-sim-routed``
     - 6.586 ns routed (r16), synthesized netlist not run
   * - Utilization over the core less the keep-out
     - 45% at the floorplan, 40 to 55% placed
     - ``make check-floorplan``, in CI
     - 46.3% placed (r16)
   * - Outline
     - core 2,803.24 x 2,004.64 um
     - ``make check-floorplan``, and sign-off's die-area goal
     - as fixed, 5,721,500 um2 (r16)

``make signoff`` runs every check of this table but ``make switch-sim`` and
``make trial-cts``, which run on their own at the netlist and the floorplan.
The results are the worst of each check's readings.

The derivative's first whole sign-off run, r16, reads SIGNOFF FAIL, with 28
checks passing and these three failing:

* clocks: the clock-pin slew at typical reaches 196.6 ps against 150 ps, at
  ``u_dechirp.u_fill.port0_select[3]``, with 1,624 of 6,250 clock pins over,
  in every mode.
* electrical: at the end of the 1,965 um feed, the slew at ss at the inputs of
  the two spine-half drivers (``clock_trunk_1`` and ``clock_trunk_east``) is
  0.554 ns against the SDC's 0.5 ns, in every mode.
* record: ``runs/signoff.csv`` has no row for ``ratnagiri_csr4`` yet.

All eight of the project's own checks in ``make signoff`` pass. The
derivative is therefore not signed off. The block's taps were then clkinv_16,
and its worst clock-pin slew at typical 138.4 ps (r14).

The routed layout holds 54,530 placed cells (r16). The plan's figure of about
51,700 scaled the derivative's 43,594 synthesized cells by the block's ratio
of placed to synthesized cells (43,432 / 36,633 = 1.186). Both lie under the
80,000 limit, and the count is about 36% over the requirements' estimate of
40,000.


RTL freeze
==========

The RTL is frozen from the commit on which the whole sign-off first passed. At freeze the
design synthesizes to 36,808 cells, 387,101 um2 of standard cells counted as their scan twins,
and the routed layout holds 456,503 um2 of cells besides the nine SRAMs. The outline that 45%
utilization over the core less the keep-out gave is fixed with it: a core of
2615.56 x 1923.04 um in a die of 2635.8 x 1944.8 um. From here on an RTL change needs a reason
from a report, a review or a failing test.


Revision 2 by metal-only ECO
============================

Revision 2 is the block with one change request, made in metal on the
block's finished layout, so that it needs new masks only for the layers that
carry its wires. The request is that a run start clears FLAGS
(a bit whose set event falls in the same cycle stays set), and that CONFIG's
version field reads 0x02. The interface document gives the behaviour. The
derivative is not changed.

The frozen RTL and flow stay as they are, so ``make`` still builds the
block's base layout. The change to the RTL, the model and the testbench is a
patch, ``eco/revision2.patch``, which make applies to a copy of the sources
under ``build/``. The copy is synthesized, and that netlist is what sign-off
proves the revision's layout equal to. Its testbench runs against the
patched RTL, with case files from the patched model.

Patch
-----

The patch is worked out by hand from the RTL change, because no tool
computes a functional patch, and sign-off's equivalence check then proves it
against the synthesized copy. The ECO script finds each register by name and
its next-state logic by connectivity, through buffers, and checks the
structure it expects before it edits anything. Each new gate is the nearest
free spare of its kind.

* Run start. An accepted CTRL write with write data bit 0 high while RUN is
  low. RUN's next-state gate is an O22AI, one of whose OR pairs holds RUN
  through an inverted copy of its output, so with RUN low the gate's output is
  the NOR of its other pair, the accepted write of a 1. Spare cells form that
  NOR with RUN low from the pair's own nets (a NOR2 of the first term and RUN,
  an inverter of the second, a NAND2 and an inverter joining them), and a
  spare buffer drives the result to the four FLAGS muxes. The gate's output
  itself is too weak for another leg: a tap there failed the 1.0 ns slew
  limit at ss.
* FLAGS. Each bit's next state is its set event or its held value, and the
  gate of the held value reads the flag's own output. A spare mux puts that
  input low on a run start, so the bit takes its set event alone. A set
  event in the same cycle therefore keeps its bit set.
* CONFIG version. On a local read, bit 8 of the read data is high at
  addresses 0x00 and 0x01 and bit 9 only at 0x00. Bit 8's address term is
  gated with reg_addr[0] low, taken from an inverter of the read-data logic,
  by a spare NAND2 and a spare inverter. Bit 9's term for address 0x00 is
  shared with other bits of the ID, so it stays, and bit 9 takes bit 8's old
  address term instead, qualified by the local access condition in a second
  NAND2 and inverter. Each pair sits beside the small gates that it taps,
  within their reach.

The new gates read only nets that are local to the register blocks,
whose wires stay on met1 to met3. A long net, such as a set event's copy
from the filter bank, would be routed again in full and change met4.

No gate is left dead by this patch. Where a patch makes a gate dead, the gate
stays in place with its inputs driven.

Routing
-------

A net that lost a pin loses its wires and is routed again in full, so it must
already lie on met1 to met3, and the ECO stops otherwise (trimming only the
dead branch would lift that, and is not done). A net that only gained pins
keeps its wires, and the router adds the branch, though it may rebuild such
a net. No other net may move. The router moves the neighbours of
an ECO net whatever their wire type, so the changed nets are routed in a
scratch copy of the layout in which every other net is special wiring, which
the router keeps. Their new wires are then spliced into the base's DEF, the
router's check runs on the whole result, and a comparison with the base
counts the nets whose wiring changed. The changed nets keep to met1 to met3,
and the ECO stops if one of them has wires above met3, so via3, met4, via4
and met5 are the base's.

Sign-off of the revision has its own configuration, ``ratnagiri_csr_r2``,
with the block's limits. Its frozen check starts from the base's finished
DEF and holds the base layers, ports, pins, their order, the outline and the
clock tree, with goals of no cell added, removed, moved or resized. Masks are
compared with the base's GDS layer by layer, and no layer of the cells (li1
and below) may differ.


Speed grade 90
==============

Speed grade 90 is a faster grade of the block, ``ratnagiri_csr_s90``. It is
the block's design (three channels, nine SRAMs, the same ports, register
map and CONFIG value as revision 1) with both sample clocks 1.2 times
faster, so that the two rates keep their ratio. It keeps the block's outline
and pin order and takes the block's place on the chip, and the chip top
instantiates it as the cell ``ratnagiri_csr``. Its function is the block's,
cycle for cycle in core cycles, and it must pass the block's testbench as it
stands. The register port keeps the block's reg_clk, so a core access can be
acknowledged one reg_clk edge sooner (interface document, section Register
port); one performed after a core reset is acknowledged more than 250 ns
after core_rst_n fell, where the block's bound is 270 ns (interface document,
section Resets). Everything not given here is the block's.

Requirements
------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Block
     - Grade
   * - clk_a (mode A), period and setup uncertainty
     - 75 MHz, 13.333 ns, 0.400 ns
     - 90.0 MHz, 11.111 ns, 0.334 ns
   * - clk_b (mode B), period and setup uncertainty
     - 64 MHz, 15.625 ns, 0.469 ns
     - 76.8 MHz, 13.020 ns, 0.391 ns
   * - Hold uncertainty, OCV derates
     - 50 ps, 5% (SRAMs 10%)
     - the block's
   * - res_clk
     - the active sample clock's period and uncertainty
     - the same rule
   * - reg_clk, scan_clk, modes, corners
     - 40 ns, 50 ns, four modes, ss, tt, ff
     - the block's
   * - Port budgets
     - ADC 6.0 ns max, 1.0 ns min; result stream 5.3 ns on res_clk; register port and scan 18 ns
     - the block's, in ns
   * - Clock insertion delay, skew
     - 3.5 ns, 0.6 ns, SRAM clock pins included
     - the block's
   * - Shortest core_clk pulse in a switch
     - 6.5 ns
     - 5.417 ns (6.5 ns x 75/90)
   * - Rise/fall difference, pin to any sink
     - 0.1 ns
     - 0.1 ns
   * - Duty cycle of clk_a and of clk_b at its pin, each phase at least
     - 6.600 ns
     - 5.517 ns
   * - Static IR drop, with each SRAM at
     - 3%, 6.0 mW
     - 3%, 7.2 mW
   * - Outline, pin order, spare plan, throughput
     - the block's
     - the block's

The constraints of all four modes are the block's files. They take the two
sample clocks' periods and setup uncertainties as parameters, the block's by
default, and the grade's come from one short file that the flow, synthesis,
sign-off and the hand-off read ahead of each mode's own.

The block's testbench drives clk_a at the first clock's period, which the
grade's design description gives as 11.111 ns, but it drives clk_b at the
block's 15.625 ns in every run. The testbench is locked, so the grade's
mode B is exercised at the block's clk_b period in simulation, and its
13.020 ns period is judged by timing alone. The clock switch simulation runs
both clocks at the grade's periods.

Margins
-------

Mode A's half period is 5.556 ns against the 5.417 ns pulse, a margin of
0.139 ns. The grade keeps the block's tree and its 0.1 ns budget for the
rise and fall difference from the pin to the farthest sink, which leaves
0.039 ns for the source's own duty cycle, so each phase of clk_a must last
5.517 ns or more at the pin. That is tighter than the block's 0.067 ns, and
the chip top must deliver it. The routed switch simulation measures the
tree's share directly: its source is even, and every pulse at core_clk,
res_clk and the SRAM clock pins must be 5.456 ns or longer, the 5.417 ns
limit plus the source's share. On the block's tree the simulation reads
0.086 ns of loss at an SRAM clock pin (r25), against 0.058 ns by timing
analysis, so the simulation is the binding check.

The SRAM read data is captured a half cycle after the falling edge. In
mode A that leaves 5.556 ns less 0.53 ns (read), 0.1 ns (falling-edge
distortion), 0.6 ns (skew), 0.334 ns (uncertainty) and about 0.3 ns (wire
and setup), about 3.7 ns, against 4.7 ns in the block. Timed on release
1.3's layout against the grade's constraints, the worst read (a dechirp
buffer into its capture register) keeps 1.28 ns of setup slack in func_a at
ss, less than the estimate, because its clock pin and wires cost more than
the sum above. The kit has no slow view of the memory, so these endpoints
must keep at least 0.53 ns, the read time itself.

The 32-bit ramp addition of each rotator, about 3.9 ns with its select at
about 1 ns, has 11.111 ns less 0.5 ns (register), 0.2 ns (setup), 0.6 ns
(skew) and 0.334 ns (uncertainty), about 9.5 ns, so the NCO's one-cycle
accumulation is kept with room.

The port budgets stay in ns, so the room inside the block shrinks with the
period less its uncertainty, by 2.156 ns in mode A and 2.527 ns in mode B.
Behind the ADC input's 6.0 ns it is 4.777 ns in mode A and 6.629 ns in
mode B. The result stream's 5.3 ns counts from res_clk at its pin, which
arrives about 0.3 ns after the registers' mean at ss, so res_ready has about
5.18 ns in mode A (7.03 ns in mode B), and the outputs gain as much. The
register port runs on reg_clk and keeps the block's room.

The block's worst setup paths at 75 MHz take about 12.2 ns at ss. They are
carry chains in the rotators' frame accumulation and in the
multiply-accumulate partial sums of the filter bank, and about 1.5 ns must
come out of them.

Method
------

The gap is measured first, by sign-off's timing of release 1.3's routed
block against the grade's constraints. The flow then closes it on the
frozen RTL. Synthesis maps against the grade's period, at a higher effort,
and chooses its adder and multiplier forms for that period, and placement,
the clock tree and every repair work against the grade's constraints.

Where a class of paths can't close that way, and its report shows why, a
pipeline register goes into the RTL behind a parameter whose default
elaborates today's logic, so that the netlists of the block, the derivative
and revision 2 stay byte for byte. Its latency stays hidden at every port,
and the architecture's two limits hold. Each NCO's phase and frequency
accumulation closes in one cycle, and a tracker correction takes effect
within 256 cycles of its frame's last sample, with any added stage counted
against those 256 cycles.

Sign-off of the grade has its own configuration, ``ratnagiri_csr_s90``, with
the grade's limits, the block's project checks and the pin-order check.


Derivative with 2 KB dechirp memories
=====================================

``ratnagiri_csr4_2k`` is the four-channel derivative with its four dechirp
buffers replaced by two sky130_sram_2kbyte_1rw1r_32x512_8 macros (683.1 x
416.54 um, port 0 read and write, port 1 read only). It has eight SRAMs
instead of ten, 16 SRAM clock pins instead of 20, and 1,713,352 um2 of macros
instead of 1,907,125 um2. Its function, ports, register map, CONFIG value
(0x0000_0104), clocks, modes, corners, port budgets and targets are those of
``ratnagiri_csr4``. Spectrum values and their spacing of 32,768 cycles are
unchanged. Only the cycles at which a spectrum's headers and the drop flag
appear move, and they are given below beside the derivative's.

It answers a request for a smaller macro area (0.194 mm2 less) and a
transform engine that never shares an SRAM with the fill. It departs from the
requirements' memory plan in three points, which this section gives: eight
SRAMs instead of ten, each dechirp SRAM holding one half of every channel's
double buffer instead of one channel's two halves, and IR drop judged with
8.64 mW for each 2 KB SRAM.

The define ``CSR_DECHIRP_2K`` selects it, and implies ``CSR_FOUR_CHANNELS``.
The top cell stays ``ratnagiri_csr4``, because the chip top and the testbench
instantiate that cell at four channels. The level, its build folders and its
hand-off files carry the name ``ratnagiri_csr4_2k``. Without the define the
dechirp unit elaborates the derivative's logic, so the four released
configurations are unchanged.

Buffer organisation
-------------------

SRAM ``u_dechirp.u_half[h]`` holds half h of all four channels. Frame f of
a run has fill index j = f mod 128, as in the derivative, and channel c's
word of it is written at address 4 bitrev7(j) + c, so that the in-place
transform finds its input in bit-reversed order and bin i of channel c lands
at 4 i + c. The channel is address bits 1:0, and the bit-reversed index or
the bin bits 8:2. At any time one SRAM is filling and the other holds the four spectra being
transformed and streamed, and the two swap every 128 frames. After reset
half 0 fills first.

Because the fill and the butterfly engine never share an SRAM, the
derivative's one-word skid register and its fill pauses go. The
transforms take 28 stages of 139 cycles, 3,892 cycles, whatever the run
does.

Fill bursts
-----------

The frame sample of every channel is valid in cycle 46 after the frame's last
sample (cycle 0), as in the derivative. In that cycle the frame is decided
once: if RUN is 1, the frame is written whole. Channel 0's word and its
address go into the filling SRAM's port 0 registers at the end of cycle 46,
and the spectrum number is latched for the header. The rotators hold their
frame samples until the next frame, so channels 1 to 3 are taken from them as
they are written, and an assertion compares each with its value in cycle 46.
The channel in the port 0 address bits 1:0 counts the burst. The four words
go to port 0 of the filling SRAM in four consecutive cycles, whatever RUN
does afterwards:

.. list-table:: Fill burst (cycle 0 holds the frame's last sample)
   :header-rows: 1
   :widths: 60 20 20

   * - Event
     - Derivative
     - 2 KB
   * - Frame sample valid, frame decided (RUN sampled)
     - 46
     - 46
   * - Buffer writes: channel 0, 1, 2 and 3
     - 47, all four SRAMs
     - 47, 48, 49, 50
   * - STATUS fill index, fill half and spectrum number updated
     - end of 46
     - end of 46
   * - Swap (for j = 127), the engine's half changes
     - end of 46
     - end of 50
   * - First read of the new half taken by its SRAM
     - end of 49
     - end of 53
   * - Transforms of four channels
     - 48 to 4,083
     - 52 to 3,943
   * - Header of channel 0 on the result port (res_ready high)
     - 4,086
     - 3,946
   * - Last word of channel 3 taken (res_ready high)
     - end of 4,897
     - end of 4,757
   * - FLAGS.RES_DROP set, when a swap cuts a spectrum
     - end of 48
     - end of 52

The swap is taken at the same edge at which the SRAM takes channel 3's word,
and that SRAM takes the engine's first read at the end of cycle 53, so every
spectrum is built from whole frames. The swap is the edge at the end of the
cycle given, which the section Pipeline latencies lists as the fill write's
cycle 47 in the derivative. STATUS changes at the end of cycle 46, as in the
derivative, so a host reads either the fields from before the frame or those
from after it, never a mix. The burst writes the SRAM that the engine does
not hold, and the engine and the stream keep theirs until the swap, so the
stream of the previous spectrum reads the right SRAM in cycles 47 to 50. A new frame is
never decided inside a burst, because frame samples come 256 cycles apart.

.. list-table:: SRAM port use
   :header-rows: 1
   :widths: 24 38 38

   * - SRAM
     - Port 0
     - Port 1
   * - Filling
     - fill writes in cycles 47 to 50 of each frame, at addresses
       4 bitrev7(j) to 4 bitrev7(j) + 3, and nothing else
     - idle, but for one read issued in cycle 50 by a stream that the swap
       cuts, which the SRAM takes in cycle 51 and whose data is dropped
   * - Transformed and streamed
     - butterfly results, one word a cycle
     - butterfly operands, then the magnitude reads of the stream

Run stop, restart and resets
----------------------------

A stop is a CTRL write of RUN = 0, which changes RUN at the end of its core
bus cycle t. It acts only where RUN is sampled, in cycle 46 of each frame.
Counted from the frame's cycle 0, a stop with t of 45 or less leaves the frame
unwritten, as in the derivative, and one with t of 46 or more lets the
frame's burst finish. If the frame was j = 127, the swap then follows at the
end of cycle 50, and that spectrum is transformed and streamed as usual.
STATUS reads fill index 0 from the cycle after the stop.

A restart needs a second CTRL write. The register port takes a core access
only after the previous one's acknowledge, which rises at the fifth reg_clk
edge or later, so the two writes reach the core at least 200 ns apart, 12
cycles in mode B, and a restart never falls inside the burst that a stop let
finish. The next run refills the half that the last run left filling, from
index 0, and its spectrum numbers start at 0.

A restart must come at least 48 core cycles after the stop, in this
configuration as in every other. A frame whose sample is still in the
pipeline at the stop is written if RUN is 1 again in its cycle 46, so a
restart sooner than that can write the stopped run's last frame into the new
run's buffer, and after a frame j = 127 send a spectrum with the new run's
number 0. The RTL's fill-order assertion fires on such a frame. The interface
document (section Concurrent requests) gives the rule.

A core reset during a burst stops it. The words already written stay in the
filling SRAM and are overwritten by the next run, which writes every word of
that half before its first swap, so they never reach a spectrum. A core reset
during the transforms or the stream ends them, and res_valid drops at once,
as in the derivative. After the reset half 0 fills first, and the first
spectrum of the first run comes at that run's first swap, 128 frames after
its first frame, with spectrum number 0. A register-port reset alone does
not touch the core's CTRL.RUN, so a burst in flight completes, and the clock
switch that MODE.SEL_B's return to 0 may start only pauses core_clk between
two writes of the burst.

If res_ready is held low past the next swap, the overrun rule of the
interface document (section Overrun) applies unchanged, counted from the
swap at the end of cycle 50.

RTL
---

The change sits in ``csr_dechirp`` and ``csr_dechirp_fill`` behind the
define, and in the wrapper ``csr_sram_512x32``, which maps the macro's
active-low selects and write enable as ``csr_sram_256x32`` does. Each SRAM
has one set of port 0 registers (select, 9-bit address and data, written by
the fill burst or by the engine) on the ungated core clock, and one set of
port 1 registers and a capture register behind the dechirp gate. Read data
appears after the falling edge, 0.383 ns after it at the typical view's
smallest load (0.339 ns for the 1 KB macro) and 0.529 ns at its 27.6 fF
limit, and is registered at the next rising edge with no logic in front, so
the read keeps about 4.7 ns in mode A.

Assertions in the RTL hold the organisation. Every fill burst writes four
words, channels 0 to 3 at 4 bitrev7(j) to 4 bitrev7(j) + 3, into one SRAM in
four consecutive cycles. A swap happens only with the fourth write of a
j = 127 burst. No SRAM is written by the fill in a cycle in which the engine
or the stream selects it on either port.

The define ``CSR_DECHIRP_2K`` sets ``CSR_FOUR_CHANNELS`` in the top module's
file, and elaboration stops with an error if the dechirp unit is built with the
2 KB define at a channel count other than four.

Floorplan and power
-------------------

The outline is sized as for the derivative, from 45% utilization over the core
less the keep-out, with taps at 1.7% of the rows outside the SRAMs. Synthesis
of the frozen RTL gives 41,578 cells (6,058 registers), 434,723 um2 as scan
twins, and the eight SRAMs take 1,713,352 um2:

.. math::

   C - K = \frac{434{,}723 + 0.983 \times 1{,}713{,}352}{0.45 - 0.017}
         = 4{,}893{,}644\ \mathrm{um^2}, \qquad C = 5{,}133{,}254\ \mathrm{um^2}

At 1.4:1 that is 704 rows, 1,914.8 um, under the 1,923.02 um that the
filter-bank columns need, so the core is raised to 707 rows, 1,923.04 um, the
block's height, and the width is C over that height, 2,669.38 um (5,803
sites). The aspect ratio is 1.39.

.. list-table:: Outline
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Derivative
     - 2 KB derivative
   * - Cell area (scan twins)
     - 454,898 um2
     - 434,723 um2
   * - SRAMs
     - 10, 1,907,125 um2
     - 8, 1,713,352 um2
   * - Core
     - 2,803.24 x 2,004.64 um
     - 2,669.38 x 1,923.04 um
   * - Die
     - 2,823.48 x 2,026.40 um
     - 2,689.62 x 1,944.80 um
   * - Die area
     - 5,721,500 um2
     - 5,230,773 um2

The west and middle are the derivative's, with the filter-bank columns
centred again in the lower core. The two 2 KB SRAMs stand in one column at the
east edge, 40 um in, with the derivative's 300 um row inset:

.. list-table:: 2 KB SRAM slots (lower-left corners in die coordinates)
   :header-rows: 1
   :widths: 34 10 28 28

   * - Instance
     - Orient
     - Lower left (um)
     - Edge toward the gap (um)
   * - ``u_dechirp.u_half[0]``
     - N
     - 1,956.38, 357.06
     - top at 773.60
   * - ``u_dechirp.u_half[1]``
     - FS
     - 1,956.38, 1,171.26
     - bottom at 1,171.26

The macro's pins lie on all four edges. Port 0 has din0, wmask0, dout0 and
addr0[1:0] on the south edge and addr0[8:2], csb0, web0 and clk0 on the west.
Port 1 has dout1, clk1 and addr1[1:0] on the north, addr1[6:2] and csb1 on the
east and addr1[8:7] on the south. The south SRAM stands N and the north one
FS, mirror images across the gap. Port 0, which the fill and the butterfly
write, then faces west toward its writers, with its data at the west end of
the outer edge. Port 1's read data, clk1 and channel bits face the gap, where
the capture registers and the result stream sit. Only port 1's seven index bits
lie at the outer east corners, and their gated registers are the far sinks
that the trial tree checks. Turned the other way (FN and S), port 0 would stand
680 um further from its writers for the sake of those seven bits.

The gap between the rows runs from 773.60 to 1,171.26 um, 397.7 um, and the
result stream's 36 pins (res_data, res_valid, res_last, res_ready and res_clk)
take it as their window on the east edge. The keep-out, the other pin edges,
the routing layers and the grid are the block's.

IR drop is judged at 3% on VPWR and VGND with 6 mW for each 1 KB SRAM and
8.64 mW for each 2 KB SRAM at 75 MHz, the 6 mW scaled by the typical views'
energy per clock edge of the two macros (13.81 against 9.59).

RTL freeze
----------

The configuration's RTL and outline are frozen from commit 2288f61, after its first full
pass (run record r33) called for no RTL change. The core is 2669.38 x 1923.04 um in a die of
2689.62 x 1944.80 um (5,230,773 um2), ``CORE_SIZE`` in ``flow/settings_csr4_2k.tcl``, and the
die area is a goal of the configuration's sign-off file. The layout built with the fixed
outline equals the one that the script sized, by sha256. A later RTL change needs a reason
from a report, a review or a failing test.

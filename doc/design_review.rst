=====================================
Ratnagiri-CSR design review findings
=====================================

The plan was reviewed twice before design work, by reviewers who had no part
in it and worked from the requirements and the plan alone. Findings R1 to R11
come from the first review and S1 to S4 from the second. P1 to P4 were found
afterwards, in the reports of the first whole sign-off runs. D1 to D12 come
from the review of the four-channel derivative's plan (the specification's
section Four-channel derivative), made the same way from the requirements and
that section alone, before the derivative's layout. C1 to C4 come from the
review of the derivative's redesigned clock tree for release 1.1 (the section
Four-channel derivative, Clock plan), made by one reviewer from the
requirements and that plan alone, before the tree was laid out. B1 to B3 come
from the review of the block's change to the same tree for release 1.2 (the
sections Clock distribution and Four-channel derivative, Clock plan), made by
one reviewer from the requirements and the changed plan, after the trial trees
and before the block's layout. E1 to E7 come from the review of the spare
cells and of the metal-only ECO method for revision 2 (the sections Floorplan,
Spare cells and Revision 2 by metal-only ECO, and the interface document's
section on revision 2), made by one reviewer from the requirements and the
changed plan, after the first ECO trial and before the release run. G1 to
G12 come from the review of speed grade 90's plan (the specification's section
Speed grade 90), made by one reviewer from the requirements and the changed
plan, after the gap run on release 1.3's layout and while a first trial
layout of the grade was built, and before the grade's first layout that keeps
the block's pins (G4). M1 to M6 come from the review of the plan for the
derivative with 2 KB dechirp memories, made by one reviewer from the
requirements, that configuration's locked limits and the project as it
stood, and N1 onward from a second review of the specification's section
Derivative with 2 KB dechirp memories, made by another reviewer from the
requirements and the specification alone, before the RTL. Each row gives the case
that fails, the fix now in the specification (or the reason for none), and the
test or run that covers it, with the result of its last run. Where that run
has not been made yet, the row names the run that will cover it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 26 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The bank paired sample k of a frame with h[k + 256m], but that sample
       is 255 - k samples older than the frame's last, so every 256-tap block
       ran backwards. A tone 0.25 bin off centre lost 4.2 dB and one 1.25
       bins off was only 13 dB down. Bin-centred tones hide this.
     - high
     - Pair it with h[255 - k + 256m]. Port 1 reads address 255 - k for taps
       0 to 3, port 0 reads address k for taps 4 to 7 with the halves swapped.
     - model checks test_r1_filter_bank_matches_direct_form and
       test_r1_reversed_taps_caught; bench run offbin (a tone 1.25 bins off a centre,
       every word against the model)
     - passed
   * - R2
     - With the NCO advancing by its whole frequency every cycle, a symmetric
       prototype cancels itself half a bin off centre (-46.6 dB), so a
       tracked chirp fades once per bin crossing.
     - high
     - Twiddle by whole bins per cycle, and apply the fraction once per frame
       as a frame-phase rotation.
     - model checks test_r2_chirp_keeps_prototype_response and
       test_r2_whole_frequency_nco_caught; bench run workload (a chirp across bins,
       every word against the model)
     - passed
   * - R3
     - The dechirp clock gate closed when no transform or stream was running,
       which dropped the fill writes from frame 19 to 127 and stopped the
       frame counter, so the next swap never came.
     - high
     - Run the fill path and the frame counter on the ungated clock, and open
       the gate for a fill write too.
     - RTL assertion a_fill_write_lands in every bench run; bench run workload over
       two spectra
     - passed
   * - R4
     - Taking tap 0 from the history SRAM forces frame f - 1 to be computed
       during frame f, which puts the frame sample 265 cycles or more after
       its last sample, past the 256-cycle limit for a correction.
     - medium
     - Take tap 0 from the input register and discard the oldest slot's
       read. Corrections now land 71 to 119 cycles after the frame's last
       sample with three channels (143 with four).
     - RTL assertions a_correction_latency and a_correction_before_frame_end in every
       bench run
     - passed
   * - R5
     - The four largest bins are not the four strongest echoes. With echoes at
       bins 20.5, 45, 70 and 90 they are bins 20, 21, 45 and 70, one echo
       twice and the fourth lost.
     - medium
     - Report the four largest peaks, a peak being at least its left
       neighbour and greater than its right, wrapping at the ends.
     - model checks test_r5_every_echo_reported_once and test_r5_largest_bins_caught;
       bench run workload (an echo between delay bins)
     - passed
   * - R6
     - core_rst_n cleared the mux, so core_clk stopped, and the core's reset
       synchronizer then waited for edges that never came. Every core access
       hung. Resetting to an enabled side instead gave a 0.19 ns runt in
       mode B.
     - high
     - Reset the mux to both sides off through its own synchronizers on clk_a
       and clk_b, release the core two edges after the clock restarts, and
       state the restart latency, minimum length and first accepted transfer.
     - bench runs reset_core, reset_reg and reset_both (minimum lengths, an access in
       the first cycle after release, random start); switch simulation with a core
       reset among 1,000 switches
     - passed, on the synthesized and the routed netlist
   * - R7
     - At the slow corner the port buffer, mux2, gate and or2 delay the
       falling edge about 0.5 ns more than the rising one, so mode A's low
       phase is 6.1 to 6.2 ns in every cycle, under the 6.5 ns minimum.
     - high
     - Combine the gated clocks with clock inverters and a NAND, add scan_clk
       as a third gated input, keep or2 and mux2 out of the clock path, and
       budget 0.1 ns of rise and fall difference to the farthest sink.
     - switch simulation with ss and tt delays, pulses measured at core_clk, res_clk
       and every SRAM clock pin; again on the routed netlist
     - passed on the routed netlist (shortest 6.601 ns low at res_clk, 6.589 ns at an
       SRAM clock pin, ss, r14)
   * - R8
     - The first clock plan's four-cell root (1.0 to 1.2 ns) and repeaters
       every 400 um (2.6 ns or more over 4.2 mm) came to 3.8 to 4.4 ns of
       insertion delay against 3.5 ns.
     - high
     - A three-cell root (0.85 ns), clkbuf_16 repeaters about 1 mm apart on a
       double-width trunk (1.75 ns) and two leaf levels (0.6 ns), 3.4 ns
       derated. A trial tree is measured at the floorplan, which is changed
       if it reads over 3.3 ns. The first trial tree, left to the tree
       builder at four channels, read 5.07 ns from clk_a, over the 3.3 ns
       floorplan budget, so a scripted trunk was added. It places the
       repeaters from the mux to a hub at the centre of the core, with branch
       drivers at the hub feeding taps among the sinks, and the tree builder
       then balances the leaves below each tap.
     - trial clock tree and its latency check (make trial-cts); the same check on the
       built tree
     - passed: trial tree 3.078 ns (r04), routed tree 3.281 ns from clk_a and 3.333 ns
       from clk_b with 0.359 ns of skew at ss (r14)
   * - R9
     - Chains stitched by location from the north-edge scan pins began or
       ended in the register block, whose scan_clk arrives about 2.8 ns
       before the core tree's mean, against 1.5 ns allowed at port registers.
     - medium
     - Start and end every chain on a core-tree register, keep register-port
       registers inside chains behind lockup latches, and put scan_clk at the
       west end of the north edge.
     - scan stitching report and scan shift simulation (make scan-sim); sign-off's
       clocks check in shift
     - passed: stitching, shift simulation and sign-off's clocks check in shift
   * - R10
     - With unrotated SRAMs, dout lay 145 to 340 um from the channel, and a
       capture register there loaded the pin with 25 to 55 fF against
       27.6 fF.
     - low
     - Place the capture registers, or one buffer per bit, beside the pins and
       keep the soft blockages off those stretches.
     - sign-off's electrical check
     - passed (sign-off's electrical check)
   * - R11
     - Sign-off divides the cell and macro area by the whole core, keep-out
       included, so the planned 45% reads 43.0% there.
     - low
     - None. The keep-out is not the block's area, so the project's own
       script measures utilization without it, and the README gives both
       figures.
     - the floorplan check script (make check-floorplan), in CI
     - passed (45.5% over the core less the keep-out, 43.3% over the whole core, r14)
   * - S1
     - The per-cycle twiddle used FREQ's bin truncated. A signal at 40.9 bins
       then sits 0.9 bin from the centre of bin 40, in the prototype's
       stopband (about -105 dB), and the channel loses it.
     - high
     - Round the bin, (FREQ + 2^23) >> 24. The signal is then 0.1 bin from
       bin 41, and the frame phase takes the remaining -0.1 bin.
     - model checks test_rounded_bin_passes_tone and test_truncated_bin_caught; bench
       runs workload and switch, whose chirps cross the upper half of bins, every
       word against the model
     - passed
   * - S2
     - The result stream was launched on core_clk, which never left the
       block. A receiver clocked by clk_a or clk_b takes a word twice, or
       misses one, when the core switches between them.
     - high
     - Add the res_clk output at the east edge, driven by a clock buffer in
       the result stream unit from the core clock beside the result
       registers, and time the res_* ports from the tree's mean arrival,
       which res_clk carries out.
     - bench run switch, whose stream monitor runs on res_clk and compares every word
       across the switch; port timing against res_clk at its pin (P4)
     - passed: bench run switch, and the res_* port timing in sign-off (r14)
   * - S3
     - At the start of a run the history SRAMs still hold samples from
       before it, so the first seven frames mix in old data, and the tracker
       steers the NCOs by them.
     - medium
     - Force tap m to zero while the run's frame f < m, and hold the tracker
       until frame 8, the first whose predecessor has full history.
     - bench run offbin from a random start state, SRAM contents included, every word
       against the model from frame 0
     - passed
   * - S4
     - No mode times scan capture. In capture both clock trees run on
       scan_clk, so the crossings between the register port and the core
       become paths on one clock, and they can race while their functional
       exceptions hide them.
     - medium
     - A capture SDC with test_mode = 1, scan_en = 0, both trees on scan_clk
       and no exceptions between the register port and the core, closed on
       the same database. The register tree arrives about 0.8 ns before the
       core tree in test mode, and the hold paths across them (for example
       xfer_we into cb_we) meet by 0.96 ns at ss (r10).
     - sign-off's timing checks in mode capture
     - passed: setup +9.487 ns at ss, hold +0.112 ns at ff worst (r14)
   * - P1
     - The tree met the 0.6 ns skew limit by 0.01 ns with sign-off's
       parasitics, and missed it with the hand-off SPEF (0.608 ns). The
       hand-off extraction left out the kit's via resistances and used
       another extraction engine.
     - medium
     - Hand off sign-off's own SPEF, extract for the ECO rounds as sign-off
       does, and put a clock buffer ahead of every tap more than 0.35 ns
       before the latest, in two ECO rounds on the routed layout.
     - make routed-latency (sign-off's parasitics) and make
       routed-latency-layout (the layout tool's extraction)
     - passed: 0.359 ns with sign-off's parasitics, 0.423 ns with the
       layout tool's, at ss (r14)
   * - P2
     - CI proved only the synthesized netlist, while the last netlist of the
       CI flow is the placed one, with scan chains, port and repair buffers
       and rebuilt logic.
     - medium
     - Prove the placed netlist too, with test_mode and scan_en held low and
       scan_out taken off both sides.
     - make equiv-placed in CI; make equiv-test, which must not pass a copy
       with one changed gate
     - passed (about 15 s); the planted fault ends NOT-EQUIVALENT
   * - P3
     - The CI check held the placed design to the floorplan but not to the
       scan targets.
     - low
     - Trace the eight chains in the placed DEF: lengths, core-tree ends, a
       lockup latch at every change of clock tree and none elsewhere.
     - make check-floorplan in CI; make check-floorplan-test, with a lockup
       latch bypassed
     - passed; the bypassed latch fails the check
   * - P4
     - The integration notes had the receiver time the result stream against
       res_clk, while the SDCs counted the 5.3 ns from core_clk's mean
       arrival at the registers, so the two disagreed by res_clk's own delay
       to its pin.
     - medium
     - Give the result stream's delays against res_clk, the generated clock
       on its port, so that they count from that pin, and report res_clk's
       arrival there against the registers' mean.
     - sign-off's timing checks in func_a and func_b; make routed-latency
     - passed: res_clk at its pin 0.179 ns after the registers' mean at ss
       (r14)
   * - D1
     - The 3.3 ns trial gate keeps 0.200 ns below the 3.5 ns limit, less than
       the block's own growth from trial to routed tree (0.212 ns from
       clk_b). A trial at 3.29 ns passes and routes to about 3.50 ns.
     - medium
     - The derivative's trial gate is 3.25 ns, on the trial and the built
       tree. The routed checks at 3.5 ns stay as the second stop.
     - the trial tree's judge at 3.25 ns (make trial-cts with
       DESIGN=ratnagiri_csr4), make cts-latency, make routed-latency
     - passed: the first trial read 3.504 ns from clk_b and failed the
       judge (r15). The kept trial read 3.217 ns, the built tree 3.205 ns,
       and the routed tree 3.328 ns with sign-off's extraction and 3.391 ns
       with the layout tool's (r16)
   * - D2
     - The tap counts broke the plan's limit of 32 sinks a tap (393 tracker
       sinks on 12 taps, 1,165 dechirp sinks on 36), and the block's counts
       did too.
     - medium
     - State the trunk script's rule. Each tree's sinks are shared among
       round(N / 32) taps of 32 or 33, and a tap that spreads over 450 um is
       split in two.
     - the trunk script's report of sinks and taps for each tree, in the
       derivative's trial tree
     - as stated: 393 tracker sinks on 12 taps, 1,165 dechirp sinks on 34
       taps at 34 a tap, and 4,607 ungated sinks on 173 taps after the
       splits (r15)
   * - D3
     - The growth of the insertion delay was too low. At the plan's own
       1.9 ps/fF a region driver's 7.5 fF costs 14 ps, not 1.5 ps, the cost
       per millimetre did not match the stated wire, and the added taps were
       left off the group drivers' loads.
     - medium
     - Charge each whole net on the latest path and each added input, with
       the block's measured 0.17 fF/um of trunk wire. The spine halves are
       separate nets, so the east half's driver sees only its own 94 um. The
       estimate grows by 0.10 ns (3.22 ns trial, 3.43 ns routed, from clk_b),
       and by 0.20 ns if a dechirp group driver carries an eighth tap, so the
       derivative takes smaller dechirp groups from its first trial.
     - the trial tree's judge at 3.25 ns; make routed-latency and make
       routed-latency-layout at 3.5 ns, on the derivative
     - estimate 0.28 ns low: the trial at the block's settings read
       3.504 ns from clk_b (r15). With the tree changes of r15, 3.217 ns on
       the trial, 3.328 ns routed with sign-off's extraction and 3.391 ns
       with the layout tool's (r16)
   * - D4
     - The limits table left out four targets that sign-off does not
       measure: skew within 0.6 ns with the SRAM clock pins, insertion delay
       within 3.5 ns, the switch simulation's 6.5 ns pulse and the 45%
       starting utilization.
     - medium
     - A table of those targets, each with the project's check that
       measures it.
     - make routed-latency, make routed-latency-layout, make switch-sim, make
       switch-sim-routed and make check-floorplan, each with
       DESIGN=ratnagiri_csr4
     - passed in r16: routed-latency, routed-latency-layout,
       switch-sim-routed and check-floorplan. make switch-sim passed at four
       channels in r19 (shortest pulse 6.633 ns, res_clk low at ss)
   * - D5
     - The outline followed the derivative's synthesis and joined the limits
       only at the first placement, though the requirements fix it at RTL
       freeze and the derivative's RTL is frozen.
     - medium
     - The outline is fixed now, a core of 2,803.24 x 2,004.64 um (die
       5,721,500 um2), set for the derivative's first floorplan and
       placement; the die-area goal stands in the specification's limits
       for the derivative. A synthesis that would move it is an architecture change,
       reviewed again.
     - make check-floorplan with DESIGN=ratnagiri_csr4 (core size), in CI;
       sign-off's die-area goal
     - passed: the placed core is 2,803.24 x 2,004.64 um (check-floorplan,
       in CI and r16), and the die area of 5,721,500 um2 meets sign-off's
       goal (r16)
   * - D6
     - The switch simulation was named only on the routed netlist, without
       switches in both directions or the read-back of registers and
       coefficients.
     - medium
     - State both runs as the project makes them, on the synthesized netlist
       and on the routed one with sign-off's parasitics, each at ss, tt and ff
       with 1,000 MODE writes alternating between clk_b and clk_a at random
       phase, and MODE, every written register and all 1,024 coefficients
       read back.
     - make switch-sim and make switch-sim-routed, with
       DESIGN=ratnagiri_csr4
     - make switch-sim-routed passed at ss, tt and ff, shortest pulse
       6.586 ns, every register and coefficient read back (r16). make
       switch-sim passed on the synthesized netlist at ss, tt and ff in r19,
       shortest pulse 6.633 ns (res_clk low at ss), every register and
       coefficient read back
   * - D7
     - The limits said signals up to met4 and supply on met5, while the grid
       has met4 straps too.
     - medium
     - Signals on met1 to met4, supply on met4 and met5.
     - make check-floorplan with DESIGN=ratnagiri_csr4 (routing layers), in
       CI; sign-off's routing check
     - passed: check-floorplan (r16), and sign-off's routing check with no
       net above met4 and no supply above met5 (r16)
   * - D8
     - The block's 8.8 mV was said to come from the same formula, which at
       the measured 63 mA gives 10.5 mV. 8.8 mV belongs to the planned 53 mA,
       and the block's south straps then drop 27.7 mV, not 23 mV.
     - low
     - Give the block's 10.5 mV beside the 10.6 mV measured, and 27.7 mV for
       its south straps. The derivative's 12.5 and 34 mV stand.
     - sign-off's static IR check in make signoff with
       DESIGN=ratnagiri_csr4
     - passed: 11.9 mV (0.66%) on VPWR and 11.4 mV (0.63%) on VGND,
       against the 12.5 mV estimate (r16)
   * - D9
     - The register port's window was said to lie above the middle band, but
       its centre (x 1,411.74) is 18.4 um west of it, over pfb_east.
     - low
     - Correct the sentence. The window stays centred on the edge, as in the
       block, and covers the whole middle band and most of pfb_east.
     - the derivative's pin order, written from its own layout (make
       pin-order with DESIGN=ratnagiri_csr4)
     - written from the layout of r16 (doc/pin_order_csr4.rst). The register
       port's pins lie from x 1,011.77 to 1,768.47 um, inside the centred
       window
   * - D10
     - About 51,700 placed cells was said to follow from the block's 6,799
       added cells, but 43,594 + 6,799 = 50,393.
     - low
     - Say that it is scaled by the block's ratio of placed to synthesized
       cells (43,432 / 36,633 = 1.186).
     - sign-off's cell count on the derivative's placement
     - measured: 54,530 placed cells (r16), 5% over the scaled figure and
       under the 80,000 limit
   * - D11
     - The longest hold of res_ready (31,961 cycles) could not be
       recomputed, since 32,768 - 811 = 31,957, the cut rule and the span of
       a late stream were not stated, and no hold at the limit and one cycle
       past it was simulated.
     - low
     - None for the figure, which is dropped. The section gives the 811
       cycles that the stream needs with res_ready high and points to the
       interface document's rule for a cut (section Overrun).
     - bench run backpressure at four channels (sign-off's bench check, make
       function with DESIGN=ratnagiri_csr4), in CI
     - no limit is claimed. The backpressure run passed at four channels on
       the RTL and on the synthesized and routed netlists (r16), and in CI
   * - D12
     - "Without the define its RTL text is unchanged" is not true, because
       preprocessor lines were added to the top module.
     - low
     - Say that the preprocessed design is unchanged, and show the
       three-channel build unchanged by the checksums of its synthesized
       netlist, DEF and GDS against the 1.0.1 release run.
     - checksums of the three-channel netlist, DEF and GDS against those of
       the 1.0.1 release run
     - passed: built from the derivative's sources, the block's synthesized
       netlist, DEF, GDS and routed netlist have the sha256 sums of r14
   * - C1
     - The plan said six stages and an even count of inversions, but read
       along one path the feed's new pair gives three feed inverters and an
       odd count, so the sinks would take the falling edge of clk_a and
       clk_b (result stream about -3.1 ns in mode A). Read as two inverters
       in series, the pair adds a stage of about 0.27 ns.
     - high
     - The pair is two inverters in series, so the feed has four and the
       count stays even. The plan now lists the cells of both kinds of path
       (eight after the NAND) and the pair's cost as the trials measured it
       (about 0.1 ns, trials t41 and t42). The trial's judge already fails a
       sink whose rising edge does not follow the clock pin's rising edge,
       since the table then has no rising edge for it.
     - make trial-cts (every sink's rising edge from the pin's), sign-off's
       slack check in both functional modes
     - passed: every sink's rising edge follows the pin's on the trial and
       built trees (r18, r19), and sign-off's slack check passed in all four
       modes on the routed tree (r19)
   * - C2
     - The copies of the clock gates exist only in the layout's netlist. The
       synthesized-netlist simulations and the equivalence proof of the
       placed netlist never see them, and an equivalence check of the final
       netlist must map each copy's latch.
     - medium
     - The copies stay in the layout, so that the block's RTL and build do
       not change. The routed netlist is checked as well: the reset check
       and the scan shift run on it (new targets reset-check-routed and
       scan-sim-routed, in the project's checks), the switch simulation
       already did, and sign-off's equivalence and RTL checks compare it
       with the synthesized netlist and the RTL.
     - make reset-check-routed, scan-sim-routed, switch-sim-routed;
       sign-off's equiv and rtl checks
     - passed: sign-off proved 6,247 of 6,247 registers' next states equal to
       the synthesized netlist and passed its RTL check, and the routed
       reset check, scan shift (8 chains) and switch simulation passed
       (r19). The routed reset check counts scan_out as data, since chain 0
       ends on a register without a reset
   * - C3
     - At 75 MHz only 0.167 ns lies between the half period and the 6.5 ns
       pulse. With 0.1 ns to the tree and 0.075 ns of fall-less-rise in the
       mux's NAND the pulse could be 6.49 ns at ss.
     - medium
     - None to the budget. The 0.1 ns rise/fall limit is measured from the
       clk_a or clk_b pin, so the mux and its NAND are inside it, and the
       pulses are measured at core_clk, res_clk and every SRAM clock pin by
       the switch simulations of both netlists at ss, tt and ff.
     - make trial-cts and the routed checks (fall less rise from the pin);
       make switch-sim and switch-sim-routed
     - passed: shortest pulse 6.633 ns on the synthesized netlist and
       6.585 ns on the routed one (res_clk low, ss), and fall less rise
       within -0.062 to +0.049 ns from the pin with sign-off's extraction
       (r19)
   * - C4
     - The feed stages carry more than the stated 0.21 to 0.25 pF (0.313 pF
       for the first stage by the plan's own 0.42 pF), which would put about
       0.36 ns at the pair, near the trial's 0.40 ns.
     - low
     - The plan now gives the stage loads measured on the built tree:
       0.216 pF on the first stage and 0.282 pF on the second half, with
       0.24 and 0.30 ns at ss. The split stays at half the feed, where the
       two stages are nearly equal.
     - make trial-cts (largest transition at ss)
     - measured: 0.216 and 0.282 pF, 0.24 and 0.30 ns at ss on the built
       tree, 0.365 ns routed with sign-off's extraction (r19)
   * - B1
     - The block still gated its trial and built tree at 3.3 ns, 0.2 ns under
       the limit, though the derivative's routed tree had grown 0.243 ns over
       its trial with the layout tool's extraction (r20). A block trial at
       3.28 ns would pass and route to about 3.52 ns. The derivative's
       3.25 ns gate left 7 ps against that growth.
     - medium
     - One pair of gates for both configurations, the 3.5 ns limit less the
       most that the routed tree grew over the trial and over the built tree
       under either extraction in r21: 3.24 ns on the trial (0.252 ns of
       growth) and 3.36 ns on the built tree (0.138 ns).
     - make trial-cts and make cts-latency for both configurations, then
       make routed-latency and routed-latency-layout
     - passed (r23): trial 3.163 and 3.197 ns from clk_b (block,
       derivative), built tree 3.271 and 3.341 ns, routed 3.317 and 3.450 ns
       with sign-off's extraction and 3.210 and 3.353 ns with the layout
       tool's
   * - B2
     - The 0.5 ns clock-path limit was set in the shared SDC before scan_clk
       and res_clk exist, so in shift and capture the 1,400 um scan_clk
       route from its north-west pin to the mux was held only to the 1.0 ns
       data limit.
     - low
     - Each mode's SDC sets the clock-path limit after all of its clocks are
       created.
     - sign-off's electrical check in shift and capture
     - passed in both configurations (r23), with the clock-path limit set in
       each mode after its last clock
   * - B3
     - The specification still gave the block's 1.1 tree in several places:
       the margins at the head of the derivative's clock plan, the trunk
       table, the reason for the gate copies, the block's taps at sign-off,
       and an insertion-delay budget of four clkbuf_16 that neither tree has.
       r21, which the plan cited, did not exist yet.
     - low
     - Each place now gives the 1.2 tree or is marked as release 1.1's; the
       insertion-delay budget is derived again along the latest sink's path of
       each built tree, and r21 holds the trials.
     - reading against r21 and the release run
     - done: the trunk table and the insertion-delay tables take their 1.2
       figures from the release run r23
   * - E1
     - The reach costed both legs of a patch at the spare mux's drive, but the
       leg out is driven by the tapped gate, which can't be resized. The first
       trial tapped an o21ai_0 over 175 um: 2.37 ns of slew at ss and 43.8 fF
       against its 26.6 fF, and drove four muxes from a nor2_2 (110.9 fF
       against 86 fF).
     - high
     - The reach is given for each kind of driver, and the ECO script refuses
       a tap that its driver can't carry (none behind size 0, 90 um behind
       size 1, 200 um behind size 2, 300 um behind a register output). Run
       start now goes through a spare buffer to the muxes, and each flag's
       mux taps the flag's own output.
     - make eco-tap-test (a size-0 tap and a far size-1 tap must be refused);
       sign-off's electrical check of revision 2
     - tap test passed; sign-off's electrical check of revision 2 passed in
       the release run r26, with no pin over its slew, capacitance or fanout
       limit in any mode or corner (worst slew at ss 0.967 ns against 1.0 ns,
       at a gate of the base's logic)
   * - E2
     - A net that loses a pin is routed again in full, which would delete its
       met4 and via3 (794 of the base's scan hops carry them, so a spare
       flop's splice would hit one), and the ECO only checked the new wires.
     - medium
     - The ECO stops if a net that loses a pin has wires above met3, and a
       splice must use a hop on met1 to met3. Trimming only the dead branch
       is not done.
     - the ECO stage's check, and sign-off's frozen layer items via3 and met4
     - revision 2 touches no such net; in the release run r26 the frozen
       items layer/via3 and layer/met4 passed with 0 changes, as did via4,
       met5 and the clock tree
   * - E3
     - A leg of 350 um on met3 into one small gate input breaks met3's antenna
       ratio (about 3,520 against 2,780), and a metal-only change can't add a
       diode.
     - medium
     - A leg into one small input keeps its met3 under about 250 um, and the
       rest goes on met2.
     - the antenna check in the ECO's routing and finish steps, and sign-off's
     - 0 antenna violations in the ECO (the longest leg has 126 um of met3)
   * - E4
     - The reach loop stopped at 315 um, but moving the clusters onto logic
       and legalizing them can add 40 um or more, so a register could end past
       350 um and stop the placement.
     - low
     - The rule runs again on the legalized clusters against 350 um, adding a
       cluster at a time.
     - the placement stage and make check-floorplan on both configurations,
       and make spare-reach-test with the block's first pass planted at
       400 um
     - no cluster added in either release layout (326 and 344 um), and two
       in the planted run, from 445 to 326 um, which passed the floorplan
       check (r28)
   * - E5
     - The interface gave a revision 2 CONFIG value for the derivative, which
       has no revision 2, and did not mark the register map's CONFIG values
       as revision 1's.
     - low
     - The derivative stays at revision 1 (0x0000_0104), and the map says so.
     - the patched testbench's CONFIG check; the derivative's own bench
     - done
   * - E6
     - FLAGS after a run start still counts an overrange between the CTRL
       write and the run's first sample, up to 257 cycles later, which the
       interface's wording hid.
     - low
     - The interface says so.
     - reading
     - done
   * - E7
     - A taken spare flop is on a chain, which the floorplan check forbids,
       and a splice into a long chain breaks its balance rule.
     - low
     - The floorplan check holds the base's placement only. An ECO layout is
       judged by its sign-off, scan shift and reset check, and a splice goes
       into the shortest chain of its tree near the spare.
     - scan-sim-routed of any ECO that takes a spare flop
     - no spare flop taken in revision 2
   * - G1
     - The plan costs the ramp at about 3.9 ns with 1 ns of select, against
       9.5 ns. The block's own worst path of release 1.0.1 was this update,
       from u_pfb.br_k[2] to g_rot[2].u_rot.freq[31] at +0.880 ns in func_a
       (r14). It spends 0.83 ns in clock to Q, 2.0 ns decoding the last branch
       and fanning it out to the rotators, 8.3 ns in the operand select and a
       32-bit carry chain with two fa_1 cells, and 0.645 ns in setup, and its
       launching tap is 0.52 ns late, of which 0.25 ns comes back as
       reconvergence credit. That is 12.05 ns, which misses the grade's
       11.111 ns less 0.334 ns by 1.28 ns. It is also the one class that may
       not take a pipeline register, so the plan's fallback can't close it.
     - high
     - Budget the NCO from that path. Decode the frame's last branch a cycle
       early into a register in each rotator, which moves no event and leaves
       only FREQ, its select and the adder in the cycle, and map the 32-bit
       FREQ, SWEEP and frame-phase additions as carry-lookahead adders. The
       specification states that the one-cycle rule covers the accumulation
       from register to register, not its control, so a registered select
       term is allowed. The change goes behind the grade's own define (G7).
     - sign-off's timing slack in func_a at ss at the freq and sweep
       endpoints of every rotator, with RTL assertions a_correction_latency
       and a_correction_before_frame_end and bench runs workload and switch
     - no RTL change: the grade's synthesis and flow met it, and the NCO
       class reads +0.800 ns in func_a at ss on the grade's layout (r29)
   * - G2
     - The plan keeps about 3.7 ns of the 5.556 ns half period after the SRAM
       read, charging 1.53 ns to the path (0.53 ns read, 0.1 ns falling-edge
       distortion, 0.6 ns skew, 0.3 ns wire and setup). The block's report
       shows more. In
       shift at ss the worst SRAM read, a dechirp SRAM into its capture
       register, meets by +19.95 ns in a 25 ns half period with 1.5 ns of
       uncertainty (r14), so it takes 3.55 ns from the SRAM's falling clock
       edge. In the grade's mode A that leaves 5.556 ns less 0.334 ns and
       3.55 ns, which is 1.67 ns. The 0.53 ns read rests on the typical-only
       view, and a read twice as slow at ss would leave about 1.1 ns. Nothing
       can come out of this path, because the register already stands at the
       pins with no logic in front of it.
     - medium
     - Take the SRAM read slacks from the run that measures the gap (release
       1.3's layout against the grade's constraints, func_a at ss), derive
       the margin from them and say what makes up the 3.55 ns. Require at
       least 0.53 ns of setup slack on these endpoints, the SRAM's own read
       time, because the kit has no slow view of the memory.
     - sign-off's timing slack in func_a and func_b at ss at the SRAM capture
       registers of the filter bank and the dechirp unit
     - measured: the worst SRAM read keeps +1.276 ns on release 1.3's
       layout against the grade's constraints and +1.834 ns on the grade's
       layout, over the 0.53 ns now required (r29)
   * - G3
     - The 0.08 ns share for the rise/fall difference is already spent on the
       block's tree as the switch simulation reads it. On release 1.2's
       routed block the routed switch simulation at ss gives a 6.580 ns low
       pulse at an SRAM clock pin from a 6.666 ns source low phase (r22, and
       again on revision 2's run of release 1.3's tree, r25), a loss of
       0.086 ns, while make routed-latency read 0.060 and 0.058 ns on the
       same layouts. The derivative's res_clk loses 0.093 ns (6.573 ns, r22
       and r26), and routed-latency does not judge res_clk at all. With the
       block's tree the grade's pulse is 5.555 ns less 0.086 ns, 5.469 ns,
       and from a source at the plan's own 0.059 ns allowance it is 5.410 ns,
       under 5.417 ns. Neither check sees this. routed-latency reads about
       0.06 ns against 0.08 ns, and the switch benches drive clk_a at 5.556
       and 5.555 ns, so they pass any loss under 0.138 ns.
     - high
     - The switch simulations take the allowance off the source, with clk_a
       at 5.497 ns high and 5.614 ns low for half the switches and the
       reverse for the rest, and keep the 5.417 ns limit at core_clk, res_clk
       and every SRAM clock pin, so that they judge the share of the mux and
       the tree as simulated. routed-latency also judges res_clk at its pin
       against 0.08 ns. The integration notes state what the chip top must
       deliver at the clk_a pin, each phase 5.497 ns or longer. The mux alone
       takes about 0.06 ns (r04), so a grade tree that fails is changed at its
       gate and stage loads before the layout goes on.
     - make switch-sim and make switch-sim-routed at ss, tt and ff, and make
       routed-latency, each with DESIGN=ratnagiri_csr_s90
     - fixed differently: the grade keeps the 0.1 ns tree budget, the
       source's share is 0.039 ns (each clk_a phase 5.517 ns or more, in
       the integration notes), and the switch simulations hold every pulse
       to 5.456 ns from an even source: 5.522 ns synthesized and 5.463 ns
       routed at ss (r29). routed-latency now judges res_clk at its pin
       against the same 0.1 ns and fails a planted 0.2 ns lag
       (routed-latency-test); on release 1.4's layouts res_clk reads
       +0.040 ns at worst, the grade's in func_a at ss (r32)
   * - G4
     - The grade must keep the block's pin order, but the order is an output
       of the layout. The floorplan fixes only each group's edge and span, and
       the pin placer orders the bits from the netlist that it is given. When
       release 1.2's synthesis changed the netlist, the bits within every
       group took a new order and the derivative's groups moved by up to
       49 um (r23). The grade's netlist is synthesized for another period at
       a higher effort, so its pins will move too, and nothing compares them.
       check-floorplan holds the edges only, the grade's limits hold only the
       die area, and make pin-order for the grade writes its order over the
       block's pin order document.
     - high
     - The grade's floorplan places every signal pin at the position and on
       the layer of the block's release 1.3 layout, read from that layout's
       finished DEF. check-floorplan with the grade compares every pin of the
       placed and the finished layout with the block's, and make pin-order for
       the grade compares instead of writing.
     - make check-floorplan with DESIGN=ratnagiri_csr_s90 in CI, the same
       comparison on the finished DEF, and make pin-order for the grade
     - fixed: the grade copies the block's pins from the block's
       floorplan, and make pin-order-check (with a planted moved pin)
       compares its pin order with the block's document; passed (r29)
   * - G5
     - The grade leans on repair to take about 1.5 ns out of whole classes of
       paths, but the flow repairs setup only where a path misses and only up
       to 0.0 ns, on placement and global-route estimates. Detailed routing,
       sign-off's extraction and the ECO rounds all come after the last setup
       repair. The ECO rounds put a clock buffer ahead of every tap more than
       0.35 ns early without looking at setup, and r14's worst path carried
       0.55 ns of such delay on its launching tap. Hold repair at ff also adds
       its buffers after setup repair. The derivative's trial R4, repaired on
       its failing paths only, routed to -0.135 ns (r21). At +0.7 ns of slack
       the block never depended on this, but in the grade every repaired path
       leaves the route stage at about 0 ns, and sign-off is the first check
       to see what it loses later.
     - medium
     - The grade's settings repair setup to a margin of 0.2 ns, above R4's
       loss. The ECO rounds time setup at ss before they keep a tap delay, and
       a tap that launches a path with less slack than the delay is balanced
       from the capture side instead, as r14 proposed.
     - sign-off's timing slack in func_a and func_b at ss and hold at ff on
       the grade, and the slack reports of the route stage and the ECO rounds
     - not changed: sign-off reads +0.661 ns in func_a and +0.107 ns of
       hold at ff on the grade, against +0.596 ns at the route stage (r29)
   * - G6
     - The plan names two classes and about 1.5 ns. The records show more
       paths of the same RTL over the grade's 10.777 ns (11.111 ns less
       0.334 ns): the NCO update of G1 (12.05 ns, r14), rotator 2's cosine
       mixer multiplier (12.02 ns at +0.909 ns, r14), the butterfly's complex
       multiply (12.19 ns at +0.741 ns in the derivative, r16) and the sum of
       acc_i and acc_q into u_frame.pair (12.78 ns at +0.154 ns in the
       derivative, r22), which would miss by 2.0 ns. The frame accumulators
       that the plan names (acc_i and acc_q, 27 bits) are loops that must give
       a result every cycle, as are the 44-bit shift-and-add partial of the
       frame rotation and FREQ, SWEEP and the frame phase, so a pipeline
       register can't split them without changing the cycle counts.
     - medium
     - The gap run lists every class with its deficit and its remedy. A
       pipeline register goes only into forward paths (the adder tree, the
       mixer and butterfly multipliers, the pair sum). The loops get a faster
       adder form or a carry-save accumulator resolved outside the loop, and
       the NCO gets the change of G1.
     - sign-off's timing slack in func_a at ss on release 1.3's layout against
       the grade's constraints, then on the grade's layout
     - measured: seven classes failed on release 1.3's layout, all met on
       the grade's (r29); no pipeline register was needed
   * - G7
     - The pipeline register sits behind a parameter whose default is today's
       logic, but nothing can set that parameter for the grade. The grade's
       design description names the top without parameters (it can give
       defines, as the derivative's does), the grade's synthesis call passes
       only the channel count, and sign-off's rtl, equivalence and bench
       checks and the block's testbench elaborate the top at its defaults.
       Either the register never reaches the grade's netlist, or the netlist
       has it and the equivalence check compares it with RTL that lacks it.
     - medium
     - A define of the grade's own, given in its design description, its
       bench and its synthesis call, sets the parameters in the top module
       without renaming it, because the chip top instantiates
       ratnagiri_csr. The block, the derivative and revision 2 are shown
       unchanged by the sha256 sums of their netlists, DEFs and GDS against
       r26.
     - sign-off's equiv, rtl and bench checks on the grade, and the checksums
       of the three released configurations against r26
     - not needed: no RTL change was made
   * - G8
     - The plan says that the grade behaves as the block cycle for cycle at
       every port and that an added register's latency stays hidden there.
       The interface document gives cycle counts that such a register moves.
       A frame sample is written to the dechirp buffer 46 cycles after its
       frame's last sample, which decides whether a run stopped in cycle t
       loses a spectrum, channel c's settings are read in cycle 70 + 24c, I
       and Q are scaled in cycles 29 and 45, and the first header leaves
       3,034 cycles after the swap. One register in the adder tree makes
       these 47, 71 + 24c, 30 and 46, and one in the butterfly adds 21 cycles
       (7 stages for each of 3 channels) to the header. The testbench checks
       only the spacing of the headers and the values, and a host can't
       choose the cycle of a write, so it would still pass. The rotator's
       correction assertion takes its window from BANK_LATENCY and
       FrameLatency, so a stage that is not added to them widens the window
       by a cycle.
     - medium
     - The specification drops "cycle for cycle" for any added stage and
       lists, for each stage, the events that it moves and by how much, and
       the interface document gives the grade's cycle counts. BANK_LATENCY
       and FrameLatency follow the grade's define, so that
       a_correction_latency keeps the 256-cycle bound.
     - RTL assertions a_correction_latency and a_correction_before_frame_end
       in every bench run, and the interface document read against the
       grade's RTL
     - not needed: no RTL change was made, so every cycle count stands
   * - G9
     - Three port figures are off. res_ready's 5.3 ns counts from res_clk at
       its pin, which arrives 0.296 ns after the registers' mean at ss in
       release 1.3 (integration notes, Clock figures), so its room is 5.18 ns,
       not 5.477 ns, while the outputs gain the same amount. The room shrinks
       by 2.156 ns in mode A and by 2.527 ns in mode B, not by 2.222 ns, and
       mode B's rooms (6.629 ns at the ADC, 7.329 ns at the result stream) are
       not given. The port registers must lie within 3% of the period from
       the mean arrival, which is 0.333 ns at 90 MHz, but the trial, built and
       routed tree checks still allow 0.5 ns.
     - low
     - Give these figures, and let the grade's tree checks hold the port
       registers to 0.333 ns.
     - sign-off's port timing in func_a and func_b at ss, and make trial-cts,
       cts-latency and routed-latency with the grade's port offset
     - fixed in the specification's Margins; the tree checks keep 0.5 ns,
       and sign-off's clocks check passed the grade's port registers
   * - G10
     - The plan gives the SRAM figure but no drop. Sign-off adds the 7.2 mW
       to the 26.0 mW that the SRAMs' typical view gives at the workload's
       activity (r26), and the workload runs at 11.111 ns, so that share and
       the cells' 30.4 mW grow by 1.2 as well. That is about 96 mW of SRAMs
       and 36 mW of cells, 132 mW or 74 mA at typical, against the block's
       110.4 mW. Scaled from the block's 10.5 mV it gives about 12.6 mV
       (0.70%), and about 33 mV on the straps below the keep-out's top edge
       (27.7 mV in the block), both under the 54 mV limit.
     - low
     - The specification gives this estimate, and the grade keeps the block's
       grid.
     - sign-off's static IR check on the grade
     - measured: 132.5 mW and 12.8 mV (0.71%) by sign-off's ir check on
       the grade (r29)
   * - G11
     - The plan says that everything it does not give is the block's, but the
       interface document gives clk_a and clk_b as 75 and 64 MHz, and times
       derived from them. Core edge 1 comes 53.3 to 66.7 ns after core_rst_n
       rises in mode A and 93.8 to 125 ns in mode B, the core_clk pulse in
       flight at a reset lasts at most 7.8 ns, and the core side ends a
       register reset's handshake within 62.5 ns. In the grade these are
       44.4 to 55.6 ns, 78.1 to 104.2 ns, 6.5 ns and 52.1 ns, and a testbench
       written from the interface would use the block's.
     - low
     - The interface document gives the grade's clocks and these times beside
       the block's.
     - bench runs reset_core, reset_reg and reset_both on the grade, which
       count edges, and reading
     - fixed: the integration notes give the grade's clocks and reset
       times; the bench's reset runs passed on the grade
   * - G12
     - The spare reach of 350 um rests on 93% of the register inputs having
       2.0 ns of setup slack in func_a at 75 MHz (median 5.7 ns, r23), which
       a patch of one spare and two 350 um legs fits (1.7 ns, with 0.3 ns for
       detours). In the grade every such slack is 2.156 ns smaller, so a
       register with 4.0 ns in the block keeps 1.84 ns, and the median falls
       to about 3.5 ns. The plan keeps the block's rule without knowing how
       many registers it still covers.
     - low
     - Measure the share with 2.0 ns or more on the grade's first routed
       layout and state it. If it falls well under 93%, clusters are added
       where the slack is low, or the reach is shortened there. Every ECO
       still reports the slack of its changed paths.
     - make check-floorplan on the grade (reach), and sign-off's slack report
       of the grade's layout
     - measured: 89.0% of the register endpoints keep 2.0 ns or more in
       func_a on the grade (median 8.82 ns); the block's rule stands (r29)
   * - M1
     - The four fill writes of a frame are no longer one event. If RUN falls
       after channel 0's word of fill index 127 and each write is gated by
       RUN, channel 0's word lands and the swap happens, channels 1 to 3 are
       not written, and their spectrum n goes out built on frame 127 of
       spectrum n - 2. Taking the swap at channel 0's write instead sends
       channels 1 to 3's words into the half that has just started filling.
       The bench's stops fall at frame 60 mod 128, so neither is seen there.
     - medium
     - The frame is decided once, in cycle 46, where the derivative decides
       its fill write. The half, the index and the four words are latched,
       all four are written whatever RUN does, and the swap follows the
       fourth write.
     - RTL assertions on every burst and swap; the project's burst
       simulation with a stop inside a j = 127 burst, and its fault run on
       an RTL that gates each write by RUN
     - passed: no assertion fired, the burst simulation's stops at bus
       cycles 44 to 51 of frames 127 and 5 wrote frames whole or not at all,
       and the fault run failed with frame 127 written in part, 1 of 4 words
       (r33)
   * - M2
     - The locked testbench instantiates ``ratnagiri_csr4`` under the
       four-channel define and reads the four-channel cases only under it. A
       top named ``ratnagiri_csr4_2k`` does not elaborate, and without the
       define the bench runs three-channel cases.
     - medium
     - The top cell stays ``ratnagiri_csr4``. The level, build folders and
       hand-off files carry ``ratnagiri_csr4_2k``, and its define implies the
       four-channel one.
     - sign-off's bench, coverage and mutant checks on ratnagiri_csr4_2k
     - passed with the 2 KB define alone: bench 18 of 18, coverage 99.92%
       of lines, mutants 28 of 30 and 17 of 20 caught (r33)
   * - M3
     - The 2 KB macro's pins lie on all four edges, not one edge a port, so
       orientation alone cannot put the address registers beside their pins.
       With the channel in the top address bits, they sit at the far corner
       from dout1, where the derivative's first tree found its latest gated
       registers (r15).
     - low
     - The specification gives the pins as they are. The channel takes
       address bits 1:0, beside each port's data pins, and the orientation is
       chosen with it. The far-corner registers are checked on the trial tree.
     - make trial-cts and sign-off's timing and electrical checks on
       ratnagiri_csr4_2k
     - measured: on the trial tree the 93 gated port 1 and capture
       registers arrive within +0.05 ns of the mean (3.047 ns from clk_b at
       ss), the north SRAM's clk1 at +0.17 ns. The trial's latest sink is a
       result-stream register at 3.249 ns, over the 3.24 ns gate (listed),
       and the routed tree reads 3.315 ns (r33)
   * - M4
     - At 45% with about 0.45 mm2 of cells the filter-bank columns need 707
       rows (1,923.04 um, the block's height), so the core is about 2,680 um
       wide, not 2,690 x 1,920 um at 1.4:1.
     - low
     - The filter-bank columns set the height, and the width follows from
       the measured cell area at freeze.
     - the floorplan check's utilization
     - measured: core 2,669.38 x 1,923.04 um (707 rows), 45.4% placed over
       the core less the keep-out (r33)
   * - M5
     - The new wrapper stands in ``rtl/``, which every configuration's
       synthesis, equivalence and ECO copy read, so an unchanged netlist must
       be shown, not asserted.
     - low
     - The sha256 sums of the four released configurations' synthesized
       netlists, DEFs, GDS and routed netlists are compared with release
       1.4's.
     - the rebuild in this configuration's first run record
     - passed: a clean clone rebuilt the four to GDS, and all 16 files
       equal release 1.4's by sha256 (r33)
   * - M6
     - With the derivative's 300 um inset the gap between the two 2 KB rows
       is about 410 um, under the derivative's 500 um result-stream pin
       window.
     - low
     - The window is fitted to the gap, and its 37 pins fit.
     - the floorplan check (pin sides) and the pin order document
     - passed: the window is the 397.7 um gap, and the stream has 36 pins
       (the review counted 37), which fit (r33)
   * - N1
     - The first text wrote channel c of fill index j at 4 j + c and dropped
       the bit reversal, so a tone at bin 10 came out at bins 108, 104, 106
       and 12 in a model of the transform, and every stream word of the bench
       cases would differ.
     - high
     - Channel c of index j goes to 4 bitrev7(j) + c, and bin i of channel c
       is read at 4 i + c.
     - sign-off's bench on ratnagiri_csr4_2k and the RTL's burst assertion
     - passed: bench 18 of 18 and the burst simulation's shadow of every
       written word (r33)
   * - N2
     - With the fill index updated at the end of cycle 46 and the half and
       spectrum number at the swap four cycles later, STATUS showed in
       cycles 47 to 50 of a j = 127 frame a mix that names a frame already
       written and now transformed.
     - medium
     - All three STATUS fields change at the end of cycle 46 as in the
       derivative. The burst keeps its latched half, and the engine has its
       own half, which changes at the swap.
     - the project's burst simulation, which reads STATUS's fields in every
       cycle of a j = 127 burst
     - passed: reads in cycles 44 to 53 of frame 127 gave the fields from
       before the frame up to cycle 46 and from after it from cycle 47 (r33)
   * - N3
     - A restart within 46 cycles of a stop writes the stopped run's last
       frame, which is still in the pipeline, into the new run's buffer, and
       after frame j = 127 sends that spectrum with number 0. This is
       inherited from every configuration and the bench never restarts that
       soon.
     - medium
     - No RTL change, so that every configuration keeps the derivative's
       function. The interface document gives the rule that a restart comes
       at least 48 cycles after the stop, and the RTL's fill-order assertion
       fires on a frame written against it.
     - reading
     - done
   * - N4
     - The plan changed only the dechirp unit, so nothing made the 2 KB
       define imply the four-channel one. With the 2 KB define alone the RTL
       built a three-channel ``ratnagiri_csr``, which the design description's
       top does not name.
     - medium
     - The top module's file sets the four-channel define under the 2 KB
       one, and the dechirp unit stops elaboration at any other channel
       count.
     - sign-off's design and bench checks on ratnagiri_csr4_2k with the 2 KB
       define alone
     - passed: the bench built the four-channel top and read four-channel
       cases (r33)
   * - N5
     - The 2 KB configuration's views keep the cell name ``ratnagiri_csr4``
       with another outline, pins and macros, so a chip top that takes the
       wrong file gets a different cell under one name.
     - medium
     - No change. The locked testbench and the chip top instantiate
       ``ratnagiri_csr4`` at four channels (M2), and one chip takes one
       configuration. The hand-off files carry the configuration's name, and
       the manifest gives the cell and the outline.
     - the hand-off manifest of ratnagiri_csr4_2k
     - not run yet: the hand-off follows at this configuration's closure
   * - N6
     - No outline, die, macro positions, orientations or pin windows were
       given, the derivative's die-area goal cannot apply, and the floorplan
       check expects ten SRAMs.
     - medium
     - The outline is fixed at this configuration's RTL freeze from its
       measured cell area, and the specification then gives it with the
       macro slots and pin windows. The floorplan check expects eight SRAMs
       at this level.
     - the floorplan check on ratnagiri_csr4_2k
     - passed on the first layout, with the outline given in the
       specification and fixed at freeze (r33)
   * - N7
     - The configuration departs from the requirements' memory plan (ten
       SRAMs, one buffer SRAM a channel, 6 mW a SRAM) without saying so or
       why.
     - medium
     - The specification states the request that it answers and the three
       departures.
     - reading
     - done
   * - N8
     - The bench's stops fall before the cycle-46 decision and never after a
       j = 127 frame, and its core resets fall far from any swap, so no test
       reaches a stop inside a burst, the spectrum after it, or a reset inside
       a burst.
     - medium
     - The project's burst simulation stops the run at every bus cycle from
       44 to 51 of a j = 127 frame and of a j = 5 frame, and resets the core
       at every cycle from 46 to 53, and checks each spectrum's words.
     - the project's burst simulation and its fault run
     - passed, and the fault run failed as it must (r33)
   * - N9
     - The stop rule was stated loosely, and left out a stop in cycle 46,
       which still writes the frame.
     - low
     - A frame is written if the stop's bus cycle, counted from the frame's
       cycle 0, is 46 or later.
     - the project's burst simulation
     - passed: stops at 44 and 45 left the frame unwritten, stops at 46 to
       51 wrote it whole (r33)
   * - N10
     - The macro area was 1,713,404 um2 instead of 1,713,352 um2, and the
       read time was given from the clock, not from the falling edge.
     - low
     - Both corrected, with 0.529 ns at the 27.6 fF limit and about 4.7 ns
       of read margin in mode A.
     - reading
     - done
   * - N11
     - The swap's cycle was given as the end of cycle 46 here and as cycle 47
       in the section Pipeline latencies, and the engine's first access
       loosely.
     - low
     - The swap is the edge at the end of the cycle given, and the SRAM
       takes the first read at the end of cycle 53.
     - the project's burst simulation
     - measured: first read taken at the end of cycle 53, first header at
       3,946 and last word at 4,757, RES_DROP at the end of 52 (r33)

r34: a core access cut by a core reset, mended and laid out again in five configurations
========================================================================================

A core reset that fell between a core write's bus cycle and the register port's sight of its
acknowledge made the core perform the write twice: the reset cleared the core side's
acknowledge, the port kept the request up, and the core took it again after the restart. Core
registers hid it, because the reset clears the first write, but a COEF_DATA write landed at
h[COEF_ADDR] and again at h[0], COEF_ADDR being reset. The locked testbench's new reset_core
run sweeps a core reset over a COEF_DATA write in steps of one clk_a period. On the RTL before
the mend it failed in the block, revision 2 and both derivatives, three steps writing both
coefficients with the reset 317 to 344 ns before reg_ack::

    ERROR at 466014.900 ns: coefficient core reset step 10: write of 00001dfa to h[533] took effect twice, at h[533] and at h[0] (reset at 464374.897 ns, reg_ack at 464691.900 ns)

The mend
--------

Every core access now takes effect at one core edge, the one that raises its acknowledge
(commit 39a08ca). A read samples its data there, as before. A write's bus cycle moves from the
first cycle of the access to the last before that edge, and a COEF_DATA write's two cycles
earlier, so that its SRAM write falls on the same edge. The acknowledge and the request's
synchronizer on the core side are cleared by the register reset alone, through a new reset
synchronizer on core_clk (``u_clk_ctrl.u_reg_core_rst``), so a core reset after that edge
leaves the access done and acknowledged, and one before it leaves the request waiting, to be
performed once after the restart. The acknowledge rises at the same count as before, so
reg_ack keeps its latency.

Keeping only a record of the performed access over the reset would have left the acknowledge
to the restart, and a coefficient write whose SRAM write the reset cut would have been lost.
Here the acknowledge crosses while the core is still in reset, so reg_ack rises two to three
reg_clk periods after the edge that decides. That is the window in which a core reset can
find the access already done: up to 120 ns before reg_ack, where the interface document gave
80 ns and the testbench holds 81 ns. The documented
80 ns can't be kept this way, because the acknowledge needs up to three reg_clk edges from the
point where the access takes effect. The interface document now gives the rule and the 120 ns
(section Resets, Transfers cut by a reset).

With the mend, every step of the three sweeps performs its access exactly once, and none is
lost. The run fails only where the bench's 81 ns meets an access that took effect before a
reset falling 81 to 120 ns before reg_ack:

==========================================  ==========================  ======================
configuration                               errors in reset_core        reset before reg_ack
==========================================  ==========================  ======================
block, ratnagiri_csr4, ratnagiri_csr4_2k    3 (step 12 of each sweep)   90.3 ns
revision 2 (patched bench)                  3 (step 12 of each sweep)   90.3 ns
speed grade 90 (clk_a 11.111 ns)            8 (steps 13 to 15)          81.4 to 103.7 ns
==========================================  ==========================  ======================

::

    ERROR at 472734.900 ns: coefficient core reset step 12: write took effect before a reset that fell 90.337 ns before reg_ack, expected after it only

Every other bench run passed in every configuration. The reset_core run stands in
``tb/pending`` with the new figure, and so do the checks that need it to pass: coverage,
mutants, and the gate-level runs of reset_core. The list moved from ``signoff/pending`` to
``tb/pending``, where the locked one is, since sign-off takes one list.

To see what those checks would say, a copy of the project outside the repository with the
bench's constant set to 121 ns ran ``signoff run signoff/ratnagiri_csr.toml --only
design,bench,coverage,mutants``: 18 of 18 runs passed, coverage 99.92% of lines and 99.72% of
branches, mutants 28 of 30 and 17 of 20 in control logic. That is not a sign-off, and the copy
is not kept. Of its survivors, one is in the new logic: ``u_reg_core_rst.stage1`` never reset
lets the crossing's core side leave a register reset one core edge early, which no port shows
and which the four-state reset check also passes (a copy of the RTL with that mutant gave
RESET PASS). It stands as a known weakness. The others (``xfer_req`` never reset, a clock
gate's test pin, a rotator's ``mix_valid[4]`` stuck at 1 and ``coef_access`` inverted for
``coef_rejected``) are in logic that the mend did not touch.

The mutants of the earlier draw do not all carry over: the draw comes from the text of the
RTL, and ``csr_regs_core`` changed.

Other changes that the mend brought
-----------------------------------

* ``xfer_we`` now decides whether the bus cycle starts at once, so sign-off's crossing check
  found it reaching ``cb_req``. It is qualified like the rest of the transfer word, and each
  sign-off file lists it there.
* reg_rst_n reaches a synchronizer on core_clk, so its wire is bounded by clk_a's period in
  func_a and clk_b's in func_b, and each sign-off file names the new synchronizer as a
  release point of the register reset.
* The interface document gives the restart edges of a waiting access (taken at core edge 3
  and done at edge 8, or at 5 and 10 where reg_rst_n was released while core_clk was
  stopped), and the register reset's clear of the crossing.
* A directed simulation outside the repository, with the block's RTL, measured the restart
  edges that the interface document now gives: a CTRL write waiting over a core reset took
  effect at core edge 8, and one waiting while reg_rst_n was released with core_clk stopped,
  at core edge 10.

Layouts
-------

The mend changes the register block of every configuration, so each was laid out again from
synthesis, with the RTL and outlines otherwise as frozen: the block, the derivative, the speed
grade and the 2 KB derivative through the whole flow, on the inputs of commit 39a08ca, which
are unchanged up to 3a6943e, and revision 2 as its metal-only ECO on the block's new layout,
by the script of 3a6943e, with the patch applied to a copy of the new RTL (``git apply
--check`` took it as it stands). Each flow ran to GDS in 7 to 11 minutes,
four side by side at six threads.

Revision 2's ECO script found FLAGS as before, but stopped twice on the new netlist. CONFIG
bit 9's address 0x00 term is now one AND3 that reads reg_addr[0] through an inverter beside
the local access condition, where the earlier netlist had a NOR3 decode and an AND2, and a
hold buffer now stands in front of the bit's gate. Then the nearest free spare mux lay 91 um
from the NOR2B that drives bit 8's address term, whose reach by the ECO's tap rule is 90 um.
The script now takes both shapes, looks through buffers, and forms each CONFIG term with a
spare NAND2 and inverter placed beside the small gates that it taps (57 to 72 um away),
commit 83cc21c. That layout's whole sign-off run then failed the electrical check: the run
start's inverter tapped RUN's next state, the output of an O22AI_1, 73 um away, which the tap
rule allows for a size-1 driver, and the net reached 1.09 ns of slew at ss against the
1.0 ns limit::

    fail slew/func_a/ss_100C_1v60: 3 pins over; worst spare_23_inv_1/A 1.09 ns (at most 1), _34037_/Y 1.09 ns (at most 1)

The script now takes the run start from the O22AI's inputs (commit 3a6943e): the pair that
holds RUN through an inverted copy is found by tracing RUN's output, and the other pair's two
terms are tapped behind their buffers, from the nearest spares, by a NOR2 of the first term
and RUN, an inverter of the second, and a NAND2 and an inverter that join them. The O22AI's
buffered pair nets themselves run on met4, which the ECO may not touch, so the taps sit on the
small gates behind the buffers (80 and 85 um from their spares, within 90). The final ECO
takes 13 spares and changes 27 nets (13 new); no other net was rerouted, the router found no
violation on the changed nets, and sign-off's electrical and equivalence checks passed on it
before the whole run. The masks that change are the same six as before, mcon to met3. The tap
rule's reach for a size-1 driver let a 73 um leg through that failed on slew, which the rule
does not model; it stands as it is, and sign-off's slew check is what caught it.

The pin placer follows the netlist, so the block's and both derivatives' pins took a new
order within their groups, and ``doc/pin_order*.rst`` were written again from the new
layouts. The register port and the result stream keep their edges; their extents changed by
up to 55 um (the derivative's result stream now spans y 1,018.30 to 1,128.46 um). The speed
grade copies the block's pins and equals the new order (pin-order-check).

The block's routed layout (the other three are ``images/r34_csr4_routed.png``,
``r34_grade_routed.png`` and ``r34_csr4_2k_routed.png``; revision 2 differs from the block in
metal alone):

.. image:: images/r34_routed.png
   :width: 480

Sign-off
--------

Each configuration had one whole sign-off run with ``--record``, one at a time, and the rows
of ``runs/signoff.csv`` are from those runs. Each reads OPEN, with 26 checks passing (27 in
revision 2, whose frozen check runs too) and only the items of ``tb/pending`` open::

    SIGNOFF OPEN ratnagiri_csr (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, record

The block's first run also failed ``crossings`` on ``xfer_we`` reaching ``cb_req`` and
``gatesim`` on reset_core, neither then listed; both were listed (commit 330c728) and the
run repeated. Revision 2's first whole run of the final ECO failed ``faults``: the planted
old-history fault was not caught, because a make of revision 2's own checks, started beside
the run, rebuilt the patched source copy under ``build/r2/src`` while the fault check copied
the project. That check alone then passed, and the whole run was repeated with nothing beside
it; its parasitics equal the first run's but for the date in their header.

===============  ==============  ==============================  ============  ============  ===============  ==========  =======  ===================
configuration    verdict         setup ss, func_a / func_b (ns)  hold ff (ns)  placed cells  cell area (um2)  power (mW)  IR drop  clock-pin slew (ps)
===============  ==============  ==============================  ============  ============  ===============  ==========  =======  ===================
block            OPEN (26 pass)  +0.439 / +2.662                 +0.124        39,497        418,516          110.04      0.59%    96.9
derivative       OPEN (26 pass)  +1.095 / +3.318                 +0.122        47,131        498,025          124.99      0.67%    108.0
revision 2       OPEN (27 pass)  +0.439 / +2.662                 +0.124        39,497        418,516          110.04      0.59%    96.9
speed grade 90   OPEN (26 pass)  +0.600 / +2.452                 +0.126        39,267        420,394          132.31      0.71%    108.2
2 KB derivative  OPEN (26 pass)  +1.262 / +3.485                 +0.120        46,009        482,456          113.76      0.60%    104.1
===============  ==============  ==============================  ============  ============  ===============  ==========  =======  ===================

Every other figure of sign-off passed: DRC, LVS and antenna clean, no router violation,
setup and hold at every corner of every mode, the electrical checks, the crossings, the
equivalence of the routed and the synthesized netlists (for revision 2, the ECO's netlist
against the patched RTL's synthesis), and the RTL check, which notes, as before, that some
700 compare points rest on 20,000 random cycles rather than a proof.

Project checks
--------------

Each configuration's checks (``SIGNOFF_CHECKS``) ran on its layout after its whole sign-off
run, and every one passed:

===================  ==========================================================================
configuration        checks that passed
===================  ==========================================================================
block, derivative    check-floorplan and its planted faults, finish-test, cts-latency,
                     routed-latency, routed-latency-layout, routed-latency-test,
                     switch-sim-routed, scan-sim, scan-sim-routed, reset-check,
                     reset-check-routed
speed grade 90       the block's twelve, pin-order-check and pin-order-check-test
2 KB derivative      the derivative's twelve, trial-cts, switch-sim, burst-sim, burst-sim-test
revision 2           eco-bench-test, eco-tap-test, routed-latency, routed-latency-layout,
                     routed-latency-test, switch-sim-routed, scan-sim-routed, reset-check,
                     reset-check-routed, mask-diff, mask-diff-test, eco-slack
===================  ==========================================================================

The speed grade's pin-order-check failed once, before ``doc/pin_order.rst`` was written from
the block's new layout, and passed after. Revision 2's routed-latency, routed-latency-test,
switch-sim-routed and eco-slack ran on the parasitics of its first whole run of the final ECO,
which are the same as the second's (section Sign-off). The routed switch simulations at ss, tt and ff
gave these shortest pulses, each after 1,000 switches with every register and coefficient
read back:

=================  ==================================  ====================
configuration      shortest pulse                      bound
=================  ==================================  ====================
block              6.581 ns (SRAM clock low, ss)       6.5 ns
derivative         6.585 ns (SRAM clock low, ss)       6.5 ns
revision 2         6.581 ns (SRAM clock low, ss)       6.5 ns
speed grade 90     5.465 ns (res_clk low, ss)          5.456 ns (5.417 held)
2 KB derivative    6.634 ns (SRAM clock high, ff)      6.5 ns
=================  ==================================  ====================

Beyond ``SIGNOFF_CHECKS``, the synthesized netlists' switch simulations passed (6.633 ns in the
block and both derivatives, 5.522 ns in the grade), and the trial trees were run for the
block, the derivative and the grade, which their checks do not include. Each misses the
trial's margins at one point or more, and each stands in ``tb/pending``:

=================  ===========================  =================================================
configuration      trial tree                   miss
=================  ===========================  =================================================
block              3.199 / 3.197 ns (a / b)     one SRAM clock pin at 122.3 ps, against 120 ps
derivative         3.159 ns at most             one register clock pin at 124.3 ps
speed grade 90     3.266 / 3.303 ns (a / b)     3.24 ns gate, 0.485 ns transition against 0.4,
                                                one SRAM clock pin at 120.9 ps
2 KB derivative    3.131 / 3.193 ns (a / b)     none (its pending row of r33 is gone)
=================  ===========================  =================================================

The routed trees meet every limit: sign-off's clock-pin slew is 96.9 ps in the block, 108.0 ps
in the derivative and 108.2 ps in the grade, against 150 ps, and the grade's routed insertion
delay is 3.230 ns against 3.5 ns. The trial's margins exist to leave room for routing, and the
routed trees show it was enough; the trial settings were not changed, since every
configuration's tree shares them.

Hand-offs and CI
----------------

``make handoff`` wrote the hand-off sets of the block, the derivative, revision 2 and the speed
grade from these runs; each manifest states the OPEN verdict and lists the open items. A clean
clone of commit 3a6943e ran ``.ci/run`` with an empty HOME: 15 of 15 steps passed in 911 s
(15.2 minutes), beside revision 2's whole sign-off run. A second clean clone, of commit
28246d5 with this record's documents, passed 15 of 15 in 907 s with nothing beside it; the
commit after it changes only this paragraph.

Not done or not checked
-----------------------

* Coverage and the mutant draw are not judged by sign-off while reset_core fails; the figures
  above come from the 121 ns copy on the block only.
* The 2 KB derivative's hand-off is still not written, as before.
* The whole ``make signoff`` over five configurations was not run as one command; its parts
  were: each stage through GDS, each whole sign-off run, and each configuration's checks
  (``SIGNOFF_CHECKS``) as separate make calls.

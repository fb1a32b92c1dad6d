r35: whole sign-off of the five layouts with the testbench's restated cut window
================================================================================

The locked testbench now holds the interface document's window for a core access cut by a
core reset (section Resets, Transfers cut by a reset): its constant ``ACK_TAKE_NS`` reads
121.0 ns, three reg_clk periods with one nanosecond to spare, where it read 81.0 ns in run
r34. Nothing else in the file changed; it was copied in as it stands (commit c5ade0b). The
rows of ``tb/pending`` that rested on the old window went with it: the bench's reset_core
run, coverage, mutants, and the gate-level reset_core runs on the synthesized and the routed
netlists. The trial-tree rows stay.

RTL, constraints and flow did not change, so the layouts are those of run r34. Before the
runs, every stage stamp of the five configurations was recomputed from the files of commit
c5ade0b and found equal to the one that built the layout, so no stage was out of date.
Revision 2's patched source copy under ``build/r2/src`` was written again from the new bench
(``make DESIGN=ratnagiri_csr_r2 eco-source``); the patch applied to it unchanged.

Sign-off
--------

Each configuration had one whole sign-off run with ``--record``, one at a time, at eight
jobs (``signoff run signoff/NAME.toml --record -j 8``), in the order block, derivative,
revision 2, speed grade, 2 KB derivative. Sign-off 1.6d.

Each reads SIGNOFF PASS. The last lines of the five runs, and the block's lines for the checks
that r34 left open, with the timing, LVS and DRC checks::

    SIGNOFF PASS ratnagiri_csr: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS ratnagiri_csr4: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS ratnagiri_csr_r2: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS ratnagiri_csr_s90: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS ratnagiri_csr4_2k: 30 passed; not applicable: frozen, rebuilt, levels, record

    PASS  bench        18 of 18 items passed, 66 s
    PASS  coverage     3 of 3 items passed, 147 s
    PASS  slack        96 of 96 items passed, 356 s
    PASS  gatesim      24 of 24 items passed, 492 s
    PASS  mutants      2 of 2 items passed, 768 s
    PASS  lvs          10 of 10 items passed, 809 s
    PASS  drc          3 of 3 items passed, 1395 s

The layouts are those of r34 and its pictures (``images/r34_routed.png`` and the three
beside it); no layout changed, so no new picture was made.

===============  ==============  ========  ==============================  ============  ===============  ==========  =======  ===================
configuration    verdict         time (s)  setup ss, func_a / func_b (ns)  hold ff (ns)  cell area (um2)  power (mW)  IR drop  clock-pin slew (ps)
===============  ==============  ========  ==============================  ============  ===============  ==========  =======  ===================
block            PASS (30 pass)  1,462     +0.439 / +2.662                 +0.124        418,516          110.04      0.59%    96.9
derivative       PASS (30 pass)  1,441     +1.095 / +3.318                 +0.122        498,025          124.99      0.67%    108.0
revision 2       PASS (31 pass)  1,259     +0.439 / +2.662                 +0.124        418,516          110.04      0.59%    96.9
speed grade 90   PASS (30 pass)  1,175     +0.600 / +2.452                 +0.126        420,394          132.31      0.71%    108.2
2 KB derivative  PASS (30 pass)  1,449     +1.262 / +3.485                 +0.120        482,456          113.76      0.60%    104.1
===============  ==============  ========  ==============================  ============  ===============  ==========  =======  ===================

Revision 2 runs one check more than the others, ``frozen``, which holds its base layers,
ports, pins, outline, clock tree and via3 to met5 to the block's. In each, ``levels``,
``rebuilt`` and ``record`` have nothing to judge (a flat design, no rebuilt view, and
figures written rather than compared under ``--record``), and ``frozen`` in all but
revision 2.

Every recorded figure equals r34's: ``runs/signoff.csv`` is unchanged after the five runs.

Coverage and mutants, which sign-off judges only when every bench run passes, now run in
full:

===============  ======================  ======================  ===================  ======================
configuration    lines                   branches                mutants, all         mutants, control logic
===============  ======================  ======================  ===================  ======================
block            99.92% (1,285 / 1,286)  99.72% (713 / 715)      28 of 30 (93.3%)     17 of 20 (85%)
derivative       99.92% (1,285 / 1,286)  99.72% (713 / 715)      28 of 30 (93.3%)     17 of 20 (85%)
revision 2       99.92% (1,288 / 1,289)  99.72% (715 / 717)      28 of 30 (93.3%)     17 of 20 (85%)
speed grade 90   99.92% (1,285 / 1,286)  99.72% (713 / 715)      28 of 30 (93.3%)     17 of 20 (85%)
2 KB derivative  99.92% (1,280 / 1,281)  99.58% (710 / 713)      28 of 30 (93.3%)     16 of 20 (80%)
===============  ======================  ======================  ===================  ======================

Sign-off's bars are 90% for lines and branches, 85% of all mutants and 70% of those in
control logic. In every configuration the line that no run reaches is the sine and cosine ROM's default case
(``rtl/csr_sincos_rom.sv``, line 278); the two branches are that case
and the else of ``if (!reg_req)`` in the register port (``rtl/csr_regs_host.sv``, line 82).
The 2 KB derivative misses one branch more, the else of ``if (issue_butterfly)`` in its
dechirp unit (``rtl/csr_dechirp.sv``, line 276).

The survivors, in each configuration that draws them:

======  =================  ==================================================================
mutant  configurations     change
======  =================  ==================================================================
21      all                ``u_regs.u_host.xfer_req`` never reset
25      all                the tracker clock gate's test enable inverted at its SCE pin
97      block, r2, grade   rotator 2's ``mix_valid[4]`` stuck at 1 as the accumulate
                           condition (numbered 103 in the derivative)
99      all                ``coef_access`` inverted as the condition of ``coef_rejected``
107     block, r2, grade   ``u_clk_ctrl.u_reg_core_rst.stage1`` never reset (numbered 106 in
                           the derivative)
105     2 KB derivative    ``u_dechirp.flight_valid`` inverted in the dechirp unit's
                           ``engine_busy`` term
======  =================  ==================================================================

The draw numbers each configuration's mutants from its own RTL text, so the same change has
another number in another configuration: in the 2 KB derivative, 25, 97, 99 and 107 are 26,
102, 98 and 108.

Mutants 21, 25, 97 and 99 are the four that r05 found to change nothing that the
specification lets a port see. Mutant 107 is in the register reset's synchronizer on core_clk
that r34 added: with its first stage never reset, the crossing's core side leaves a register
reset one core edge early. No port shows it, and the four-state reset check passes it too
(r34). It stands as a known weakness; no test was written for it under this run. Mutant 105 of the
2 KB derivative keeps its dechirp clock gate open while the unit is idle, which no port shows;
the project's burst simulation counts gated clock edges while the unit is idle and fails on
it (r33). The 2 KB derivative's control-logic figure drops from r33's 17 of 20 to 16 of 20
by mutant 108 alone.

Project checks
--------------

The project's checks (``SIGNOFF_CHECKS``) passed on these layouts in r34 and were not run
again, with one exception: revision 2's ``eco-bench-test`` reads the patched bench, so it
ran again on the new copy and passed: the patched bench's register run fails on revision 1's
RTL with CONFIG read as 0x103, FLAGS left set by a run start and the same-cycle rule broken,
13 errors in all.

Hand-offs
---------

``make DESIGN=NAME handoff`` wrote the hand-off set of each of the five configurations from
its run above, each right after its sign-off run and beside the next, at four threads. Each
manifest reads "Built from commit c5ade0b, with no local changes" and names its sign-off run
with the verdict PASS, so none lists an open item. The 2 KB derivative's set, under
``build/handoff4_2k/``, is its first. Worst port hold slack from each set's
``port_hold.rpt``: +0.162 ns in the block and revision 2, +0.127 ns in the derivative,
+0.145 ns in the speed grade and +0.126 ns in the 2 KB derivative; every port slack of the
hand-off SDCs lies within 1 ps of the project's (``port_slacks.rpt``).

Revision 2's hand-off has make bring the block's layout up to date first. The block's routed
parasitics are made by a pattern rule and so do not outlast the make that made them; make
extracted them again, their header's date changed the first ECO round's stamp, and both ECO
rounds ran once more. The second round's database came out as before, so the finish stage's
stamp did not change and the finish stage was not run. make also wrote the block's and
revision 2's GDS again, from the same DEFs: each equals, by sha256, the GDS that its sign-off
run read, and the hand-offs hold those. Nothing that a sign-off run was reading changed
during it: revision 2's run had ended, and the speed grade's run beside it reads none of
these files.

CI
--

A clean clone of commit ac688a1, with this record's documents, ran ``.ci/run`` with an empty
HOME and nothing beside it: 15 of 15 steps passed in 1,168 s (19.5 minutes). The function
steps of the block and the derivative now run coverage and the whole mutant draw, 301 s and
276 s, where r34's stopped at the failing reset_core run. A second clean clone, of commit
d8ed601, which adds the speed grade's figures for reg_ack after a core reset and for clk_b's
duty cycle to the documents, passed 15 of 15 in 1,038 s. The commit after it changes only
this paragraph.

Not done or not checked
-----------------------

* The project checks other than revision 2's ``eco-bench-test`` were not run again; their
  figures are r34's, on the same layouts.
* The whole ``make signoff`` over five configurations was not run as one command; each
  whole sign-off run was, and each configuration's checks in r34.
* The block's routed parasitics are remade by make whenever a later stage asks for them, and
  the two ECO rounds with them, though the layout did not change, because the parasitics'
  header carries the date (section Hand-offs). Left as it is.
* Mutant 107 survives with no test that catches it.

r28: the spare reach rule on a planted first pass
=================================================

The placement stage places the spare clusters in two passes (specification, section
Floorplan, Spare cells). The first adds clusters until every register lies within 315 um of
one, which is 90% of the 350 um limit. After the clusters are moved onto logic and legalized,
a second rule measures again against the full 350 um and adds a cluster at the farthest
register, one at a time. In both release layouts the second rule found nothing to do (326 and
344 um, r24), so the path that adds a cluster had never run.

To reach that path on a real placement, the first pass's reach is now a setting of its own,
``SPARE_PLACE_REACH``, which defaults to 0.9 x ``SPARE_MAX_DISTANCE``. The placement stage
takes another value from the environment for a single run, in the same way that the guard
tests hand it a broken copy of the constraints. The second rule now prints each cluster that
it adds. ``make spare-reach-test`` copies the floorplan database and the SRAM views into
``spare_reach_test`` under the flow folder and places the block there with the first pass's
reach at 400 um. The test then requires the stage's ``spares:`` line to count at least one
cluster added after legalizing, and the floorplan check to pass on the placed DEF.

Planted run
-----------

At 400 um the first pass stopped at 28 clusters (25 from the share and 3 for reach, against 6
for reach at 315 um). After legalizing, one register lay 445 um from every cluster, and the
rule added two::

    spares: added spare_28 at (418.2, 556.0) um for u_pfb.hist_write_half\[14\]$_DFF_P_, 445 um from the nearest cluster
    spares: added spare_29 at (350.8, 1476.6) um for u_pfb.hist_write_half\[19\]$_DFF_P_, 394 um from the nearest cluster
    spares: 30 clusters (2 after legalizing), 420 spare cells and 30 ties over 37375 cells (1.20%), farthest register 326 um from a cluster (u_clk_ctrl.u_sel_a.stage2$_DFF_P_)

The floorplan check passed on the result::

    spares: 30 clusters, 420 spare cells and 30 ties (1.20% of 37,375 cells); by kind: inv 60, nand2 60, nor2 60, aoi21 30, oai21 30, mux2 60, xor2 30, buf 30, flop 60; farthest register 326 um from a cluster (u_clk_ctrl.u_sel_a.stage2$_DFF_P_)
    floorplan check passed

The 445 um is the hazard of review row E4, and it is larger than the row expected. The first
pass had left ``u_pfb.hist_write_half[14]``, at (428.0, 556.2) um, 345 um from a centre at
(178.7, 652.0) um, north of the PLL keep-out. The logic there is sparse, so the nearest bin's
centre of logic lay 90 um further west and north, and legalizing added the rest. The move
alone is more than the 35 um that the first pass holds back. In the release layouts other
clusters cover those registers.

=====================================  ===============  ======================  ======================
figure                                 reach 315 um     reach 400 um, before    reach 400 um, after
                                       (release)        the second rule         the second rule
=====================================  ===============  ======================  ======================
clusters                               31               28                      30
clusters added after legalizing        0                .                       2
farthest register from a cluster       326 um           445 um                  326 um
spare cells and ties                   1.24%            .                       1.20%
setup at ss, func_a / func_b, placed   +0.112 / +2.335  .                       +0.112 / +2.335
floorplan check                        passed           not run                 passed
=====================================  ===============  ======================  ======================

The 400 um was chosen from trial placements at other reaches. Each of them ended with 30
clusters and the farthest register 326 um from one:

==========  ===========================  ===========================
reach (um)  clusters before the rule     clusters added by the rule
==========  ===========================  ===========================
340         30                           0
360         29                           1
380         29                           1
400         28                           2
450         27                           3
==========  ===========================  ===========================

Default and failing cases
-------------------------

With the default settings, both configurations place exactly as in release 1.3. The block's
``spares:`` line reads as before (31 clusters, 0 after legalizing, 326 um), and its placed DEF
equals release 1.3's by sha256 (``6df02076...``), as does its database. The derivative's line
also reads as before (41 clusters, 0 after legalizing, 344 um), and its placed DEF equals
release 1.3's (``992bbaf6...``).

The test must fail when the rule adds nothing. With ``SPARE_REACH_PLANT=315``, the first pass
runs at the default reach and the target stops::

    spares: 31 clusters (0 after legalizing), 434 spare cells and 31 ties over 37375 cells (1.24%), farthest register 326 um from a cluster (u_clk_ctrl.u_sel_a.stage2$_DFF_P_)
    spare-reach-test: the rule added no cluster at a reach of 315 um

Not checked
-----------

The test was run on the block only. For the derivative, 400 um was not tried. The
planted layout went no further than placement. The rule prints only the farthest register,
so the number of registers beyond 350 um before the rule is not known. Because the build's
own floorplan stage was out of date against the current constraints, the runs used a scratch
``FLOW_DIR`` that held copies of release 1.3's floorplan database and views. That database
equals the build's by sha256, and make was told not to remake it (``-o``). Note that the new
setting is in the settings file, which the stamp of every stage reads, so the next make
repeats every stage. The default placements above show that the result does not change.

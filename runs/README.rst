Runs
====

One row for each run that decided something, newest last. Slacks are at ss_100C_1v60 in
func_a and func_b; hold, overflow and DRC columns stay empty until a run reaches the clock
tree, global routing and detailed routing. Each run has a short record beside this file.

====  =====================================  ========  =================  ==========  ======  ========  =====  ==============================  ==============================
run   stage reached                          channels  WNS a / b (ns)     TNS (ns)    hold    overflow  DRC    area                            record
====  =====================================  ========  =================  ==========  ======  ========  =====  ==============================  ==============================
r01   placement                              4         +0.882 / +3.105    0 / 0       .       .         .      46.2% (core less keep-out)      ``r01_first_placement.rst``
r02   trial clock tree (floorplan)           4         .                  .           .       .         .      .                               ``r02_trial_clock_tree.rst``
r03   placement                              3         +0.728 / +2.951    0 / 0       .       .         .      46.1% (43.9% whole core)        ``r03_placement_three_channels.rst``
r04   trial clock tree (floorplan)           3         .                  .           .       .         .      .                               ``r04_clock_trunk.rst``
r05   mutants (RTL)                          3         .                  .           .       .         .      .                               ``r05_mutants.rst``
r06   whole sign-off, routed and GDS         3         +1.927 / +4.150    0 / 0       +0.113  0         6      44.4% (sign-off's, whole core)  ``r06_first_signoff.rst``
r07   whole sign-off, routed and GDS         3         +0.989 / +3.212    0 / 0       +0.111  0         0      44.4% (sign-off's, whole core)  ``r07_signoff_pass.rst``
r08   placement (buffer count)               3         +0.461 / .         0 / 0       .       .         .      45.5% (core less keep-out)      ``r08_placement_buffers.rst``
r09   ECO rounds, routed (clock skew)        3         .                  .           .       0         0      .                               ``r09_clock_skew.rst``
r10   whole sign-off, four modes, GDS        3         +0.841 / +3.064    0 / 0       +0.127  0         0      457,021 um2 of cells            ``r10_capture_signoff.rst``
r11   whole sign-off, four modes, GDS        3         +0.898 / +3.121    0 / 0       +0.117  0         0      456,837 um2 of cells            ``r11_signoff_pass.rst``
r12   release: clean checkout, make signoff  3         +0.898 / +3.121    0 / 0       +0.117  0         0      456,837 um2 of cells            ``r12_release.rst``
r13   whole sign-off, port hold from edge    3         +0.880 / +3.103    0 / 0       +0.112  0         0      457,531 um2 of cells            ``r13_port_hold.rst``
r14   release: clean checkout, make signoff  3         +0.880 / +3.103    0 / 0       +0.112  0         0      457,531 um2 of cells            ``r14_release.rst``
r15   clock tree, routed (derivative)        4         +0.576 / +2.799    0 / 0       +0.103  0         0      .                               ``r15_derivative_clock_tree.rst``
r16   whole sign-off (derivative), failed    4         +0.741 / +2.964    0 / 0       +0.116  0         0      541,180 um2 of cells            ``r16_derivative_signoff.rst``
r17   ECO rounds, routed (derivative)        4         .                  .           .       0         0      .                               ``r17_derivative_slew.rst``
r18   trial clock trees (derivative)         4         .                  .           .       .         .      .                               ``r18_derivative_tree_redesign.rst``
r19   whole sign-off (derivative)            4         +0.623 / +2.846    0 / 0       +0.098  0         0      538,806 um2 of cells            ``r19_derivative_signoff_tree.rst``
r20   release: clean checkout, make signoff  3 and 4   +0.738 / +2.961    0 / 0       +0.113  0         0      539,559 um2 of cells (4)        ``r20_release.rst``
r21   trial trees and layouts (both)         3 and 4   +0.691 / . (3)     0 / 0       .       0         0      417,589 um2 of cells (3, R3)    ``r21_slew_and_trees.rst``
r22   whole sign-off, trial layouts          3 and 4   +0.154 / +2.377    0 / 0       +0.117  0         0      485,078 um2 of cells (4, R8)    ``r22_first_signoff_12.rst``
r23   release: clean checkout, make signoff  3 and 4   +0.154 / +2.377    0 / 0       +0.109  0         0      414,950 / 485,078 um2 of cells  ``r23_release.rst``
r24   whole sign-off, spare cells (both)     3 and 4   +0.456 / +2.679    0 / 0       +0.104  0         0      421,955 / 495,675 um2 of cells  ``r24_spare_cells.rst``
r25   revision 2 ECO, whole sign-off         3         +0.719 / +2.942    0 / 0       +0.104  0         0      421,955 um2 of cells            ``r25_revision2_eco.rst``
r26   release: clean checkout, make signoff  3, 4, r2  +0.456 / +2.679    0 / 0       +0.104  0         0      421,955 / 495,675 um2 of cells  ``r26_release.rst``
r27   worst setup paths, release layouts     3 and 4   +0.455 / +2.678    0 / 0       .       .         .      .                               ``r27_worst_paths.rst``
r28   placement, planted spare reach         3         +0.112 / +2.335    0 / 0       .       .         .      45.1% (core less keep-out)      ``r28_spare_reach_rule.rst``
r29   speed grade 90: gap, whole sign-off    3         +0.661 / +2.513    0 / 0       +0.107  0         0      420,729 um2 of cells            ``r29_speed_grade_90.rst``
r30   1.3 record, revision 2's hand-off      3, r2     +0.719 / +2.942    0 / 0       +0.104  0         0      421,955 um2 of cells            ``r30_release_13_records.rst``
r31   release: clean checkout, make signoff  four      +0.661 / +2.513    0 / 0       +0.104  0         0      420,729 um2 of cells (90)       ``r31_release_14.rst``
r32   res_clk rise/fall, release layouts     four      .                  .           .       .         .      .                               ``r32_res_clk_rise_fall.rst``
r33   whole sign-off (2 KB derivative)       4         +1.125 / +3.348    0 / 0       +0.108  0         0      483,812 um2 of cells            ``r33_csr4_2k_first_pass.rst``
r34   crossing mend, five layouts, sign-off  all five  +0.439 / +2.662    0 / 0       +0.120  0         0      418,516 um2 of cells (block)    ``r34_register_crossing.rst``
r35   sign-off, bench's restated window      all five  +0.439 / +2.662    0 / 0       +0.120  0         0      418,516 um2 of cells (block)    ``r35_restated_window.rst``
r36   tracker timing simulation, RTL         3 and 4   .                  .           .       .         .      .                               ``r36_tracker_timing.rst``
====  =====================================  ========  =================  ==========  ======  ========  =====  ==============================  ==============================

A dot means the run did not reach the stage that gives that figure.

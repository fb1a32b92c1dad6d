r33: ratnagiri_csr4_2k, RTL, function checks and first full pass
================================================================

The derivative with 2 KB dechirp memories took its RTL from the specification's section of
that name after the second review (rows N1 to N11), and its layout from the derivative's
flow with two SRAM masters. This record covers the RTL and its checks, the rebuild of the four
released configurations, the first layout to GDS, its whole sign-off run and the project's
checks, and the freeze.

RTL and function checks
-----------------------

The change sits in ``csr_dechirp`` and ``csr_dechirp_fill`` behind ``CSR_DECHIRP_2K`` and in
the new wrapper ``csr_sram_512x32`` (commit e9798cb). Synthesis gives 41,578 cells and 6,058
registers, against the derivative's 41,821 and 6,242. The dechirp unit loses 369 registers
(four channels' port 0, port 1 and capture registers and the skid) and gains 185 (two SRAMs'
registers, the engine's half and the header's latched spectrum number).

``signoff run signoff/ratnagiri_csr4_2k.toml --only lock,design,bench,coverage,mutants``
passed with the 2 KB define alone, which shows that the define reaches the locked testbench:
it built ``ratnagiri_csr4`` and read the four-channel cases (1,064 stream words in the
workload run, two spectra of 532). Coverage was 99.92% of lines and 99.58% of branches.
Mutants: 28 of 30 caught over all, 17 of 20 in control logic. Of the five survivors, one is in
the new logic: ``flight_valid`` inverted in the 2 KB form's ``engine_busy`` keeps the
dechirp gate open while the unit is idle, which no port shows. The burst simulation now
counts gated clock edges while the unit is idle, and fails on that mutant (562,614 edges
against 0). The other four are in unchanged modules and were there before (r05). The
derivative's own ``lock,design,bench`` still passed.

The burst simulation (``make burst-sim``, about 970,000 cycles in 2 s) runs the dechirp unit
and the result stream with the kit's 2 KB model, keeps a shadow of every word written at the
macros' pins and checks the half at each swap:

==============================================================  ==========  ==============
event, from the frame's cycle 0                                 measured    specification
==============================================================  ==========  ==============
first read of the new half taken by its SRAM                    end of 53   end of 53
header of channel 0 on the port, res_ready high                 3,946       3,946
last word of channel 3 taken                                    4,757       4,757
FLAGS.RES_DROP after an overrun                                 end of 52   end of 52
==============================================================  ==========  ==============

Stops at bus cycles 44 and 45 of a frame 127 and of a frame 5 left the frame unwritten, and
stops at 46 to 51 wrote it whole; a frame 127 still swapped and streamed its spectrum. Core
resets in cycles 46 to 53 were followed by runs whose first spectrum was whole and numbered 0.
STATUS read in cycles 44 to 53 of a frame 127 never mixed its fields. No RTL assertion fired.
``make burst-sim-test`` patches a copy of the RTL so that RUN gates each write of a burst, and
the simulation failed on it as it must::

    frame 127 (index 127) written in part: 1 of 4 words
    BURST FAIL

Sign-off's bench runs Verilator without assertions, so the RTL's burst, swap and port-use
assertions are checked only in the simulator's runs (the burst simulation, and the ten locked
bench cases run once by hand under the define).

The released configurations
---------------------------

A clean clone of commit 763a110, which holds the RTL and the flow's support of two SRAM
masters, rebuilt the four released configurations from synthesis to GDS (revision 2 through
its ECO) in 22 minutes. Every file equals release 1.4's (r31):

=================================  ================  ======
file                               sha256 (start)    r31
=================================  ================  ======
flow/synth/ratnagiri_csr.v         4c8d9e147668107f  equal
flow/finish/ratnagiri_csr.def      f7fce555e742c4e8  equal
flow/finish/ratnagiri_csr.gds      0d1aafefff19b97d  equal
flow/finish/ratnagiri_csr.v        032f60f109b71fe4  equal
flow4/synth/ratnagiri_csr4.v       21164f0133b9b64a  equal
flow4/finish/ratnagiri_csr4.def    eead3d4acb030704  equal
flow4/finish/ratnagiri_csr4.gds    fb814e4938d0ae0b  equal
flow4/finish/ratnagiri_csr4.v      3afd8a2a5c980782  equal
r2/flow/synth/ratnagiri_csr.v      524d735768d5598f  equal
r2/flow/finish/ratnagiri_csr.def   33c30d5f065b6c64  equal
r2/flow/finish/ratnagiri_csr.gds   9a79654a7e22dbc0  equal
r2/flow/finish/ratnagiri_csr.v     a898a4bc014c3050  equal
flow_s90/synth/ratnagiri_csr.v     a70fdf64c81eb66c  equal
flow_s90/finish/ratnagiri_csr.def  631e9ee769f07c10  equal
flow_s90/finish/ratnagiri_csr.gds  6b64ceb26891fc36  equal
flow_s90/finish/ratnagiri_csr.v    5aa3c1e26a19912f  equal
=================================  ================  ======

The commits after it change only documents, ``signoff/pending``, the tools' README and the new
configuration's settings and sign-off file, none of which the four read.

Floorplan, trial tree and placement
-----------------------------------

The floorplan script sized the core from 434,723 um2 of cells (scan twins) and 1,713,352 um2
of SRAMs: 2669.38 x 1923.04 um, the height set by the filter-bank columns (specification,
section Derivative with 2 KB dechirp memories, Floorplan and power). The 2 KB SRAMs stand N
and FS at x = 1,956.38 um, and the result stream's 36 pins take the 397.7 um gap.

The trial tree read 3.224 ns from clk_a and 3.249 ns from clk_b, the latter 9 ps over the
3.24 ns gate, with 0.372 ns of skew. The latest sink is a result-stream register,
``u_stream.skid_data[5]``, at the east edge, behind the east spine half, a region driver with
0.185 pF and a group driver with 0.199 pF of load. The gated port 1 and capture registers of
the 2 KB SRAMs, the far sinks of review row M3, arrive within +0.05 ns of the mean (3.047 ns)
and the north SRAM's clk1 at +0.17 ns. Moving the spine's feed point to 50, 62 and 68% of its
length read 3.252, 3.251 and 3.327 ns, and splitting group drivers at 0.15 or 0.18 pF in place
of 0.20 pF left 3.249 ns, so the branch to the stream registers is not set by those settings. Its cells show the
cause: the region driver stands at x = 1,996 um beside the spine, its group driver at 2,524 um
(527 um of wire, 0.185 pF), and that group driver feeds back west to a tap at 2,266 um, whose 16
sinks reach out to the stream register at 2,608 um, so the last two stages run out and back
across the gap. Mending that means placing the group drivers and taps of the trunk script
differently, which every configuration's tree shares, and it was not tried. None of the trials
was kept, and the miss stands in ``signoff/pending``.

The project's equivalence proofs (``make DESIGN=ratnagiri_csr4_2k equiv equiv-placed``) found
the synthesized and the placed netlists equal to the RTL, with scan_en and test_mode held at
0 and the eight SRAMs compared at their pins, as for the other configurations.

Placement closed at +0.618 ns in func_a and +2.841 ns in func_b at ss, with scan flops, clock
gates, OCV and uncertainty in, at 45.4% over the core less the keep-out.

Layout and sign-off
-------------------

The tree, routing, two ECO rounds, fill and GDS ran without a router or antenna violation.
``make DESIGN=ratnagiri_csr4_2k signoff`` then ran the whole sign-off and the project's
checks on that layout. Sign-off passed 30 checks and failed only ``record``, because
``runs/signoff.csv`` had no row for the new configuration::

    SIGNOFF FAIL ratnagiri_csr4_2k (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels

The project's checks: 15 passed, and ``trial-cts`` failed as above. Passed: check-floorplan
and its planted faults, finish-test, cts-latency, routed-latency and routed-latency-layout,
routed-latency-test, the switch simulations of the synthesized and the routed netlist at ss,
tt and ff, the scan shift simulations of the placed and the routed netlist, the reset checks
of the RTL, the synthesized and the routed netlist, and burst-sim with burst-sim-test.

The first pass called for no RTL change, so the RTL and outline were frozen, with
``CORE_SIZE`` set to the sized core (commit 2288f61). The layout built again with the fixed
outline equals the first by sha256 (synthesized netlist, floorplan, placed and final DEF, GDS
and routed netlist). The whole sign-off then ran again with ``--record`` on it:

::

    SIGNOFF PASS ratnagiri_csr4_2k: 30 passed; not applicable: frozen, rebuilt, levels, record
    figures: ... die_area_um2=5.2308e+06 core_area_um2=5.1333e+06 cell_area_um2=4.8381e+05 power_mw=113.78 setup_slack_ns=1.1248 hold_slack_ns=0.10774

Every check of the first run passed again with the same figures, the die-area goal of the
freeze included, and the run wrote the configuration's 14 rows of ``runs/signoff.csv``. The
record check itself was not applicable in that run, since it wrote the rows it compares.

Worst setup paths at ss, sign-off's own reports:

======  =========================================================  ==========
mode    path                                                       slack (ns)
======  =========================================================  ==========
func_a  u_dechirp.u_butterfly.partial_high2[0] to product2[30]     +1.125
func_a  u_dechirp.u_butterfly.partial_high2[0] to product2[31]     +1.142
func_a  u_dechirp.u_butterfly.partial_high2[0] to product2[28]     +1.189
func_b  u_dechirp.u_butterfly.partial_high2[0] to product2[30]     +3.348
func_b  u_dechirp.u_butterfly.partial_high2[0] to product2[31]     +3.365
func_b  u_dechirp.u_butterfly.partial_high2[0] to product2[28]     +3.412
======  =========================================================  ==========

The path is the second half of the butterfly's twiddle multiplier: 0.83 ns of clock to
output, eight fa_2 carries in a row (about 6.0 ns), then the sum's remaining adders, 11.14 ns
of data in all. It is the class of the derivative's worst path on release 1.3's layout
(``partial_high1[0]`` to ``product1[28]``, 11.706 ns of data, r27), in the other lane of the
same multiplier. Why this layout's copy is 0.57 ns faster was not read.

=====================================  =====================  =====================
figure                                 ratnagiri_csr4 (r31)   ratnagiri_csr4_2k
=====================================  =====================  =====================
setup at ss, func_a / func_b (ns)      +0.456 / +2.679        +1.125 / +3.348
hold at ff, every mode (ns)            +0.121                 +0.108
insertion from clk_a / clk_b (ns)      3.406 / 3.439          3.265 / 3.315
skew at ss / ff (ns)                   0.352 / 0.145          0.336 / 0.138
clock-pin slew at typical (ps)         142.5                  101.4
shortest routed switch pulse (ns)      6.573                  6.579
IR drop                                0.66%                  0.61%
power at typical (mW)                  124.8                  113.8
placed cells                           47,107                 45,781
standard-cell area (um2)               495,675                483,812
die area (um2)                         5,721,500              5,230,773
=====================================  =====================  =====================

.. image:: images/r33_csr4_2k_routed.png
   :width: 480

CI
--

``.ci/run`` from a clean clone of commit f74cad3, with an empty HOME, passed 15 of 15 steps in
1,106 s (18.4 minutes), the new configuration's lock, design and bench checks (26 s), its flow
through placement with the floorplan check and both equivalence proofs (93 s), its early
sign-off run (59 s) and the burst simulation with its fault run (3 s) included. Without the
flow and early steps, a clone of 22561e3 took 897 s.

The picture is the finished layout with fill (``make DESIGN=ratnagiri_csr4_2k picture`` on
the final DEF). Not run here: the hand-off views of this configuration, which follow at its
closure, and a release run from a clean clone.

r30: release 1.3's sign-off record and revision 2's hand-off
============================================================

Release 1.3's layouts (run r26, commit 54545d2) stay as they are. This run renews the
block's rows of ``runs/signoff.csv`` from that release layout and completes revision 2's
hand-off, which stopped at its manifest in r26. No layout stage was run for the record; the
hand-off came from a clean build.

Sign-off record
---------------

The block's rows were written by a whole sign-off run with ``--record`` on the release
build folder of r26 itself, in a clone of commit 40fb955 (the lock with the speed grade's
limits, no change to the block's configuration or sources since 54545d2)::

    SIGNOFF PASS ratnagiri_csr: 30 passed; not applicable: frozen, rebuilt, levels, record
    figures: ... power_mw=110.39 period_ns=13.333 setup_slack_ns=0.71899 hold_slack_ns=0.10443 ...

The record check is not applicable in a run that records. The derivative's and revision 2's
rows were written the same way on the development layouts before r26 (commit cb6b012), and
those layouts equal the release's byte for byte. Each configuration's rows therefore come from
these layouts:

================  =================================  ================================================================
configuration     layout                             DEF sha256
================  =================================  ================================================================
ratnagiri_csr     r26 release build, recorded here   f7fce555e742c4e83be8c44ec78f3d2af470469da8cee1574064662418624ae9
ratnagiri_csr4    development, equal to r26          eead3d4acb03070407c03bbeec5f3fc780988e971491ff9c9357f8c2f8e606f6
ratnagiri_csr_r2  development, equal to r26          33c30d5f065b6c64db94f4e5879635bd0f1c85d454f3d0ad734fba0a4eba60b0
================  =================================  ================================================================

The block's figures moved from release 1.2's rows as the spares did (cell area 414,950 to
421,955 um2, setup slack +0.752 to +0.719 ns, hold +0.109 to +0.104 ns).

Revision 2's hand-off
---------------------

Since commit 4c368ec every hand-off view carries the configuration's name in its file name
and defines the top's cell, and the manifest fails unless each abstract, timing model and
netlist defines that one cell. Since 4a8b75d revision 2's ECO makes the block's layout first
where a build lacks it. A clean clone of 4a8b75d with an empty ``build/`` ran::

    make DESIGN=ratnagiri_csr_r2 synth finish gds eco-source
    make DESIGN=ratnagiri_csr_r2 signoff
    make DESIGN=ratnagiri_csr_r2 handoff

The block's and revision 2's synthesized netlists, DEFs, GDS and routed netlists equal r26's
by sha256 (revision 2's DEF 33c30d5f, GDS 9a79654a). Sign-off read SIGNOFF PASS (32), and the
hand-off wrote its set with the manifest, which says that the chip top instantiates the cell
``ratnagiri_csr`` from ``ratnagiri_csr_r2.lef`` and ``lib/ratnagiri_csr_r2.MODE.CORNER.lib``,
with the routed switch simulation (CONFIG read at version 0x02 after the switches) and
``masks.rst``::

    ratnagiri_csr_r2.lef         ... abstract LEF
    masks.rst                    ... masks that the revision changes against the base layout
    handoff exit 0

One of revision 2's eleven checks failed in that run: eco-slack, because the base's sign-off
parasitics come from the block's whole sign-off run, which a build of revision 2 alone does
not make. Since commit 8b6d776 sign-off's extraction of the base runs by itself where they are
missing; in the same clone at 8b6d776, ``make DESIGN=ratnagiri_csr_r2 eco-slack`` did so and
passed (``eco slack: PASS``). The manifest's cell test was seen to fail on a bad input: the
same set with ``--cell ratnagiri_csr_r2`` stops with ``handoff:
build/handoff_r2/ratnagiri_csr_r2.lef defines ['ratnagiri_csr'], not the one cell
ratnagiri_csr_r2`` (exit 1), and passes with ``--cell ratnagiri_csr``.

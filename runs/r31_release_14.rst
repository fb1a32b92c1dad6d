r31: release 1.4, clean checkout, make signoff for the block, the derivative, revision 2 and the speed grade
==========================================================================================================

A clean clone of commit 8c485a7 under ``/work``, with an empty ``build/``, ran ``make
signoff`` (the four configurations, every stage from synthesis to GDS, revision 2's ECO and
the grade's copy of the block's pins included, each whole sign-off run and each
configuration's project checks), then ``make handoff`` for each, and ``make switch-sim`` on
each synthesized netlist::

    SIGNOFF PASS ratnagiri_csr: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS ratnagiri_csr4: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS ratnagiri_csr_r2: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS ratnagiri_csr_s90: 31 passed; not applicable: frozen, rebuilt, levels
    signoff: 50 passed, 0 failed over 4 configurations; sign-off ratnagiri_csr PASS, ratnagiri_csr4 PASS, ratnagiri_csr_r2 PASS, ratnagiri_csr_s90 PASS

``make signoff`` took 191 minutes (17:14 to 20:25 UTC). The block's, the derivative's and
revision 2's switch simulations ran beside it from 19:17 on, at a lower priority; the hand-offs
and the grade's switch simulation followed, and all ended at 20:35. The grade's record check
passed within 2% of its rows of ``runs/signoff.csv`` (16 of 16 items).

The synthesized netlists, DEFs, GDS and routed netlists of the block, the derivative and
revision 2 equal r26's by sha256. The grade's four files equal those of its development
layout in r29, on which its rows of ``runs/signoff.csv`` were recorded with ``--record``.

================================  ================================================================
file                              sha256
================================  ================================================================
flow/synth/ratnagiri_csr.v        4c8d9e147668107f12b22896a436f3ebcdde706463b5d14137a1eefe87fa784d
flow/finish/ratnagiri_csr.def     f7fce555e742c4e83be8c44ec78f3d2af470469da8cee1574064662418624ae9
flow/finish/ratnagiri_csr.gds     0d1aafefff19b97d48d5217a2ff39a3fad3beb72f42e660ce18b1af9e1f62b37
flow/finish/ratnagiri_csr.v       032f60f109b71fe47b9bb29a19d249bb28532a1967cb8d7c3a3fe422e3200277
flow4/synth/ratnagiri_csr4.v      21164f0133b9b64ab47d648408a26d66d00534057f85916027d21f451fdf48de
flow4/finish/ratnagiri_csr4.def   eead3d4acb03070407c03bbeec5f3fc780988e971491ff9c9357f8c2f8e606f6
flow4/finish/ratnagiri_csr4.gds   fb814e4938d0ae0b892e30984227411fdfd2ae1c38189da2b71857ab01a9b273
flow4/finish/ratnagiri_csr4.v     3afd8a2a5c980782365370a40ae34a00cfcfe5fc3b528de82326a1c157e2dc5e
r2/flow/synth/ratnagiri_csr.v     524d735768d5598f715e42c0a7ad60e20fd62eb9a0f9c89efd84ae0923680ded
r2/flow/finish/ratnagiri_csr.def  33c30d5f065b6c64db94f4e5879635bd0f1c85d454f3d0ad734fba0a4eba60b0
r2/flow/finish/ratnagiri_csr.gds  9a79654a7e22dbc0dd61aa4af3eb17cef923a2373182b47b1e4c098330548222
r2/flow/finish/ratnagiri_csr.v    a898a4bc014c30501b3e96e8d54810d65acb3370c3b9dd2afa5666724d00d6fa
flow_s90/synth/ratnagiri_csr.v    a70fdf64c81eb66cb223cf1e73f20de23bb04011e2499c484f58c5e172853ab1
flow_s90/finish/ratnagiri_csr.def  631e9ee769f07c103667bd50f3105c84ad5f180ed5c96d9c8b2bd1d7ac0822a2
flow_s90/finish/ratnagiri_csr.gds  6b64ceb26891fc364cabf40fe2560dde60c3d746ec11519347d7fc6b527e47e6
flow_s90/finish/ratnagiri_csr.v   5aa3c1e26a19912f02836900d2fbcc39817c1bfb3b67f35a7f15482b123dc8ed
handoff/manifest.rst              4dbe4c2d5d04ba68c0889dce069b77e6b829896f2a838c4fa82c012b83c1fa8b
handoff4/manifest.rst             cab14cf7b9af593324f07c833e209ae5227b5fded7dc2deb93649845111699f0
handoff_r2/manifest.rst           2b5a185c22aa33b611c5d395d02e637f1ac687b8c219260cbbc8fb379a26700f
handoff_s90/manifest.rst          14701445b6bf0e86a4e55d9711292865243ab81c2758e7c2218c0748257fd686
================================  ================================================================

Every hand-off set was written with its manifest, each naming the cell ``ratnagiri_csr`` (the
derivative's ``ratnagiri_csr4``) and the verdict PASS. Worst port hold slack: +0.106 ns for the
block and revision 2, +0.129 ns for the derivative and +0.143 ns for the grade. The switch
simulations of the synthesized netlists passed at ss, tt and ff, with a shortest pulse of
6.633 ns at ss for the block, the derivative and revision 2 and 5.522 ns for the grade, against
its 5.456 ns bound.

Not run in this release: a whole sign-off with ``--record`` in the release clone itself; the
rows come from the byte-equal layouts named here and in r30.

r26: release 1.3, clean checkout, make signoff for the block, the derivative and revision 2
===========================================================================================

A clean clone of commit 54545d2 under ``/work``, with an empty ``build/``, ran ``make
signoff`` (the three configurations, every stage from synthesis to GDS, revision 2's ECO
included, each whole sign-off run and the project's twelve checks of each), then ``make
handoff`` for each, ``make trial-cts`` for the block and the derivative, and ``make
switch-sim`` on the three synthesized netlists::

    SIGNOFF PASS ratnagiri_csr: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS ratnagiri_csr4: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS ratnagiri_csr_r2: 32 passed; not applicable: rebuilt, levels
    signoff: 36 passed, 0 failed over 3 configurations; sign-off ratnagiri_csr PASS, ratnagiri_csr4 PASS, ratnagiri_csr_r2 PASS

The lock check ran and passed in this clone. ``make signoff`` took 121 minutes (11:37 to 13:38
UTC), the rest 7 minutes. The block's and the derivative's hand-off sets were written. Revision
2's was not: ``handoff_manifest.py: No such file or directory: 'build/handoff_r2/ratnagiri_csr_r2.lef'``,
because the abstract is written under the block's name; its ``masks.rst`` and the other views
were written. Trial trees: the block 3.113 ns and 0.377 ns of skew, the derivative 3.155 ns and
0.289 ns, both under the 3.24 ns gate. The synthesized netlists' switch simulations passed at
every corner, shortest pulse 6.633 ns at ss. Port hold: +0.106 ns (block, register port in),
+0.129 ns (derivative, result stream out). Revision 2's mask list and endpoint slacks equal
r25's.

The layouts equal, by sha256, those of the development runs on which ``runs/signoff.csv``
was recorded (revision 2 and the derivative) and the block's development run.

.. image:: images/r26_routed.png
   :width: 480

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
================================  ================================================================

Not run in this release: a whole sign-off with ``--record`` in the release clone itself; the
rows come from the byte-equal layouts named above.

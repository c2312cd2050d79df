Release 1.8 (release-1.8)
=========================

``make signoff`` ran once, in a clean clone of commit ``b093523`` with an empty build folder
and an empty ``HOME``, while ``.ci/run`` ran from another clean clone of the same commit. It
builds and signs off both grades' handed-off layouts, outline-4 and strip-9 at 140 MHz and the
coil group of layout g160 and g160-strip-9 at g160, with the project's own checks::

   PASS signoff-outline-4
   OPEN signoff-strip-9
   PASS check-flat-strip-9
   PASS check-model-strip-9
   PASS check-scan-strip-9
   PASS check-reset-strip-9
   PASS check-reset-clears-140
   FAIL check-rc-outline-4
   PASS check-margins-outline-4
   FAIL check-rc-strip-9
   FAIL check-margins-strip-9
   PASS check-spares-outline-4
   PASS check-spares-strip-9
   PASS signoff-nbt_coil_group-g160
   OPEN signoff-g160-strip-9
   PASS check-flat-g160-strip-9
   FAIL check-model-g160-strip-9
   PASS check-scan-g160-strip-9
   PASS check-reset-g160-strip-9
   PASS check-interfaces-g160-strip-9
   PASS check-reset-clears-g160
   PASS check-rc-nbt_coil_group-g160
   PASS check-margins-nbt_coil_group-g160
   PASS check-rc-g160-strip-9
   PASS check-margins-g160-strip-9
   PASS check-spares-nbt_coil_group-g160
   PASS check-spares-g160-strip-9
   21 passed, 2 open, 4 failed in 105 minutes
   handed off: nbt_coil_group outline-4 and nbt_top strip-9 (140 MHz), nbt_coil_group g160 and nbt_top g160-strip-9 (160 MHz)

The two open steps are the tops' whole runs, open on the rows of ``signoff/pending``: strip-9
on the mutant bar and its placed-cell goal (``SIGNOFF OPEN``, 31 passed), g160-strip-9 on the
mutant bar (32 passed). The four failed steps are the project's own rows of
``signoff/pending``: the 140 MHz layer RC rows (outline-4: 2 of the 200 worst endpoints over
0.2 ns; strip-9: 8), strip-9's stage margin at global route (``u_coil_group_3/sample_data[37]``
1.433 ns estimated, 0.539 ns extracted, against the margin of 0.85 ns) and g160-strip-9's
timing model (one slow-corner figure 50.2 ps pessimistic against 50 ps). Each whole run's
extraction equals the one that the views and hand-off read. The GDS of all four layouts equal
those of the working build (outline-4 ``e07bebf1``, strip-9 ``b39d7bc1``, g160 coil group
``1176293f``, g160-strip-9 ``ba9d450e``), and so does g160-strip-9's final DEF, written in
wiring order.

``.ci/run`` in the other clone, with an empty ``HOME``: 23 passed, 0 failed in 43 minutes,
sharing the machine with ``make signoff``, over the 20 minutes aimed at. The function runs of
the two tops take 603 and 530 s, most of it their mutant draws; the release case takes 29 s.
From a clean clone of ``ae74687``, which adds documents and pending-row text only, ``.ci/run``
ran again with the machine to itself: 23 passed, 0 failed in 46 minutes (the top's function
runs 641 and 548 s), so the time over the aim is CI's own and not the shared machine's.

``make handoff`` in the working build: both manifests PASS (20 files each), the manifest test
fails on a changed and on a missing SDC as it must, and the hand-off netlists of both levels of
both grades read with their SPEF at every corner without a message.

Not run in this release: ``--release`` runs of the tops (they would fail on the mutant bar),
the extra DRC rules in ``make signoff`` (run apart on both tops, PASS), and the tops of release
1.7 and the earlier layouts and ECO steps, which run at commits ``86738e4`` and ``de88e37``.

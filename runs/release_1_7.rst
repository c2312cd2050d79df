Release 1.7 (release-1.7)
=========================

``make signoff`` ran once, in a clean clone of commit ``8777a66`` with an empty build folder
and an empty ``HOME``, while ``make ci`` ran from another clean clone of the same commit. It
builds and signs off both grades' handed-off layouts, outline-4 and strip-8 at 140 MHz and the
coil group of layout g160 and g160-strip-8 at g160, with the project's own checks::

   PASS signoff-outline-4
   OPEN signoff-strip-8
   PASS check-flat-strip-8
   PASS check-model-strip-8
   PASS check-scan-strip-8
   PASS check-reset-strip-8
   PASS check-reset-clears-140
   FAIL check-rc-outline-4
   PASS check-margins-outline-4
   FAIL check-rc-strip-8
   PASS check-margins-strip-8
   PASS check-spares-outline-4
   PASS check-spares-strip-8
   PASS signoff-nbt_coil_group-g160
   OPEN signoff-g160-strip-8
   PASS check-flat-g160-strip-8
   PASS check-model-g160-strip-8
   PASS check-scan-g160-strip-8
   PASS check-reset-g160-strip-8
   PASS check-interfaces-g160-strip-8
   PASS check-reset-clears-g160
   PASS check-rc-nbt_coil_group-g160
   PASS check-margins-nbt_coil_group-g160
   PASS check-rc-g160-strip-8
   PASS check-margins-g160-strip-8
   PASS check-spares-nbt_coil_group-g160
   PASS check-spares-g160-strip-8
   23 passed, 2 open, 2 failed in 112 minutes
   handed off: nbt_coil_group outline-4 and nbt_top strip-8 (140 MHz), nbt_coil_group g160 and nbt_top g160-strip-8 (160 MHz)

The two failed steps are the 140 MHz layer RC rows of ``signoff/pending`` (outline-4: 2 of the
200 worst endpoints over 0.2 ns; strip-8: 29), and the two open ones the tops' mutant bar
(25 of 30 on each mended copy). Each whole run's extraction equals the one that the views and
hand-off read. The GDS of all four layouts equal those of the working build (outline-4
``e07bebf1``, strip-8 ``bffdd22c``, g160 coil group ``1176293f``, g160-strip-8 ``61030491``),
and g160-strip-8's final DEF, written in wiring order, is equal too.

``make ci`` in the other clone: 21 passed, 0 failed in 2,773 s (46 minutes), sharing the
machine with ``make signoff``, over the 20 minutes aimed at. The two function runs of the tops
take 703 and 620 s, most of it their mutant draws. ``.ci/run`` itself was not run here; it
installs its packages and calls the same target.

``make handoff`` in the working build: both manifests PASS (20 files each), the manifest test
fails on a changed and on a missing SDC as it must, and the hand-off netlists of both levels of
both grades read with their SPEF at every corner without a message.

Not run in this release: ``--release`` runs of the tops (they would fail on the mutant bar as
in release 1.6), the extra DRC rules in ``make signoff`` (run apart on both tops, PASS), and the
ECO steps and rebuild of the earlier layouts, which run at commit ``de88e37``.

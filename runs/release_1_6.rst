Release 1.6 (release-1.6)
=========================

``make signoff`` ran once, in a clean clone of commit ``89b3946`` with an empty build folder
and an empty ``HOME``, while CI ran from another clean clone of the same commit. It signs
off both grades and rebuilds every released layout::

   PASS signoff-outline-4
   OPEN signoff-eco2
   PASS check-flat-eco2
   PASS check-model-eco2
   PASS check-scan-eco2
   PASS check-reset-eco2
   PASS check-masks-eco2
   FAIL check-rc-outline-4
   PASS check-margins-outline-4
   FAIL check-rc-strip-7
   PASS check-margins-strip-7
   PASS check-spares-outline-4
   PASS check-spares-strip-7
   PASS check-eco-reuse-strip-7
   PASS signoff-nbt_coil_group-g160
   OPEN signoff-nbt_top-g160
   PASS check-flat-g160
   PASS check-model-g160
   PASS check-scan-g160
   PASS check-reset-g160
   PASS check-interfaces-g160
   PASS check-rc-nbt_coil_group-g160
   PASS check-margins-nbt_coil_group-g160
   PASS check-rc-nbt_top-g160
   PASS check-margins-nbt_top-g160
   PASS check-spares-nbt_coil_group-g160
   PASS check-spares-nbt_top-g160
   PASS released-layouts
   24 passed, 2 open, 2 failed in 102 minutes
   handed off: nbt_coil_group outline-4 and nbt_top eco2 on strip-7 (140 MHz), nbt_coil_group and nbt_top g160 (160 MHz)
   released layouts: PASS, 8 GDS at their digests

The two failed steps are the layer RC rows of the 140 MHz grade, which stand in
``signoff/pending`` (outline-4: 2 of 200 endpoints over 0.2 ns, strip-7: 33). The two open
steps are the tops' mutant bars, rows of ``signoff/pending`` as well. Every other step
passed, grade g160's layer RC and stage margins among them.

The run took 102 minutes of wall time (370 minutes of CPU). The GDS that the clean folder
built equal those of the working build from which the whole runs of the records were made:
grade g160's coil group ``1176293f...`` and top ``33d1490c...``, outline-4 ``e07bebf1...``,
strip-7 ``a487ecde...`` and ECO 2 ``c822bae0...``. The verdict lines of the grade's steps::

   verdict: SIGNOFF PASS nbt_coil_group_g160: 31 passed; not applicable: frozen, levels, faults
   verdict: SIGNOFF OPEN nbt_top_g160 (not signed off): 32 passed; open: mutants; not applicable: frozen
   same extraction: PASS, 3 corners equal but for the date

The same commit in CI (``.ci/run`` from a clean clone, sharing the machine with the run
above)::

   23 passed, 0 failed   (48 minutes of wall time, over the 20 minutes aimed at)

``make handoff`` in the same clone collected both grades and checked them against
``views/handoff.sha256`` and ``views/handoff_g160.sha256``::

   handoff: PASS, 20 files equal views/handoff.sha256
   handoff: PASS, 20 files equal views/handoff_g160.sha256
   handoff manifest test: PASS, a changed and a missing nbt_coil_group/nbt_coil_group.sdc both fail
   handoff netlist: PASS
   handoff netlist g160: PASS

Later commits hold this record, the run table row and the README line that gives the time.

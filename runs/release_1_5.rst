Release 1.5 (release-1.5)
=========================

``make signoff`` ran in a clean clone of the repository with an empty build folder and an empty
``HOME``, three times, each after a fault of the make files that the run before had shown.

First run, commit ``853e76b``, empty build folder (25 minutes)::

   PASS signoff-outline-4
   FAIL signoff-eco2
   ...
   PASS check-margins-outline-4
   PASS check-spares-outline-4
   FAIL check-spares-strip-7
   PASS released-layouts
   4 passed, 0 open, 10 failed

ECO 2's cone step compared against strip-7's synthesis and DEF before any make had built
strip-7, and the layer RC, stage margin and spare steps of strip-7 found no layout. Every ECO 2
step failed on that. Outline-4 was built and signed off from nothing (``SIGNOFF PASS
nbt_coil_group_outline4``), and the five released layouts were rebuilt to their digests::

   released layouts: PASS, 5 GDS at their digests

The cone step now builds the layout first, and the strip-7 steps build strip-7 (commit
``384eed4``). The second run, in the same clone pulled to ``384eed4`` on the build folder of the
first, gave::

   PASS signoff-outline-4
   FAIL signoff-eco2
   FAIL check-flat-eco2 check-model-eco2 check-scan-eco2 check-reset-eco2 check-masks-eco2
   FAIL check-rc-outline-4
   PASS check-margins-outline-4
   FAIL check-rc-strip-7
   PASS check-margins-strip-7
   PASS check-spares-outline-4
   PASS check-spares-strip-7
   PASS released-layouts

ECO 2 was built to its GDS and views, but its mask step stopped on ``PYTHON_EXE``, which the
levels' makes did not receive in their clean environment, so the ECO 2 steps failed before
their checks. The two layer RC steps fail on the rows of ``signoff/pending`` (outline-4: 2 of
200 endpoints over 0.2 ns, strip-7: 33). The make files hand ``PYTHON_EXE`` on since commit
``3a64381``, and the failed ECO 2 steps were run one by one in the same clone and build folder
at that commit:

::

   OPEN signoff-eco2        SIGNOFF OPEN nbt_top_eco2: 33 passed; open: mutants
                            same extraction: PASS, 3 corners equal but for the date
   PASS check-masks-eco2    eco masks: PASS, 9 layers differ, no base layer
   PASS check-flat-eco2
   PASS check-model-eco2
   PASS check-scan-eco2
   PASS check-reset-eco2
   FAIL check-rc-strip-7    33 endpoints off by more than 0.2 ns (pending row)

With the second run's other steps, release 1.5's ``make signoff`` thus gives 11 steps passed,
1 open (ECO 2's mutant bar) and 2 failed (the layer RC rows of outline-4 and strip-7), in a
clone and build folder that started empty, though over three runs rather than one. ECO 2's
GDS in the clean folder equals the working build's (``c822bae0...``).

Strip-7 and outline-4 rebuilt in the clean folder to the same GDS as in the working build
(``e07bebf1...`` and ``a487ecde...``), so the whole runs of outline-4, strip-7 and ECO 2 made
on the working build hold for them. Those runs are in the run table: outline-4 ``SIGNOFF PASS``
with ``--record`` and with ``--release`` (31 passed), strip-7 ``SIGNOFF FAIL`` on its mutant bar
and power goal (pending rows), ECO 2 ``SIGNOFF OPEN`` with ``--record`` (32 passed, mutants
open) and ``SIGNOFF FAIL`` with ``--release`` on the mutant bar alone (33 passed).

The project's own checks on ECO 2's top in the working build (commit ``3a64381``) passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing
     - slow: setup +0.595, hold +0.351 ns, insertion 2.585 ns, skew 0.450 ns; fast: hold
       +0.105 ns, insertion 1.128 ns, skew 0.160 ns; PASS at both corners
   * - timing model against flat timing
     - 0 faults over 796 figures a corner, within 8 ps; the planted arc of ``m_axis_tvalid``
       caught
   * - scan shift
     - 13 chains, 0 wrong bits; the cut copies fail as they must
   * - four-state reset
     - no control output unknown; the cut copy fails
   * - masks against strip-7
     - PASS, 9 layers differ (Metal1 to Metal5, Via1 to Via4), no base layer

``make handoff`` in the working build passed against the committed manifest, with every
hand-off netlist read with its SPEF at all three corners. CI (``make ci``) from a clean clone
of ``80b2e4c`` with an empty ``HOME`` passed 17 of 17 steps in 43 minutes, while sign-off runs
shared the machine. The commits after ``80b2e4c`` change records, documents, the hand-off
manifest, ECO 2's picture resolution and the make files of ``make signoff``, which CI does not
run.

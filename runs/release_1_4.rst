Release 1.4 (outline-3, strip-6, release-1.4)
=============================================

Release 1.4 hands off the coil group of outline-3 (runs/coil_group_fanout.rst) and the top of
strip-6 (runs/strip6.rst). The run release-1.4 is ``make signoff`` and then ``make handoff``
from a clean clone of commit ``3e340a5``, with an empty build folder and an empty home, in 59
minutes on 8 threads, while CI ran beside it from another clean clone of the same commit.

Summary of make signoff
-----------------------

::

   PASS signoff-outline-3
       same extraction: PASS, 3 corners equal but for the date
       verdict: SIGNOFF PASS nbt_coil_group_outline3: 31 passed; not applicable: frozen, levels, faults
   OPEN signoff-strip-6
       same extraction: PASS, 3 corners equal but for the date
       verdict: SIGNOFF OPEN nbt_top_strip6 (not signed off): 32 passed; open: mutants; not applicable: frozen
   PASS check-flat-strip-6
   PASS check-model-strip-6
   PASS check-scan-strip-6
   PASS check-reset-strip-6
   PASS check-rc-outline-3
   PASS check-margins-outline-3
   FAIL check-rc-strip-6
       rc correlation, placement estimate: FAIL, 21 endpoints off by more than 0.2 ns
   PASS check-margins-strip-6
   PASS released-layouts
       released layouts: PASS, 3 GDS at their digests
   9 passed, 1 open, 1 failed
   handed off: nbt_coil_group outline-3 and nbt_top strip-6

The open step is strip-6's mutant bar and the failed one the top's layer RC slack bound, the
two rows of ``signoff/pending`` that concern the layouts handed off. Both whole runs rebuilt
the committed views (``rebuilt``), and strip-6's run passed ``levels`` on outline-3's run of
the same GDS and ``record`` against the whole run of commit ``b0bf09d`` in
``runs/signoff.csv``.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - GDS digest
     - Against
   * - Coil group, outline-3
     - ``99bd8cd0...``
     - the build of the whole runs, same
   * - Top, strip-6
     - ``8d788fbc...``
     - the build of the second whole run, same
   * - Coil group, outline-2
     - ``893cc37e...``
     - ``views/released_gds.sha256``, same
   * - Top, strip-5
     - ``2519149a...``
     - ``views/released_gds.sha256``, same
   * - Top, ECO 1
     - ``f3508bbe...``
     - ``views/released_gds.sha256``, same

The released-layouts step also saw a copy of the digest list with one digest changed fail.

Hand-off
--------

``make handoff`` collected the 20 files of outline-3 and strip-6 and found them equal to
``views/handoff.sha256``, its test saw a changed and a missing file fail, and each level's
netlist read with its SPEF at every corner without a message or an unmatched entry::

   handoff netlist nbt_top fast: PASS
   handoff netlist: PASS

Sign-off runs of the release
----------------------------

In the project's build folder, each with its own output folder:

.. list-table::
   :header-rows: 1

   * - Command
     - Verdict
   * - ``signoff run signoff/nbt_coil_group_outline3.toml -j 6 --record``
     - SIGNOFF PASS, 30 passed; not applicable: frozen, levels, faults, record
   * - ``signoff run signoff/nbt_coil_group_outline3.toml --release -j 6 --out build/release/nbt_coil_group_outline3``
     - SIGNOFF PASS, 31 passed
   * - ``signoff run signoff/nbt_top_strip6.toml -j 8 --record`` (commit ``a064b64``)
     - SIGNOFF FAIL, 30 passed; failed: mutants, antenna
   * - ``signoff run signoff/nbt_top_strip6.toml -j 8 --record`` (commit ``b0bf09d``)
     - SIGNOFF OPEN, 31 passed; open: mutants
   * - ``signoff run signoff/nbt_top_strip6.toml --release -j 8 --out build/release/nbt_top_strip6``
     - SIGNOFF FAIL, 32 passed; failed: mutants
   * - ``make extra-drc EXTRA_DRC_TOP=nbt_top_strip6`` (``--only drc``, the kit's extra rules)
     - PASS, 2,438 s

CI
--

``make ci`` from a clean clone of ``3e340a5`` with an empty home passed 15 of 15 steps in 31
minutes at 6 threads, with ``make signoff`` running beside it. Later commits change documents
only.

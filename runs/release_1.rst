Release 1.0 (release-1)
=======================

Release 1.0 is commit ``104c17f``. Its two levels were signed off in the project's build
folder, once in a whole run with ``--record`` and once with ``--release``, each with its own
output folder::

   signoff run signoff/nbt_coil_group.toml -j 6 --record
   signoff run signoff/nbt_top.toml -j 8 --record
   signoff run signoff/nbt_coil_group.toml --release -j 6 --out build/release/nbt_coil_group
   signoff run signoff/nbt_top.toml --release -j 8 --out build/release/nbt_top

::

   SIGNOFF PASS nbt_coil_group: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS nbt_top: 32 passed; not applicable: frozen, record
   SIGNOFF PASS nbt_coil_group: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS nbt_top: 33 passed; not applicable: frozen

The release runs passed ``record`` against the ``runs/signoff.csv`` of the whole runs. Then
``make signoff`` and ``make handoff`` ran from a clean clone of the same commit, with an
empty build folder and an empty ``HOME``, on 8 threads. Both levels came out with the same GDS
as in the project's build (coil group ``4ad5f7af...``, top ``a4a1c9ea...``), and the hand-off
matched the committed manifest, so the committed views are those of the release. The whole run
took 43 minutes.

.. list-table::
   :header-rows: 1

   * - Step of ``make signoff``
     - Result
     - Figures
   * - ``signoff-nbt_coil_group``
     - PASS
     - SIGNOFF PASS, setup +0.623 ns, hold +0.082 ns, 17.1 mW
   * - ``signoff-nbt_top``
     - PASS
     - SIGNOFF PASS, setup +0.298 ns, hold +0.056 ns, 96.7 mW
   * - ``check-flat``
     - PASS
     - setup +0.308 ns slow, hold +0.056 ns fast, insertion 2.246 / 1.106 ns, skew 0.231 ns
       over 14,439 registers
   * - ``check-model``
     - FAIL
     - fast model passes; slow model 6 of 796 figures beyond the tolerances (pending)
   * - ``check-scan``
     - PASS
     - 13 chains of 809 to 1,259 flops read back, and both broken copies fail
   * - ``check-reset``
     - PASS
     - no control output unknown in 400 cycles after reset
   * - ``check-rc-nbt_coil_group``
     - PASS
     - -1.83%, 0 of 200 endpoints over 0.2 ns
   * - ``check-margins-nbt_coil_group``
     - PASS
     - margins 1.20, 0.60, 0.50 ns
   * - ``check-rc-nbt_top``
     - FAIL
     - +0.77%, 57 of 200 endpoints over 0.2 ns (pending)
   * - ``check-margins-nbt_top``
     - PASS
     - margins 3.30, 2.30, 0.80 ns; largest errors 3.201, 1.797, 0.401 ns

The model check compares the top's Liberty models, written from the flow's extraction scaled
by 1.12 and 0.88, with flat timing on sign-off's own extraction. At the slow corner six
figures lie outside the tolerances of 25 ps optimistic and 50 ps pessimistic::

   fault: m_axis_tdata[70] output_min against core_clk: model 2.7172, flat 2.6921 ns, optimistic
   fault: s_axi_awaddr[9] hold against axi_clk: model 0.8081, flat 0.8338 ns, optimistic
   fault: s_axi_awaddr[9] setup against axi_clk: model 1.1913, flat 1.1405 ns, pessimistic
   fault: s_axi_wvalid setup against axi_clk: model 1.2415, flat 1.1892 ns, pessimistic
   fault: scan_in[2] hold against core_clk: model 0.6322, flat 0.6648 ns, optimistic
   fault: scan_in[3] hold against core_clk: model 0.8072, flat 0.8352 ns, optimistic
   model check slow: FAIL, 6 faults over 796 figures
   model check fast: PASS, 0 faults over 796 figures

The check had passed on route-13, where the flat timing of the top read the flow's extraction
because sign-off's was older than the final DEF. The two extractions of strip-2 differ by up to
33 ps on these ports, and which of them the model should follow was not settled.

CI (``bash .ci/run``) passed all 12 steps in 12 minutes from a clean clone of commit
``159d53f``, which differs from the release only in documents and run records.

The kit's extra DRC rules at the top were run apart (``[decks] extra_rules`` left at its
default in a copy of the configuration under ``build/``, ``--only drc``). On route-13 they
passed after 88 minutes, with 3 markers of rule M3.d (Metal3 area under 0.144 um2), all in the
top's own cell and inside the coil groups' outlines, 0.74 to 2.2 um above their south edges,
which the command counts as inside the hardened block::

   (2466.285, 566.06) - (2466.805, 566.26)
   (2229.645, 566.06) - (2230.165, 566.26)
   (809.135, 567.315) - (809.425, 567.525)

No marker lay inside the kit's RAMs.

The same run on strip-2 started while the coil group's own sign-off folder was being
rewritten, so the group's report was not found and the coil groups were checked inside
rather than as a hardened block. Its back-end deck ended after 1,602 s with 4,096 markers of
rule ``metal1_pin_Offgrid``, 1,024 in each coil group, and every one lies inside the kit's
``RM_IHPSG13_1P_256x64_c2_bm_bist`` of that group (``u_history.u_macro``, placed at
(87.84, 1,283.52) um in the group, orientation N). In the RAM cell's own coordinates they are
the points at y = 33.6 and 34.2 um, for x from 1.471 to 783.009 um, for example::

   top (3835.791, 1883.04) = group 3 (814.671, 1317.72) = RAM (726.831, 34.2)
   top (109.471, 1882.44)  = group 0 (89.311, 1317.12)  = RAM (1.471, 33.6)

These are the off-grid Metal1 pin shapes of the kit's own GDS of that RAM, which the command
leaves out when it treats the RAM, or the coil group, as a black box. The front-end and well
decks found nothing. The extra rules of that run had not ended when this release landed.

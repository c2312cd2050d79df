ECO 2 of the top, the first metal revision (eco2)
=================================================

ECO 2 sets the ID register to the block's first metal revision, 0x4E42_5411 in place of
0x4E42_5401 (the interface, section Register map), on the routed strip-7 and in its metal
layers alone. Strip-7 is laid out from ECO 1's patched copy with spare cells (run record
Spare cells of outline-4 and strip-7). The RTL and model change is
``eco/eco2/1_metal_revision.patch`` and the bench change ``eco/eco2/2_metal_revision_case.patch``,
both applied to a copy of ECO 1's copy under ``build/nbt_top_eco2/source``. The layout was
made with ``make eco2 LEVEL=nbt_top LAYOUT=strip-7`` at commit ``565b89a``.

Bench
-----

``make check-eco2-case LEVEL=nbt_top`` runs the registers run of the patched bench on ECO 1's
copy, which is strip-7's RTL, and on ECO 2's copy::

   base: fail as expected, 4 reads of ID, first: 317.8 ns, core cycle 44: read of 0000 returned 4e425401, expected 4e425411
   patched: pass as expected, BENCH PASS
   eco2 case: PASS

All twelve runs of the top's bench pass on ECO 2's copy (``signoff run
signoff/nbt_top_eco2.toml --only lock,design,bench``, and the whole runs below). The model's
cases of the copy are generated again and only the ID reads differ from ECO 1's
(``eco/eco2/cases.sh``).

Changed logic
-------------

``flow/eco_cones.py`` compared the 18,073 register, RAM, coil group and port inputs of strip-7's
synthesis with those of ECO 2's copy::

   sinks that differ in simulation: 1
   sinks whose cones differ in structure and simulate alike: 3148, set apart by SAT: 0
   changed sinks: 1
     changed u_register_block.rdata_register[4]/D/0

Only the ID cone changes: the next state of read data bit 4, which now reads 1 at address
0x0000. A synthesis of the copy with the project's cell list built that cone from
``sg13g2_a21o_1`` and ``nand4_1`` among others, which no spare kind has, so ECO 2's copy is
synthesized with every logic cell barred whose function no spare kind has. The cone is then
nine cells (three ``a22oi_1``, three ``o21ai_1``, ``nand2b_1``, ``nand3_1``, ``or2_1``), fed
by 13 nets that gates of strip-7 already compute and by 7 register outputs. Two of those nets
had been inverted by strip-7's timing repair, and ``flow/eco_spares.py`` takes them from nets
of the right function in the routed netlist.

Spares
------

``flow/eco_spares.py`` gives each cone cell the unused spare of the same function nearest the
centre of the pins that it joins, within 200 um, from the changed register down. The first
mapping ran on strip-7 with one of each AND-OR form to a group (commit ``5064791``)::

   eco spares: FAIL, nearest unused spare of the function of sg13g2_o21ai_1 for _20201_ near
     u_register_block.rdata_register[4]$_DFFE_PP0P_ at (827.5, 145.5) um is spare_4_o21ai_1_0,
     174.1 um away, beyond the reach of 150 um
   eco spares: FAIL, nearest unused spare of the function of sg13g2_a22oi_1 for _20200_ ...
     spare_4_a22oi_1_0, 178.6 um away, beyond the reach of 150 um
   eco spares: FAIL, 4 of 9 cone cells have no unused spare within the reach

The group next to the register held one ``o21ai_1`` and one ``a22oi_1`` and the cone takes
three of each. The spare rule was changed to three of each AND-OR form to a group (the flow
reference, section Spare cells), and strip-7 was laid out again. A mapping that served each
cell from the register alone would pile the cells beside it and give 12.5 mm of cone wiring,
since the cone's sources lie 640 to 940 um east of it, so the cells are placed by the centre
of their connections (5.9 mm of new wiring), and the reach was set to 200 um, a little over
the median distance between groups. On the new strip-7::

   eco spares: PASS, 9 cone cells on spares, largest distance from a cell's connections 171.7 um
   new connections, driver to load: 29, 5918 um in all, longest 563 um
   eco connect: 41 nets touched, 100924 instances as before
   eco verify: PASS, 1 changed sinks, each equal to the patched synthesis

The nine spares used are in groups 6, 8 and 9: ``spare_6_nand2b_1_0``, ``spare_6_o21ai_1_1``,
``spare_6_a22oi_1_1``, ``spare_8_o21ai_1_0``, ``spare_8_nand3_1_0``, ``spare_9_or2_1_0``,
``spare_9_o21ai_1_0``, ``spare_9_a22oi_1_1`` and ``spare_9_a22oi_1_2``. The verification
applies the edits to a copy of the database and compares the netlists before and after, so
it is independent of the mapping.

The picture below is ``make eco2-final``'s detail picture of the clean build of ``3a64381``,
reduced to a palette by ``flow/shrink_png.py``.

.. image:: nbt_top_eco2_detail.png
   :width: 600

The old cone's last gate is left in place without a load, and its output net is removed.

Layout
------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``eco2-edit``
     - 9 spares in use, 1 net left without a load removed, 0 cells added, removed, moved or
       resized (the step compares every cell's master, place and orientation), 40 nets
       routed again globally
   * - ``eco2-route``
     - detailed route of the 40 nets, 0 violations
   * - ``eco2-antenna``
     - 0 rounds of layer hops, no cell added, no diode
   * - ``eco2-final``
     - setup +0.659, hold +0.156 ns (flow figures), 0 router markers
   * - changes against strip-7
     - cells added, removed, resized and moved 0 (fill included); nets added 9, removed 1,
       with other pins 31, with other wiring 32 (one of them a neighbour that the detailed
       router moved); supply wiring unchanged

Masks
-----

``make eco2-masks LEVEL=nbt_top LAYOUT=strip-7`` compares strip-7's GDS with ECO 2's, layer by
layer (``checks/eco_masks.py``)::

   layer                gds      class        before      after  differing
   Metal1.drawing       8/0      metal      17173477   17173493         60
   Metal2.drawing       10/0     metal      10111388   10111517        493
   Via1.drawing         19/0     metal       6220664    6220680         60
   Via2.drawing         29/0     metal       3534204    3534300        208
   Metal3.drawing       30/0     metal       4457832    4458212        660
   Via3.drawing         49/0     metal       1789104    1789258        226
   Metal4.drawing       50/0     metal        809124     809447        485
   Via4.drawing         66/0     metal       1194302    1194378        124
   Metal5.drawing       67/0     metal        363855     363972        181
   eco masks: PASS, 9 layers differ, no base layer

ECO 2 changes the masks of Metal1 to Metal5 and Via1 to Via4, and no TopMetal, well, active,
poly, implant or contact mask. The same comparison of strip-6 with strip-7 fails, as it
must::

   eco masks: FAIL, base layers differ: Activ.drawing 1/0, GatPoly.drawing 5/0, Cont.drawing 6/0,
     pSD.drawing 14/0, NWell.drawing 31/0; layers outside the metal stack differ: TEXT.drawing 63/0,
     Recog.diode 99/31, prBoundary.boundary 189/4

Sign-off
--------

``signoff/nbt_top_eco2.toml`` includes the top's locked limits unchanged, reads ECO 2's copy,
and holds the base layers, ports, pins, pin order, outline and clock tree to strip-7's routed
DEF in ``[frozen]``. Its goals were written before the first whole run: no cell added,
removed, resized or moved, and at most 50 nets rerouted for the 41 that the edits touch.

The first whole run with ``--record`` (commit ``138b64e``) ended SIGNOFF FAIL, 31 passed,
failed mutants and faults. The round-trip fault patched ECO 1's copy, which ECO 2's design does
not read, so no bench run could fail. ``eco/faults/broadcast_delay_26_eco2.patch`` plants it in
ECO 2's copy. Results of the whole runs after that change are in the run table and in the
release record.

The mutant draw of ECO 2's copy catches 25 of 30 (bar 26) with the survivors of ECO 1's draw
(16, 19, 27, 28 and 30) and one mutant set aside. It stands as a plain pending row that names
the attempts of release 1.3, and nothing was done to move its score.

The kit's extra DRC rules ran on ECO 2's GDS (make extra-drc with ECO 2's configuration):
``PASS drc, 3 of 3 items passed, 2418 s``.

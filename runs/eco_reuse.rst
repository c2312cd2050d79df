Nets taken from the layout by the functional ECO step (eco-reuse)
=================================================================

The cone step of a functional ECO (``flow/eco_cones.py``, flow reference, section Functional
ECO of the top) copies the changed cones of the patched synthesis into the routed database,
and stops a cone at a net that a gate of the layout's synthesis already computes, provided
that gate's name is still in the layout's DEF. It took the net from that pin by name and never
looked at what the routed layout computes there. Repair after placement keeps the names of
the gates it works around. On strip-7, 99 of the 14,161 gate outputs of its synthesis that
are in its DEF by name carry the inverse of their synthesized function in the routed netlist,
all of them inverters whose input nets the repair rebuilt (strip-5 has 105 of 14,291). Gate
``_23433_`` is one of them. In strip-7's synthesis it inverts ``_06286_``, the output of
``_23432_`` (``nor2``). In the routed netlist ``rebuffer7143`` (``inv_2``) feeds it from
``_06286_``, so ``_06287_`` carries ``_06286_`` itself and ``net7143`` carries what synthesis
gave ``_23433_/Y``.

The spare mapper of ECO 2 already checks each cone input on the routed netlist. The cone step
now reads the layout's ``6_final.v`` as well (``--layout-netlist``, which ``--layout-def``
requires). A gate found by name and function in the layout's synthesis is used only where the
net on its pin in the routed netlist is proved equal to the patched net, by signature and by
the SAT solver over the common sources. A refused gate is replaced by a net of the routed
netlist of the same function, or else the patched gate is copied, and ``cones.rpt`` gives a
``refused`` line for it. Register, macro, block and port sources are found by name in the
routed netlist and checked there. A source that is missing stops the step without an edits
file. ``eco.mk`` and ``eco2.mk`` pass strip-5's and strip-7's routed netlists and hash them
with the other inputs of the step.

Case
----

ECO 1's patched synthesis against strip-7's synthesis changes no register, since strip-7 is
laid out from ECO 1's patched copy, so the step takes nothing from strip-7 on those inputs::

   sinks that differ in simulation: 0
   sinks whose cones differ in structure and simulate alike: 3141, set apart by SAT: 0
   changed sinks: 0

Neither released ECO takes a turned-around gate either. ECO 1 takes 4 gates and 5 register
outputs of strip-5 (9 layout pins), ECO 2 takes 13 gates and 7 register outputs of strip-7
(20 layout pins), and each of the 29 computes its patched function on the routed netlist. The
run record ECO 2 of the top (section Changed logic) says that strip-7's repair had inverted
two of its cone's nets. Those were ``_19028_`` and ``_19187_`` (commit ``d9c7437``), on the
strip-7 that was laid out before the spare rule change of commit ``565b89a``. On the strip-7
that ECO 2 was built on, the spare mapper reports ``cone inputs that the layout's repair
changed: 0``.

The test case is therefore a copy of ECO 1's patched synthesis with ``_23799_`` changed from
``nand2_1`` to ``and2_1``, which inverts the next state of
``u_loop_memory.error_address[4]``. Its cone is that one gate, fed by the register's ``Q_N``
and by the function of ``_23433_/Y``. ``make check-eco-reuse LEVEL=nbt_top LAYOUT=strip-7``
writes the copy (``checks/eco_reuse.py complement`` checks in the Liberty that the new cell
computes the inverse of the old one), runs the step against strip-7, and applies the edits to
strip-7's routed netlist as the edit step does (``checks/eco_reuse.py verify``). The target
fails unless the changed register's input then equals the copy's, proved by SAT, and unless
the step refused ``_23433_/Y``. It reads ECO 1's synthesis as built by ``make eco-synth
LEVEL=nbt_top`` and fails when that is missing.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Input A of ``_23799_``
     - Step before (``106bea5``)
     - Step with the routed check (``4d41530``)
   * - taken from
     - ``_23433_/Y`` (net ``_06287_``)
     - ``rebuffer7143/Y`` (net ``net7143``)
   * - function on the routed netlist
     - inverse of the patched net
     - equal to the patched net
   * - ``error_address[4]/D`` with the edits
     - differs from the patched copy
     - equals the patched copy

Runs
----

Both runs were made at commit ``5e16a68`` in a build folder of its own, whose strip-7 and ECO 1
synthesis were built from that commit to the same ``6_final.v``, ``6_final.def``,
``6_final.gds`` and ``netlist.v`` digests as the builds of release 1.5. Each took about 35
seconds with strip-7 built. The failing run gives the step strip-7's synthesized netlist in
place of its routed one, which is the step without the routed check::

   $ make check-eco-reuse LEVEL=nbt_top LAYOUT=strip-7 ECO_REUSE_CHECKED_NETLIST=build/nbt_top-strip-7/synth/netlist.v
     changed u_loop_memory.error_address[4]/D/0
     reused _23433_/Y
   layout pins checked on it: 2, gate outputs refused: 0
     _23799_/A from _23433_/Y (net _06287_): OTHER FUNCTION
     _23799_/B from u_loop_memory.error_address[4]/Q_N (net _06299_): same function
     sink u_loop_memory.error_address[4]/D/0: DIFFERS FROM the patched synthesis
   eco reuse: FAIL, the edited routed netlist differs from the patched synthesis
   make: *** [eco.mk:105: check-eco-reuse] Error 1

The step of commit ``106bea5``, run by hand on the same copy and layout, wrote the same edits
(``{A} {pin} {_23433_} {Y}``), and ``checks/eco_reuse.py verify`` failed on them with the same
lines. The passing run::

   $ make check-eco-reuse LEVEL=nbt_top LAYOUT=strip-7
     changed u_loop_memory.error_address[4]/D/0
     reused rebuffer7143/Y
   layout pins checked on it: 2, gate outputs refused: 1
     refused _23433_/Y for _06675_: its net _06287_ computes another function, taken from rebuffer7143/Y
     _23799_/A from rebuffer7143/Y (net net7143): same function
     sink u_loop_memory.error_address[4]/D/0: equals the patched synthesis
   eco reuse: PASS, 1 changed sinks of the edited routed netlist equal the patched synthesis
   eco reuse: PASS, _23433_ refused and the edited routed netlist equals the patched copy

Released ECOs
-------------

The step before and after the change was run on the inputs of release 1.5's builds with the
arguments of ``eco.mk`` and ``eco2.mk``, the new step with the routed netlist added. The edits
files are byte-identical (``cmp``), and their bodies equal those of release 1.5's builds,
whose first line names another build folder.

.. list-table::
   :header-rows: 1
   :widths: 22 28 25 25

   * - ECO
     - Layout pins checked, refused
     - Edits file
     - GDS rebuilt at ``5e16a68``
   * - ECO 1 on strip-5
     - 9, 0
     - ``edits.tcl``, identical
     - ``f3508bbe...``, at its digest in ``views/released_gds.sha256``
   * - ECO 2 on strip-7
     - 20, 0
     - ``cones.tcl``, identical, and the spare mapper's ``edits.tcl`` from it, identical
       below its first line, which names the cones file
     - ``c822bae0...``, equal to ``nbt_top/nbt_top.gds`` in ``views/handoff.sha256``

The GDS files were rebuilt with ``make eco-final LEVEL=nbt_top`` and ``make eco2-final
LEVEL=nbt_top LAYOUT=strip-7``. The cone step's inputs changed (the script and the routed
netlist), so the next make of either ECO runs its layout steps again, and ECO 2's synthesis
too, whose inputs list ``flow/eco_cones.py``. ECO 2's synthesis gave the same netlist, and
its ``eco verify`` passed as before.

Not checked
-----------

The routed search that replaced ``_23433_/Y`` is the path that the test covers. The path that
copies the patched gate was run once by hand, with a copy of the step that searched no routed
net, on the same case. It refused ``_23433_/Y`` and ``_23370_/Y`` (also turned around), copied
five gates, and its edits passed ``checks/eco_reuse.py verify``. A cone source missing from the
routed netlist was tried once by hand on a copy of that netlist with the register renamed,
and the step stopped with ``eco cones: FAIL, source pin:u_loop_memory.error_address[4]/Q_N/0:
0 instances of that name with an output Q_N in the routed netlist``. Neither is a make target.
``make check-eco-reuse`` is not part of ``make signoff`` or CI.

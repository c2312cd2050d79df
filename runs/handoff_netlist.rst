Hand-off netlists with the antenna diodes (handoff-netlist)
===========================================================

The netlists of release 1.3's hand-off were the flow's final netlists (``6_final.v``), which
are written with every physical-only cell left out. The antenna diodes (``sg13g2_antennanp``)
that the router placed are among those cells, while the DEF, the GDS and sign-off's extraction
keep them, so each hand-off SPEF names pins that its netlist lacks: 6 diodes in the coil group
(outline-2) and 41 in the top (ECO 1). A reader of the hand-off netlist with its SPEF dropped
those entries, 36 messages a corner at the coil group and 189 at the top, which with the four
coil group copies are the 333 of run flat-4. Flat timing added the diodes from the SPEF before
reading it, and the timing model check read the flat design without them.

Fix
---

``flow/connected_netlist.tcl`` reads a level's final database in the router and writes its
netlist with ``write_verilog -remove_cells``, where the cells left out are those of which no
instance has a signal pin on a net. On both layouts these are the four fill cells and nothing
else, and the new netlist differs from the flow's only by the diodes. The make rule
(``connected_netlist_rule`` in ``views.mk``) takes a build folder, a results folder and the
targets of the final stage, and serves the levels (``make final``) and ECO 1 (``make eco``).
It hashes the final stage's inputs and the script only, so no stage of the released layouts
reran. The hand-off copies its output (``6_final_connected.v``) as ``LEVEL.v``, flat timing
and the timing model check read it, and the flat check's step that added the diodes is gone.
The model check's flat session now fails on any message while its inputs are read.

``make check-handoff-netlist`` reads each level's hand-off netlist with its hand-off SPEF at
the slow, typical and fast corners against the DEF of the layout whose GDS was handed off, and
``make handoff`` runs it. ``make check-handoff-netlist-faults`` runs it on the flow's final
netlists, which are the files of release 1.3's hand-off (``03b1e002...`` and ``9d45c28a...``
in its manifest), and needs every corner to fail on the diodes. It ran at commit b47ea90 in
75 seconds and passed::

   handoff netlist nbt_coil_group slow: FAIL, 36 messages while reading, first: Warning 1648: .../nbt_coil_group_slow.spef line 107269, instance ANTENNA_1:A not found.; 6 SPEF entries not in the netlist, first pin ANTENNA_1/A; 6 connected instances of the layout missing from the netlist, first ANTENNA_6 (sg13g2_antennanp)
   handoff netlist nbt_top slow: FAIL, 189 messages while reading, first: Warning 1648: .../nbt_top_slow.spef line 153664, instance ANTENNA_1:A not found.; 41 SPEF entries not in the netlist, first pin ANTENNA_1/A; 41 connected instances of the layout missing from the netlist, first ANTENNA_12 (sg13g2_antennanp)
   handoff netlist faults: PASS, the final netlists of the flow failed at every corner of both levels

The typical and fast corners gave the same counts. ``make handoff`` at commit 802ce47, with the
new manifest, ran in 89 seconds and passed, the netlist check included::

   handoff: PASS, 20 files equal .../views/handoff.sha256
   handoff manifest test: PASS, a changed and a missing nbt_coil_group/nbt_coil_group.sdc both fail
   input messages nbt_top slow: 0
   spef nbt_top slow: 39923 nets, 123536 connections
   unmatched spef entries nbt_top slow: 0
   layout nbt_top: 103814 instances, 36181 with a connected pin, 123161 connected pins
   netlist nbt_top: 36181 instances
   handoff netlist nbt_top slow: PASS
   handoff netlist: PASS

Figures
-------

The flat and model figures are on ECO 1 with outline-2 and sign-off's extraction of both, from
``make check-flat`` and ``make check-model`` with the settings of ``make check-flat-eco1`` and
``check-model-eco1``, before the change at commit b47ea90 and after it at commit 328648e, each
on 4 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - handoff-netlist
   * - Instances in the hand-off netlist, coil group / top
     - 27,766 / 36,140
     - 27,772 / 36,181
   * - Messages reading netlist and SPEF, coil group / top, each corner
     - 36 / 189
     - 0 / 0
   * - SPEF connections not in the netlist, coil group / top
     - 6 / 41
     - 0 / 0
   * - Connected instances of the DEF not in the netlist, coil group / top
     - 6 / 41
     - 0 / 0
   * - Flat setup WNS slow, hold WNS fast (ns)
     - +0.299, +0.132
     - +0.299, +0.132
   * - Flat core clock insertion, slow / fast (ns)
     - 2.135 / 1.038
     - 2.135 / 1.038
   * - Messages in the model check's flat session, each corner
     - 333
     - 0
   * - Worst model error, slow, optimistic / pessimistic (ps)
     - 14.0 hold / 16.0 setup of ``scan_in[7]``
     - 12.4 hold / 14.0 setup of ``scan_in[4]``
   * - Worst model error, fast, optimistic / pessimistic (ps)
     - 10.8 hold / 12.2 setup of ``scan_in[4]``
     - 10.8 hold / 12.2 setup of ``scan_in[4]``
   * - Model budget slack against the integration SDC, slow / fast setup, hold (ns)
     - 0.642, 0.445 / 2.239, 0.134
     - 0.642, 0.445 / 2.239, 0.134

Flat timing is unchanged to the byte: ``figures.txt``, ``core_clk_arrivals.txt`` and both path
reports of each corner are the same files as before, since the diodes that the old step added
are the ones that the netlists now hold. The run took 86 seconds against 100. The model check
passed at both corners with 796 figures each and 0 faults, in 245 seconds with its broken
inputs. Of its flat figures four a corner moved, by 1.1 to 3.7 ps: the setup and hold of
``scan_in[7]``, whose net carries a diode of the top, and the output delays of ``scan_out[1]``. The timing
model is written from the final database, which holds the diodes, so the flat side now counts
the same loads as the model, and the worst slow error moved from ``scan_in[7]`` to
``scan_in[4]``. Its new broken input, the flat session with the flow's final netlists, failed
as required::

   model timing flat slow: FAIL, 333 messages while reading the flat design, first: Warning 1648: .../nbt_top_eco1/extraction/parasitics/slow_1p08V_125C.spef line 153664, instance ANTENNA_1:A not found.

``make check-flat-faults`` passed on the new script in 97 seconds, with the same two failures
as in run flat-4. It reads strip-5, whose new netlist holds 36,180 instances. The GDS of
outline-2, strip-5 and ECO 1 stayed ``893cc37e...``, ``2519149a...`` and ``f3508bbe...``.

Not examined
------------

The scan shift and four-state reset simulations still read the flow's final netlists, since the
diodes carry no logic. The check compares the hand-off GDS with the GDS written beside the DEF
as files and takes the DEF for the layout, and it does not read the GDS's cells. Flat timing
and the model check were not rerun on strip-5, nor at the typical corner. A whole ``make
signoff`` was not run with the change.

Strip-7: the tree splits and the global-route overflow of strip-6 traced (strip-7)
==================================================================================

Strip-6 left two things behind: repair split 232 nets of its ``scan_en`` tree and 171 of its
reset tree, and global route ended with 7 gcell edges over capacity (strip-5: 2). Both were
traced on strip-6 rebuilt at its GDS digest (``make final LEVEL=nbt_top LAYOUT=strip-6``). The
first is fixed in strip-7 (``flow/nbt_top/strip-7.mk`` and ``flow/nbt_top/strip-7/``), which
was built with ``make final LEVEL=nbt_top LAYOUT=strip-7`` on the coil groups of outline-3.
Every figure here is the flow's own; sign-off was not run on strip-7.

Tree splits
-----------

All 403 splits come from the repair at the resizing step after global placement. Its
summary counted 529 fanout violations, while a fanout check of the same database after the
tree hooks found 6 (nets of 9 loads, none in the trees). The repairs at the clock tree and at
global route split no net of the trees. All 147 nets of the second level were split, 17 of
the 20 of the third, and 219 of the 1,164 leaf nets of 8 loads. Each split hangs 3 to 5 of the
loads behind a new buffer, mostly ``sg13g2_buf_1`` or ``buf_2``, under a ``buf_4`` to
``buf_16`` of the tree.

The rule was found on strip-6's ``3_3_place_gp.odb``, with the strip-6 hook before the
resizing step and the repair run as the flow runs it. This reproduces the 529 violations and
the same splits. A net is split when it has 7 or 8 loads and its estimated wire exceeds about
22 fF, with its driver among its loads. The boundary lies between 22.4 and 22.7 fF for both
trees and for every driver size from ``buf_2`` to ``buf_8``. It separates 1,308 of the 1,311
tree nets of 8 loads. The 3 exceptions are nets between upper tree buffers with over 175 fF,
and leaf nets whose driver was moved 100 um or more from its loads were not split either.
Nets of 6 loads or fewer are never split, even at 73 fF, nor are the top nets of the trees,
with 4 to 6 loads and up to 340 fF. The limit behind the rule is the library's default
fanout of 8. Lowered to 7, 6 or 5 with ``set_max_fanout``, every net over the limit is split,
and nets at the limit or one load below it split by wire. Raising it in the constraints has
no effect, because the library's limit still holds. The slew margin (0 to 90%) and a
capacitance margin of 50% leave the splits nearly as they are (135 to 141 leaf splits in the
``scan_en`` tree). They change mainly the count in the summary.

.. csv-table::
   :header: "Trial on the saved database", "Nets", "Split"

   "leaf nets of 8 loads, wire 7 to 16 fF (driver moved 0 or 25 um)", "40", "0"
   "the same, driver moved 50 or 75 um (19 to 29 fF)", "40", "29"
   "the same, driver moved 100 or 150 um (25 to 41 fF)", "40", "0"
   "wide leaf nets with 3, 4, 5 or 6 of their loads left", "80", "0"
   "wide leaf nets with 7 or 8 loads left", "40", "36"
   "second-level nets with 6, 7 or 8 loads left", "26", "24 (every net of 7 or 8)"

``flow/nbt_top/strip-7/tree_clusters.tcl`` builds both trees within the rule. Nets between
tree buffers take at most 6 loads. A leaf is clustered to 8 loads as before, its wire is
estimated once the leaf buffers stand, and a leaf of more than 6 loads whose wire exceeds
22 fF is split again by place. The ``scan_en`` tree and a copy of the level's reset tree in
``flow/nbt_top/strip-7/`` use it. No net is kept from repair beyond the tree buffers that
strip-6 kept already.

Before and after
----------------

.. csv-table::
   :header: "Figure", "Strip-6", "Strip-7"

   "``scan_en`` tree: tree buffers, fanout buffers, levels", "747, 232, 12", "979, 0, 10"
   "Reset tree: tree buffers, fanout buffers, levels", "593, 171, 10", "732, 0, 7"
   "Fanout violations counted by the repair after placement", "529", "139"
   "Buffers of the repair after placement", "3,045", "2,645"
   "Cells after placement", "30,158", "30,129"
   "Setup repair after the clock tree (buffers)", "576", "1,164"
   "Hold buffers, clock tree and global route", "987 and 456", "833 and 664"
   "Global-route overflow", "7 edges", "4 edges"
   "Setup at global route, slow", "+0.526 ns", "+0.607 ns"
   "Cells, area (um2) after routing", "33,323, 636,276", "33,912, 648,105"
   "Setup, slow / hold, fast, after routing", "+0.755 / +0.154 ns", "+0.770 / +0.158 ns"
   "DRC markers of the router", "0", "0"

The trees' own effect shows in the placed netlist. The later stages vary from layout to
layout more than the trees move them. Strip-6 and strip-7 were each placed twice more with a
placement density of 0.549 and 0.551 instead of 0.55. Over the three layouts of each, the
setup repair after the tree added 504 to 708 buffers on strip-6 and 713 to 1,164 on strip-7.
Cells at global route were 33,302 to 33,813 against 33,606 to 33,890, hold buffers 1,443 to
1,635 against 1,497 to 1,592, and overflow 7 to 10 edges against 2 to 5.

Global-route overflow
---------------------

The count of edges left over is mostly chance. The router was run again on each database
with eight seeds (``set_global_routing_random``) and the level's settings.

.. csv-table::
   :header: "Database", "First routes, tracks over", "Edges left, eight seeds", "Mean"

   "strip-5", "103,500", "1 to 6", "3.0"
   "strip-6", "105,900", "1 to 8", "4.8"
   "strip-7", "106,000", "2 to 7", "4.6"
   "strip-6 placed at 0.551 and 0.549", "108,400 and 107,400", "2 to 12", "7.5 and 6.4"
   "strip-7 placed at 0.551 and 0.549", "108,800 and 108,900", "1 to 10", "6.4 and 5.5"

Between x = 1,000 and 3,000 um the strip's horizontal tracks are full from y = 200 um up to
the coil groups, 20 to 27 nets an edge. Only the 60 um band over the RAMs without rows and
Metal5 over the RAMs stay nearly empty. Edges stay over capacity in three columns. The
first, at x = 1,908 to 1,922 um, is where group 1's residual pins end and the phasor block
begins. The second, at x = 1,987 to 2,001 um, lies inside the block, and the third, at
x = 2,534 um, is group 2's gather column. Every one of
the 57 edges left by ten routes of strip-6 and strip-7 lies in or beside a TopMetal1 strap
pair. There the Metal5 pads of the via stacks from the rails cut the horizontal capacity of
two gcell columns in every 41.68 um from 25 to 22 tracks.

Trials on strip-6's database, eight seeds each, leave nets out of the route or change what
is routed:

.. csv-table::
   :header: "Trial", "Mean edges left"

   "none", "4.8"
   "``scan_en`` tree left out (989 nets)", "6.0"
   "reset tree left out (775 nets)", "5.9"
   "1,184 nets of logic at random left out", "3.8"
   "the via stacks from Metal2 to TopMetal1 left out", "2.6 (strip-7: 2.1)"
   "residual beats of groups 0 and 1 left out (1,184 nets)", "0.1"
   "other nets with the same demand in the middle left out", "0.8"
   "Metal3 and Metal5 reserves of 0.1 and 0.05 instead of 0.3 and 0.15 (strip-7)", "1.3"

The cause is the demand in the middle of the strip, where every east-west bus meets. The
largest part is the residual beats of groups 0 and 1 on their way to the stream output at the
east end, a quarter of the horizontal demand between x = 1,850 and 2,600 um above
y = 250 um. Without them, or with a fifth more capacity, the route ends nearly clean. Neither
the ``scan_en`` tree, nor the broadcast registers, nor the via stacks alone decide the count.
Strip-6 has 2.3% more tracks over than strip-5 in the first routes, with the same horizontal
demand in the middle of the strip. Its scan order added about 3,300 gcell edges of chain wire
there (120 mm of horizontal wire between flops against 74 mm on strip-5), and its ``scan_en``
tree took about as many away.

Two layout changes were tried on strip-7 through global route and not kept:

* The flops of each clock leaf visited nearest first, and the branches of the tree nearest
  first. The chains' horizontal wire fell to 71 mm and the first routes by 0.5%. The mean of
  edges left rose to 5.9, and the shorter hops took about 120 more hold buffers.
* The phasor block in the lowest rows of the strip. The first routes rose by 2%, and 12 edges
  were left (seed mean 6.9).

What was not done
-----------------

No change that ends global route without overflow was found. One that could do so is a
route for the residual beats of groups 0 and 1 low in the strip, in the empty band and on
Metal5 over the RAMs, with their repeaters placed there. That band holds about 110 free
tracks and the RAMs about 135, against 256 nets. It was not written. Sign-off, extraction,
the own checks and the equivalence proof were not run on the trial layout of this record.
Why the setup repair after the tree buffers so much more on some layouts than on others was
not traced.

Strip-7 as built
----------------

The trial above read outline-3's coil groups and held no spares. Strip-7 as it was built and
signed off (commit ``565b89a``) adds the spares and reads outline-4 (run record Spare cells of
outline-4 and strip-7). Its repair after placement found 150 fanout violations against
strip-6's 529, and no fan-out buffer of the routed layout hangs on a net of the ``scan_en`` or
reset tree (strip-6: 232 and 171, counted from the nets of both routed DEFs). Its global route
ends with 5 edges over capacity.
The overflow stays open.

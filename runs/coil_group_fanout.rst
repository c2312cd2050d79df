Outline-3: the coil group's fan-out buffers (outline-1, outline-2, outline-3)
=============================================================================

Outline-3 is outline-2 with two repair settings changed. Placement repair now builds its
fan-out trees from sg13g2_buf_2 up, and the repair after the clock tree and at global route
works to the tree's stage margin. It was built at commit ``a064b64`` with ``make final
LEVEL=nbt_coil_group LAYOUT=outline-3`` in ``build/nbt_coil_group-outline-3`` and signs off at
+0.618 ns of setup, against +0.299 ns on outline-2 and +0.623 ns on outline-1.

Outline-1 here is a rebuild of commit ``29a7be4`` (``make final LEVEL=nbt_coil_group
NUM_CORES=4``, GDS ``4ad5f7af...`` as in releases 1.0 and 1.1), extracted with ``signoff run
signoff/nbt_coil_group.toml --only parasitics -j 4 --out build/nbt_coil_group/extraction``.
Outline-2 is the build of release 1.3 from commit ``f8cfa80`` (GDS ``893cc37e...``). All three
read the same synthesized netlist (sha256 ``016426f3...``). The trials are outline-2 with the
changes listed under Trials not taken.

Where the weak buffers are made
-------------------------------

Synthesis's own buffers do not reach the layout. On outline-2 the floorplan's ``repair_timing``
removes 431 of them and timing-driven global placement 463 more. The ``fanout*`` trees are
built afterwards by placement repair (``repair_design`` in step 3_4), which fixes limits only.
Its fan-out limit is the Liberty's ``default_max_fanout`` of 8 and its slew limit is 2.507 ns
less ``SLEW_MARGIN = 60``, or 1.003 ns. No capacitance margin is set. The repair takes the
least buffer that meets these limits, and an sg13g2_buf_1 at six to eight loads gives 0.21 to
0.32 ns of slew, well inside them. On outline-2 it added 476 buffers in 459 nets, and every one
of its 337 ``fanout*`` cells is an sg13g2_buf_1, 284 of them with more than four loads.

The path to ``u_prediction.current_im[3][2]`` on outline-2 (``flow/report_paths.tcl`` on
sign-off's slow extraction) shows such a stage and the slow slew that it hands on::

   Fanout   Cap      Slew     Delay    Time
        6   0.0510   0.2691   0.3214   2.1827 v fanout5691/X (sg13g2_buf_1)
        2   0.0519   0.7075   0.6865   2.8795 ^ _38986_/Y (sg13g2_a22oi_1)

Of the 77 endpoints that failed outline-2's layer RC check (more than 0.2 ns between the
placement estimate and extraction), 64 are ``u_prediction.current_im`` registers, which the
estimate put 0.29 to 0.35 ns below their extracted slack. On outline-3 none of the 200 worst
endpoints is over 0.2 ns, and the 28 ``current_im`` endpoints among them are estimated 0.11 to
0.16 ns low.

Why outline-1 lost them and outline-2 kept them
-----------------------------------------------

Placement repair made 335 ``fanout*`` sg13g2_buf_1 on outline-1 as well, 289 of them with more
than four loads. There the repair after the tree ran its pre-route pass that sizes all cells
together. It resized 1,996 cells, removed 701 buffers, added 470 and rebuilt 161 cones
(``remap*`` cells), and raised the flow's setup estimate from 0.115 to 0.660 ns. The repair at
global route ran the same pass. Outline-1's routed layout keeps 247 ``fanout*`` sg13g2_buf_1
(191 with more than four loads), 57 sg13g2_buf_2 and 3 sg13g2_buf_4.

On outline-2 the hooks ``flow/clock_tree.tcl`` and ``flow/global_route.tcl`` price the clock
nets at their own layer RC by writing their parasitics to a SPEF file and reading it back.
With part of the parasitics read from a file, ``repair_timing`` reports no setup violations at
0.314 ns against its 0.1 ns margin and skips the all-cells pass, after the tree and again at
global route. Placement's fan-out trees therefore reach sign-off unchanged. A test on
outline-1's placement, with the tree built by the flow's arguments, gave the full pass from
0.115 to 0.660 ns on the plain estimate and no setup change from 0.120 ns on the clock values.
Run pdn8, outline-2's flow with outline-1's eight-cut via stacks, reproduces outline-1's
placement and tree exactly and signs off at +0.322 ns. The clock values alone account for the
loss.

Worst paths at the slow corner
------------------------------

Each layout was timed with ``flow/report_paths.tcl`` on sign-off's slow extraction (func
constraints, propagated clocks, OCV). ``python3 flow/path_stages.py setup_paths.rpt
to_paths.rpt``, given outline-2's worst paths and outline-1's paths to the same endpoints,
split each path and compared the two. The table gives the effect on slack of outline-2 against
outline-1 (ns), for the worst endpoint ``u_detector.cross_im_high[26]`` and as the mean over
outline-2's 20 worst endpoints.

.. csv-table::
   :header: "Part of the path", "cross_im_high[26]", "Mean of 20 worst"

   "Launch clock", "+0.090", "+0.088"
   "Capture clock", "-0.072", "-0.076"
   "Clock reconvergence pessimism", "-0.012", "-0.016"
   "Clock-to-output", "+0.102", "+0.056"
   "``fanout*`` buffers", "-0.322", "-0.177"
   "``rebuffer*`` buffers", "+0.038", "-0.041"
   "Other repair buffers", "0", "-0.039"
   "Logic cells", "-0.262", "-0.109"
   "Wires", "+0.014", "+0.004"
   "Setup time", "+0.001", "-0.002"
   "Slack", "-0.424 (0.723 to 0.299)", "-0.313 (-0.124 to -0.429 by endpoint)"

The clock accounts for none of the loss. It lies in the buffers made at placement (0.26 ns on
average) and in the cells behind them, whose inputs receive the slow slews of those buffers
(0.11 ns). In 15 of outline-2's 20 worst paths at least one ``fanout*`` sg13g2_buf_1 lies on
the path. Outline-2's worst path passes two of them, where outline-1 has an sg13g2_buf_4 and
a cone that the repair rebuilt::

   outline-2      6   0.0321   0.2111   0.2466   2.0532 ^ fanout5768/X (sg13g2_buf_1)
                  7   0.0324   0.2130   0.2689   3.7124 ^ fanout5940/X (sg13g2_buf_1)
   outline-1      7   0.0325   0.0746   0.1931   2.0691 ^ fanout5742/X (sg13g2_buf_4)
                  4   0.0149   0.1207   0.1223   2.3402 v remap6451/Y (sg13g2_a21oi_2)

On outline-3 (path report of E3-clean, the same GDS) this endpoint reads +0.727 ns through an
sg13g2_buf_4 (``fanout5814``), and the worst is ``engines[0].u_engine.ir_high[24]`` at +0.618 ns.

The fix
-------

Outline-3 keeps outline-2's hooks and adds a setup margin in ``flow/nbt_coil_group/outline-3.mk``
(the level's is 0.1 ns) and a bar after the reset tree hook in
``flow/nbt_coil_group/outline-3/pre_resize.tcl``::

   export SETUP_SLACK_MARGIN = 0.7
   set_dont_use sg13g2_buf_1

The bar keeps placement repair to sg13g2_buf_2 and larger. It is set in the hook before step
3_4, not in the constraints, and is not kept in the database, so hold repair after the tree
still uses sg13g2_buf_1 (636 of the 870 hold cells at global route). The cell lists cannot bar
it, because sg13g2_buf_1 is in the hold list and ``flow/platform.tcl`` refuses to bar a hold
cell from layout.

The margin makes the repair after the tree and at global route aim at the tree's stage margin
of 0.70 ns (technology reference, section Stage margins), so it works on the paths that the
skipped pass used to reach. It resized 61 cells after the tree and 22 at global route, against
1,996 and 334 on outline-1. The floorplan's ``repair_timing`` reads the same variable, but
only the clock tree stage hashes its value in the level's route settings. Set in
``outline-3.mk``, which the floorplan stage hashes, it reaches every stage. Outline-3's GDS
(``99bd8cd0...``) is that of trial E3-clean.

Results
-------

.. csv-table::
   :header: "Figure", "outline-1", "outline-2", "outline-3"

   "Commit", "``29a7be4``", "``f8cfa80``", "``a064b64``"
   "Setup, flow estimate at global route / final (ns)", "0.682 / 0.691", "0.309 / 0.327", "0.661 / 0.669"
   "Sign-off setup, slow (ns)", "+0.623", "+0.299", "+0.618"
   "Sign-off hold, fast (ns)", "+0.082", "+0.132", "+0.136"
   "Sign-off power (mW)", "17.1", "17.5", "16.7"
   "Cells at global route / final", "26,622 / 26,624", "27,767 / 27,769", "27,377 / 27,378"
   "Cell area, final (um2)", "405,332", "416,207", "412,524"
   "Hold cells", "283", "778", "870"
   "Clock tree cells", "410", "931", "437"
   "``fanout*`` sg13g2_buf_1 with more than four loads", "191", "284", "0"
   "Overflow at global route (gcell edges)", "5", "0", "0"
   "Router DRC markers, final", "0", "0", "0"
   "Layer RC, placement estimate, over 0.2 ns of 200", "0 (-0.191 ns at worst)", "77 (+0.418 ns)", "0 (-0.172 ns)"
   "Stage margins", "pass", "pass", "pass"

Flow figures are from each build's ``grt.rpt`` and ``final.rpt``, and sign-off figures from the
whole runs with ``--record`` of release 1.0, release 1.2 and outline-3. Buffers were counted by
``flow/report_paths.tcl`` on the routed outline-1 and outline-2 and in outline-3's final DEF,
whose ``fanout*`` cells are 298 sg13g2_buf_2, 2 sg13g2_buf_4, 4 sg13g2_buf_8 and 1
sg13g2_buf_16. Outline-1's layer RC and margin results are those of its first build (record
Coil group outline, section Outline at 53%), at the margins of then (1.20, 0.60 and 0.50 ns).

Sign-off and own checks of outline-3
------------------------------------

The whole run with ``--record`` (``signoff run signoff/nbt_coil_group_outline3.toml -j 6
--record``) passed with setup +0.618 ns at the slow corner, hold +0.136 ns at the fast corner,
16.725 mW and a bench latency of 63 cycles. Its figures were lost from ``runs/signoff.csv``
when the working tree was reset, and the same command was run again, in 15 minutes with
``drc`` the longest check (852 s). It gave the same figures and wrote them::

   PASS  drc          3 of 3 items passed, 852 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nbt_coil_group_outline3: 30 passed; not applicable: frozen, levels, faults, record

The release run, ``signoff run signoff/nbt_coil_group_outline3.toml --release -j 6 --out
build/release/nbt_coil_group_outline3``, passed every release bar with the same figures::

   SIGNOFF PASS nbt_coil_group_outline3: 31 passed; not applicable: frozen, levels, faults

``make check-rc LEVEL=nbt_coil_group LAYOUT=outline-3 RC_THREADS=4 NUM_CORES=4`` and ``make
check-margins`` with the same arguments read outline-3's build and extraction in 4 and 5 s
(output in ``build/own_checks/rc/nbt_coil_group-outline-3``)::

   slack error on the 200 worst endpoints: mean -0.053 ns, largest -0.172 ns at u_detector.cross_re_high[13]$_DFF_PN0_/SCE, 0 over 0.2 ns
   rc correlation, placement estimate: PASS
   stage margins: PASS

The placement estimate is 0.87% low on total net capacitance. The global route estimate,
reported beside it, is 0.11% low with 0 of 200 over 0.2 ns (-0.188 ns at worst). The stage
margins hold with largest errors of 0.491, 0.411 and 0.212 ns against 1.20, 0.70 and 0.55 ns.
The negative runs of both checks (capacitance scaled by 1.3, margins of 0) failed as they should.

Trials not taken
----------------

Each trial was built to final and extracted by sign-off's parasitics step. E1 and E3 restarted
at the clock tree, E5 at global route and the others at the floorplan. Weak fan-out counts
``fanout*`` sg13g2_buf_1 with more than four loads at global route. Slacks are in ns.

.. csv-table::
   :header: "Trial", "Change against outline-2", "Setup, global route", "Clock tree cells", "Weak fan-out", "Setup / hold"

   "E1", "margin 0.7 from the tree on", "0.635", "931", "266", "+0.598 / +0.131"
   "E1-clean", "margin 0.7 from the floorplan on (margin only)", "0.572", "412", "260", "+0.520 / +0.108"
   "E2", "sg13g2_buf_1 barred in step 3_4 (bar only)", "0.413", "413", "0", "+0.481 / +0.123"
   "E3", "E2, then margin 0.7 from the tree on", "0.691", "413", "0", "+0.624 / +0.131"
   "E3-clean", "both from the floorplan on (outline-3)", "0.661", "437", "0", "+0.618 / +0.136"
   "E4", "setup repair after the tree on the plain estimate, hold on the clock values", "0.411", "931", "224", "+0.448 / +0.132"
   "E5", "E4, and the same split at global route", "0.584", "931", "219", "+0.512 / +0.129"
   "pdn8", "eight-cut via stacks, outline-1's placement", "0.327", "410", "not counted", "+0.322 / +0.123"

The margin alone keeps over 250 weak fan-out buffers, and the bar alone reaches +0.481 ns. E4 and E5 mend the cause itself, with a plain estimate in the hooks for the setup
repair and the clock values for hold. They need code in the hooks that the top shares, keep
over 200 weak fan-out buffers and give less than E3-clean. E1 and E3 differ from their clean
builds only in the floorplan's repair, which ran at the old margin. Two settings of the step 3_4
repair were tried on outline-2's placement alone and not built on. ``-cap_margin 50`` gave 568
buffers against 476 and 360 ``fanout*`` sg13g2_buf_1, and ``set_opt_config
-disable_buffer_pruning 1`` gave the same 337 sg13g2_buf_1.

Not done
--------

Why outline-2's placement gives a clock tree of 931 cells, against 410 to 437 in every other
run, was not examined. The repair's rule of skipping its setup pass when parasitics are read
from a file was inferred from its messages and from the two tests on outline-1's and
outline-2's placements. Its documentation says only that it aims further for wires to come on
a placement or on global routes. The hooks still read the clock values that way, and the
scripts of those tests are not in the repository. The ``rebuffer*`` cells that timing-driven
placement makes were not changed, and outline-3 still holds 1,131 of them as sg13g2_buf_1, 821
with more than four loads.

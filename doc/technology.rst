Technology set-up
=================

The technology set-up is the OpenROAD-flow-scripts platform for IHP SG13G2 that every level of
the block is built on. ``flow/platform.tcl`` generates it from the installed kit into
``build/platform/ihp-sg13g2``. It copies the kit's views unchanged and writes the platform's
settings, tracks, layer RC and cell lists. It only removes cells from use and tightens settings
of the flow, and never changes a layer, rule or cell, so the kit's DRC and LVS decks apply
unchanged. The set-up that a build may use is fixed by a committed manifest of the SHA-256 of
every generated file.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``flow/platform.tcl``
     - The generator. ``tclsh flow/platform.tcl DIR`` writes the platform into ``DIR``, and
       ``tclsh flow/platform.tcl --inputs`` lists the kit files that it reads.
   * - ``flow/cells/*.txt``
     - The cell lists for synthesis, layout, clock tree, hold repair, ties and fill.
   * - ``flow/platform.sha256``
     - The manifest, one line of SHA-256 and path for each of the 34 generated files.
   * - ``flow/platform_manifest.py``
     - Writes the manifest from a generated folder, and compares a folder with it.
   * - ``flow/rc_fit.tcl``, ``flow/rc_fit.py``
     - The fit of the layer RC against OpenRCX on a routed level.
   * - ``flow/clock_parasitics.tcl``
     - The estimate that prices the clock nets at their own values (Layer RC, Clock nets).
   * - ``checks/rc.mk``
     - The targets ``rc-fit``, ``check-rc`` and ``check-margins``.

Use in a block
--------------

A block on the same kit copies the files above, the section "technology set-up" of the
Makefile with the ``hash_inputs`` function that it calls, and, for the layer RC and margin
checks, ``checks/rc.mk`` with the scripts that it calls (``checks/endpoint_slacks.tcl``,
``checks/rc_correlation.py``, ``checks/stage_margins.py``, ``flow/rc_fit.tcl``,
``flow/rc_fit_grt.tcl``, ``flow/rc_fit.py`` and ``flow/clock_parasitics.tcl``), and the
extraction stage of the Makefile, which these read. The clock tree and global-route hooks of
the level call ``flow/clock_parasitics.tcl`` as ``flow/clock_tree.tcl`` and
``flow/global_route.tcl`` do. The Makefile includes the generated
``config.mk`` and then the level's own configuration.

.. list-table:: Make variables
   :header-rows: 1
   :widths: 25 30 45

   * - Variable
     - Default
     - Use
   * - ``PDK_ROOT``
     - ``/opt/pdk``
     - Root of the installed kit, with ``ihp-sg13g2`` below it.
   * - ``FLOW_HOME``
     - ``/opt/orfs/flow``
     - OpenROAD-flow-scripts, whose ``platforms/ihp-sg13g2`` supplies the cell views.
   * - ``PLATFORM_DIR``
     - ``build/platform/ihp-sg13g2``
     - The generated platform. The flow's Makefile gets it on its command line.
   * - ``DESIGN_CONFIG``
     - ``flow/$(LEVEL)/config.mk``
     - The level's configuration, read after the platform, or ``flow/$(LEVEL)/$(LAYOUT).mk``
       when ``LAYOUT`` is set.
   * - ``LEVEL``
     - ``nbt_coil_group``
     - The level being built.
   * - ``LAYOUT``
     - empty
     - A layout of the level other than its released one (flow reference, section Layouts).

.. list-table:: Make targets
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Result
   * - ``make platform``
     - Generates the platform when ``flow/platform.tcl``, a cell list or a kit file read by
       the generator changes, and compares it with the manifest.
   * - ``make check-platform``
     - Generates the platform into ``build/platform_check/check`` and compares it with the
       manifest.
   * - ``make check-platform-test``
     - Feeds the comparison three broken copies of a good generation. Each must fail.
   * - ``make platform-manifest``
     - Writes the manifest again from a fresh generation.

The platform sets the views, corners, cell lists, tracks, rows and extraction. A level's
``config.mk`` sets the rest, as ``flow/nbt_coil_group/config.mk`` does.

.. list-table:: Settings of a level
   :header-rows: 1
   :widths: 35 65

   * - Variable
     - Setting
   * - ``DESIGN_NAME``, ``PLATFORM``
     - The top module, and ``ihp-sg13g2``.
   * - ``CORNERS``
     - ``slow fast``. The typical views are used only for the level's own timing views.
   * - ``DIE_AREA``, ``CORE_AREA``
     - Core corners on multiples of 0.48 um in x and 3.78 um in y (see Tracks and rows).
   * - ``PDN_TCL``, ``IO_CONSTRAINTS``, ``MACRO_PLACEMENT_TCL``, ``MACRO_PLACE_HALO``
     - The level's own scripts and halo. The platform writes no power grid.
   * - ``MACRO_ROWS_HALO_X``, ``MACRO_ROWS_HALO_Y``
     - The rows cut around each macro (platform default 0).
   * - ``MIN_ROUTING_LAYER``, ``MAX_ROUTING_LAYER``, ``ROUTING_LAYER_ADJUSTMENT``, ``FASTROUTE_TCL``
     - May be overridden. The platform gives Metal2, Metal5, 0.3 and its own ``fastroute.tcl``.
   * - ``SET_RC_TCL``
     - The layer RC, ``setRC.tcl`` by default. The platform passes it on as
       ``LAYER_PARASITICS_FILE``, which the flow's stages read, and its clock files must stand
       beside it (Layer RC).
   * - ``ADDITIONAL_LEFS``, ``ADDITIONAL_GDS``, ``ADDITIONAL_SLOW_LIBS``, ``ADDITIONAL_TYP_LIBS``, ``ADDITIONAL_FAST_LIBS``
     - Views of hardened blocks below the level. The Makefile clears them before it reads the
       platform, because a make for one level may start a make for another.
   * - ``PWR_NETS_VOLTAGES``, ``GND_NETS_VOLTAGES``, ``IR_DROP_LAYER``
     - May be overridden. The platform gives ``VDD 1.2``, ``VSS 0.0`` and Metal1.

After a deliberate change to the generator or a cell list, or on a new release of the kit,
``make platform-manifest`` writes the manifest again, and the manifest is committed with the
change. Until then ``make platform`` fails.

Kit views
---------

Each view is copied byte for byte. The cell views are those of the flow's IHP platform, which
sign-off reads too. The RAM views come from the kit's SRAM release, because the flow's platform
lacks the two-port macro and its single-port Liberty gives the read-data pins a
max_capacitance of 6.4e-14 pF, which no wire meets.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Kit file
     - Platform file
   * - ``$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef``, ``lef/sg13g2_stdcell.lef``
     - ``lef/`` (same names)
   * - ``$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds``, ``cdl/sg13g2_stdcell.cdl``
     - ``gds/``, ``cdl/``
   * - ``$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_CORNER.lib``, three corners
     - ``lib/``
   * - ``$FLOW_HOME/platforms/ihp-sg13g2/sg13g2.lyt``, ``sg13g2.lyp``, ``sg13g2.map``, ``fill.json``
     - top folder
   * - ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/{lef,gds,cdl}/MACRO.{lef,gds,cdl}``
     - ``lef/``, ``gds/``, ``cdl/``
   * - ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/MACRO_CORNER.lib``, three corners
     - ``lib/``
   * - ``$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules``
     - ``rcx_patterns.rules``

``MACRO`` is ``RM_IHPSG13_1P_256x64_c2_bm_bist`` or ``RM_IHPSG13_2P_256x32_c2_bm_bist``.

The generator writes five files of its own.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Contents
   * - ``config.mk``
     - The platform settings: views, Liberty lists by corner, cell lists, site, tracks, rows,
       routing layers, extraction, KLayout technology, fill rules and supplies.
   * - ``make_tracks.tcl``
     - The routing tracks.
   * - ``setRC.tcl``
     - The layer RC.
   * - ``fastroute.tcl``
     - Routing layers and the global-route capacity reduction.
   * - ``tapcell.tcl``
     - The row cut around macros.

The generator stops on a missing view, a site that is no multiple of the Metal1 pitch, a
layer without its pitch or RC in the technology LEF, and any fault in a cell list.

Corners
-------

.. list-table::
   :header-rows: 1
   :widths: 15 30 30 25

   * - Corner
     - Cells
     - RAMs
     - Used by
   * - slow
     - ``slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - synthesis, layout, views
   * - typical
     - ``typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - views, scan shift check
   * - fast
     - ``fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
     - layout, views

The SRAM release has no fast view at -40 C, so the RAMs take their -55 C view. Each corner's
Liberty list holds the cells first and the RAMs after them, because the first library gives
the units. The kit's extraction rules are nominal only. Sign-off reads the slow corner's wires
at 1.12 and the fast corner's at 0.88 times their capacitance. ``make extraction`` keeps
sign-off's own extraction of each corner, and the timing views, the hand-off and the own
checks read those files.

Tracks and rows
---------------

Metal1 to Metal5 carry tracks at 0.48 um in x and 0.42 um in y from the die origin, which are
the LEF pitches of the vertical and the horizontal layers and the cell grid (the site
``CoreSite`` is 0.48 x 3.78 um, nine tracks high). TopMetal1 and TopMetal2 take the pitch and
offset of the technology LEF. Core corners must therefore lie on multiples of 0.48 um in x and
3.78 um in y. IHP has no tap or end cap cell, so rows are only cut around macros.

What the set-up tightens
------------------------

Against the flow's own IHP platform the set-up changes the following.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - Item
     - Flow's platform
     - Set-up
     - Reason
   * - Fill cells
     - ``sg13g2_fill_1``, ``_2``, ``sg13g2_decap_4``, ``_8``
     - ``sg13g2_fill_8``, ``_4``, ``_2``, ``_1``
     - The decap cells break rule M1.b of the kit's DRC deck beside other cells.
   * - Cells barred from layout
     - four
     - 15 patterns (Cell lists)
     - Repair must not bring in cells that the design does not use.
   * - Cells barred from synthesis
     - as for layout
     - 20 patterns (Cell lists)
     - Fan-in limit and cost-based covering, see Cell lists.
   * - Clock tree and hold cells
     - the flow's choice
     - fixed lists
     - Slew and corner spread on the clock tree, area on hold repair.
   * - Global-route capacity
     - reduced by 0.05
     - reduced by 0.3
     - The levels' global-route hook reduces Metal2 and Metal3 further, because they carry
       the cell and RAM pins.
   * - Layer RC
     - table fitted on other designs, Metal1 at 1e-10 pF/um
     - fitted on the routed coil group (Layer RC)
     - The flow's table misses both bounds of the requirements on this block.
   * - RAM views
     - older copy, single-port only
     - the kit's SRAM release
     - See Kit views.

Cell lists
----------

The lists are text files in ``flow/cells``, one cell or glob pattern a line. ``+ CELL`` names a
cell that is used, ``- CELL reason`` one that is barred, and every barred cell must carry its
reason. A pattern that matches no cell of the slow Liberty is an error, and so is a clock tree
or hold cell that the layout list bars. A tie cell's constant is read from its Liberty
function.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - File
     - Platform variable
     - Cells used
   * - ``synthesis.txt``
     - ``SYNTH_DONT_USE_CELLS``
     - every cell not barred
   * - ``layout.txt``
     - ``DONT_USE_CELLS``
     - every cell not barred
   * - ``clock_tree.txt``
     - ``CTS_BUF_LIST``
     - ``sg13g2_buf_2`` to ``_16``, ``sg13g2_inv_2`` to ``_16``
   * - ``hold.txt``
     - ``HOLD_BUF_CELLS``
     - ``sg13g2_dlygate4sd1_1``, ``sd2_1``, ``sd3_1``, ``sg13g2_buf_1``, ``_2``
   * - ``tie.txt``
     - ``TIEHI_CELL_AND_PORT``, ``TIELO_CELL_AND_PORT``
     - ``sg13g2_tiehi`` (L_HI), ``sg13g2_tielo`` (L_LO)
   * - ``fill.txt``
     - ``FILL_CELLS``
     - ``sg13g2_fill_8``, ``_4``, ``_2``, ``_1``

Synthesis
~~~~~~~~~

The synthesis list follows the lecture "Technology Mapping". Its section "Libreria di celle
standard" limits the fan-in of the functions that a cover may use, because a gate with a long
transistor stack is slow, and splits a wide OR as (A+B)+(C+D). In this library the stack that
costs most is the four series PMOS of ``sg13g2_nor4``, which is barred. Three-input NOR and
four-input NAND gates stay, as their stacks are shorter or NMOS. Under the cost-based covering
of the sections "Graph Covering" and "Tree Pattern Matching", a cell that another cell matches
at no more area and with more drive never belongs in a minimum-cost cover, so the delay cells
are barred and left to hold repair. The other entries keep out of synthesis what only a later
step or a wrapper may place.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Barred cell
     - Reason
   * - ``sg13g2_nor4_*``
     - Four series PMOS take 0.94 ns at the slow corner against 0.48 ns for nor2_1, so the
       fan-in limit of "Technology Mapping" (Libreria di celle standard) splits it as
       (A+B)+(C+D).
   * - ``sg13g2_dfrbp_2``
     - Barred by the kit's own synthesis and layout lists.
   * - ``sg13g2_dfrbpq_*``
     - Q-only flop whose scan twin is not ``sg13g2_sdfrbp``, so the scan swap would have no
       one-to-one target.
   * - ``sg13g2_sdfrbp_*``
     - Scan flops come only from the swap after the floorplan, and mapped here they would hide
       a data mux in the scan input.
   * - ``sg13g2_sdfrbpq_*``
     - Scan flop outside the ``sg13g2_sdfrbp`` family used for full scan.
   * - ``sg13g2_sdfbbp_1``
     - Set-reset scan flop marked obsolete in the library release notes.
   * - ``sg13g2_lgcp_1``
     - Clock gate without a test enable, and clock gates come only from the
       ``nbt_clock_gate`` wrapper.
   * - ``sg13g2_slgcp_1``
     - Instantiated by the ``nbt_clock_gate`` wrapper alone and never inferred.
   * - ``sg13g2_dlhq_1``
     - Latch, which the RTL does not have, so a latch inferred by mistake stops mapping.
   * - ``sg13g2_dlhr_1``, ``sg13g2_dlhrq_1``, ``sg13g2_dllr_1``
     - Latch, which the RTL does not have.
   * - ``sg13g2_dllrq_1``
     - Latch, which the RTL does not have (lockup latches are added in layout).
   * - ``sg13g2_dlygate4sd*``
     - Delay cell for hold repair, and in a minimum-cost cover ("Technology Mapping", Graph
       Covering) a buffer of equal area drives more.
   * - ``sg13g2_ebufn_*``, ``sg13g2_einvn_*``
     - Three-state driver, and the design has no internal bus.
   * - ``sg13g2_sighold``
     - Bus keeper without a logic function.
   * - ``sg13g2_antennanp``
     - Antenna diode without a logic function.
   * - ``sg13g2_decap_*``, ``sg13g2_fill_*``
     - Physical cell without a logic function.

Layout
~~~~~~

The layout list bars cells from placement, repair and the clock tree. It lets repair size the
scan flops within their family, and keeps antenna, delay and lockup cells usable.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Barred cell
     - Reason
   * - ``sg13g2_nor4_*``
     - Same fan-in limit as in synthesis, so repair does not rebuild logic into the slow
       four-stack.
   * - ``sg13g2_dfrbp_2``
     - Barred by the kit's own synthesis and layout lists.
   * - ``sg13g2_dfrbpq_*``
     - Outside the flop family that the scan swap handles.
   * - ``sg13g2_sdfrbpq_*``
     - Outside the ``sg13g2_sdfrbp`` scan family.
   * - ``sg13g2_sdfbbp_1``
     - Set-reset scan flop marked obsolete in the library release notes.
   * - ``sg13g2_lgcp_1``
     - Clock gate without a test enable.
   * - ``sg13g2_slgcp_1``
     - Placed by the RTL wrapper only, so repair neither adds nor resizes clock gates.
   * - ``sg13g2_dlhq_1``, ``sg13g2_dlhr_1``, ``sg13g2_dlhrq_1``, ``sg13g2_dllr_1``
     - Latch that no step of the flow needs.
   * - ``sg13g2_ebufn_*``
     - Three-state driver that repair must not take for a buffer.
   * - ``sg13g2_einvn_*``
     - Three-state driver that repair must not take for an inverter.
   * - ``sg13g2_sighold``
     - Bus keeper without a logic function.
   * - ``sg13g2_decap_*``
     - Breaks rule M1.b beside other cells.

Clock tree, hold and fill
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - List
     - Barred cell
     - Reason
   * - clock tree
     - ``sg13g2_buf_1``, ``sg13g2_inv_1``
     - Too weak for the 150 ps clock-pin slew at a fan-out of 8.
   * - clock tree
     - ``sg13g2_dlygate4sd*``
     - Delay cells spread more across corners than buffers and would add skew between the
       slow and fast corners.
   * - hold
     - ``sg13g2_buf_4``, ``_8``, ``_16``
     - More area than a delay cell for less delay.
   * - fill
     - ``sg13g2_decap_8``, ``sg13g2_decap_4``
     - Breaks rule M1.b.

The coil group's layout outline-3 bars ``sg13g2_buf_1`` from placement repair, in a hook of
that layout, so that the fan-out trees of placement start at ``sg13g2_buf_2`` (flow reference,
section Placement). This is a setting of one layout and one step. The cell lists do not change,
and every other step and level still uses the cell. The layout list could not take the bar,
because ``sg13g2_buf_1`` is a hold cell and the generator stops on a hold cell that the layout
list bars, and a bar there would also reach the top and hold repair.

Layer RC
--------

Placement, the clock tree and synthesis estimate wires from the layer RC of the level,
``setRC.tcl`` or the top's ``setRC_top.tcl``, which ``SET_RC_TCL`` names. The values are fitted
against OpenRCX on the routed level, in sign-off's own extraction at nominal (``make
extraction``). The requirements (section Flow bring-up) bound the estimate on the final routed
block to 5% of total net capacitance and 0.2 ns of slack on the 200 worst setup endpoints.

The flow's stages read the layer RC from ``LAYER_PARASITICS_FILE`` and take the platform's
``setRC.tcl`` when it is not set, so the platform sets it from ``SET_RC_TCL``. Until it did,
every stage of the top, strip-3 included, timed on the coil group's values, which read
strip-3's total net capacitance 17.27% low at placement, while synthesis and the checks read
``setRC_top.tcl``.

``make rc-fit`` runs the fit on a routed level. It takes sign-off's extraction at nominal, reads
the routed length of every net per layer and its via cuts per via layer from the DEF, and the
total capacitance and summed resistance of every net from the extraction. The capacitance and
resistance per micron of Metal2 to Metal5 and the resistance of each via layer are fitted by
least squares over the signal nets, and serve the estimates on global routes, which know the
layer of each wire. Placement estimates know no layer, so ``flow/rc_fit.tcl`` takes the
estimated length of every net from a placement estimate at 1 pF and 1 kohm per micron, and
one capacitance and one resistance per estimated micron are fitted through the origin over the
signal nets. That fit weights long nets most, since they carry the wire delay. The clock nets
have values of their own (Clock nets, below).

Metal1 carries no routed signal wire, so it takes the plate, fringe and sheet values of the
technology LEF at minimum width (6.88e-05 pF/um). The fitted via resistance is within 1% of
the LEF's, so the set-up takes the LEF's values for all six via layers.

.. list-table:: Fitted values, coil group of route-1 (29,286 signal and 449 clock nets)
   :header-rows: 1

   * - Layer
     - Routed signal wire
     - Resistance (kohm/um)
     - Capacitance (pF/um)
   * - Metal2
     - 21.5%
     - 4.396e-04
     - 1.404e-04
   * - Metal3
     - 31.1%
     - 4.411e-04
     - 1.604e-04
   * - Metal4
     - 28.5%
     - 4.339e-04
     - 1.501e-04
   * - Metal5
     - 18.9%
     - 4.406e-04
     - 1.356e-04
   * - Via1 to Via4
     - 201,528 cuts
     - 20 ohm a cut
     -
   * - Signal wire, per estimated micron
     - 1,396 mm estimated, 1,433 mm routed
     - 1.413e-03
     - 1.520e-04

The signal wire resistance per estimated micron is three times that of the metal because the
vias carry 85% of the summed net resistance. The flow's own table gives Metal2 to Metal5
between 6.3e-04 and 2.5e-03 kohm/um and its vias 2 ohm a cut. A refit on the coil group
rebuilt with the fitted values (rc-1) gave the signal wire 1.508e-04 pF/um and 1.416e-03
kohm/um, within 1% of the values above.

``make check-rc`` times the routed level at the slow corner with its SDC, once with the
placement estimate of the set-up's layer RC, once with its global route estimate and once with
the OpenRCX extraction, and compares
total net capacitance (wire and pins) and the setup slack of the 200 endpoints that are worst
after extraction. It fails on a miss of either bound by the placement estimate, on a missing
file or endpoint, and when a copy of the layer RC with every capacitance scaled by 1.3 passes.
The global route estimate's figures are written beside (``rc_correlation_global_route.rpt``)
and fail nothing. A negative error is a
pessimistic estimate.

.. list-table::
   :header-rows: 1

   * - Layout and layer RC
     - Total net capacitance, estimate against OpenRCX
     - Slack error, 200 worst endpoints
     - Over 0.2 ns
   * - Coil group route-1, flow's table
     - 478.0 against 449.9 pF (+6.25%)
     - mean -0.228 ns, largest -0.500 ns
     - 124
   * - Coil group route-1, fitted
     - 444.0 against 449.9 pF (-1.31%)
     - mean -0.071 ns, largest -0.254 ns
     - 8
   * - Coil group rc-1, rebuilt with the fitted values
     - 446.3 against 453.2 pF (-1.53%)
     - mean -0.084 ns, largest -0.215 ns
     - 13
   * - Coil group outline-1, the signed-off layout
     - 446.7 against 455.0 pF (-1.83%)
     - mean -0.033 ns, largest -0.191 ns
     - 0
   * - Top route-13, the coil group's values
     - 914.0 against 1119.4 pF (-18.35%)
     - largest +1.147 ns
     - 10
   * - Top strip-1, new floorplan, top's values fitted on route-13
     - 1161.5 against 1123.9 pF (+3.35%)
     - mean -0.142 ns, largest -0.316 ns
     - 76
   * - Top strip-2, top's values refitted on strip-1
     - 1101.6 against 1093.2 pF (+0.77%)
     - mean -0.112 ns, largest -0.628 ns
     - 57
   * - Top strip-3, the same values, the layout that the repository builds
     - 1147.5 against 1157.0 pF (-0.81%)
     - mean -0.072 ns, largest +0.905 ns
     - 11

On outline-1 both bounds hold. The 200 worst endpoints after extraction (0.70 to 1.06 ns of
slack) are the state RAM captures and the engines' products, which the layer RC estimates
closely. Over all 10,463 endpoints, 108 are still estimated more than 0.2 ns off, the largest
-0.534 ns at the history clock gate's enable (2.3 ns of slack). In rc-1 every endpoint over
the bound was a recovery check of the ``rst_n`` repair chain, whose short nets the placement
estimate takes as longer than they are routed, while long nets detoured round the RAMs are
estimated short by the same fit. One wire RC cannot take out both errors.

``make signoff`` runs both checks at both levels. At the top the coil groups are timed by their
Liberty views, which carry the group's own extracted parasitics, so the top's check covers its
own nets and endpoints.

The coil group's values do not hold at the top. On route-13 they read the top's total net
capacitance 18.35% low and ten of its 200 worst endpoints more than 0.2 ns optimistic, because
the strip's buses fill Metal5 and its long nets were detoured round a crowded middle. Within 5%
of total net capacitance, the coil group needs about 1.42e-04 to 1.73e-04 pF per estimated
micron and the top about 1.91e-04 to 2.19e-04, so one wire RC cannot serve both levels.

The top therefore has values of its own (``setRC_top.tcl``, selected by ``SET_RC_TCL`` in the
top's ``config.mk``), fitted first on route-13 and then on strip-1, the first top built with
them and with the new floorplan. On strip-2 they held the total net capacitance within 1%, but
57 of the 200 worst endpoints were estimated more than 0.2 ns pessimistic, 53 of them the
output data registers of ``u_stream_output`` behind ``m_axis_tready``. The per-micron
resistance that the fit needs for the many short nets, whose via cuts carry most of their
resistance, is about three times the metal's, and it overstates every segment of the long
repeated nets.

Global route estimate
~~~~~~~~~~~~~~~~~~~~~

The global route estimate has the other form: a capacitance and a resistance per micron of
each layer that a net's global route takes, and the LEF's resistance for each via, so that
short nets pay for their vias and long nets for their metal alone. It is the estimate on which
the last repair before detailed routing times. ``make check-rc`` reports it beside the
placement estimate, on the same 200 endpoints and against the same bounds.

On the top, the values fitted per routed micron read the total net capacitance of strip-3
12.17% high at global route, because the global route of the top runs longer than the
detailed route on its horizontal layers. ``flow/rc_fit_grt.tcl`` measures every net's
global-route length on each layer (an estimate with 1 fF per micron on that layer alone), and
``make rc-fit`` fits the top's per-layer values against OpenRCX on those lengths. The top's
``setRC_top.tcl`` carries the result. The coil group keeps its values per routed micron. The
same refit on the coil group changed its layout through the repair at global route, and on
that layout its placement estimate missed the slack bound on 11 endpoints, so it was not
taken.

.. list-table:: Top strip-3, length and fitted values per layer (36,168 signal nets)
   :header-rows: 1

   * - Layer
     - Global-route length (mm)
     - Routed length (mm)
     - Resistance (kohm/um)
     - Capacitance (pF/um)
   * - Metal2
     - 459
     - 485
     - 5.086e-04
     - 1.335e-04
   * - Metal3
     - 1,836
     - 1,482
     - 3.530e-04
     - 1.637e-04
   * - Metal4
     - 718
     - 699
     - 4.143e-04
     - 1.365e-04
   * - Metal5
     - 2,185
     - 1,717
     - 3.449e-04
     - 1.569e-04

.. list-table:: Both estimates on the final routed blocks (OpenRCX at nominal)
   :header-rows: 1

   * - Layout and estimate
     - Total net capacitance
     - Slack error, 200 worst endpoints
     - Over 0.2 ns
   * - Coil group outline-1, placement
     - -1.83%
     - mean -0.033 ns, largest -0.191 ns
     - 0
   * - Coil group outline-1, global route
     - -0.92%
     - mean -0.040 ns, largest -0.223 ns
     - 1
   * - Top strip-3, placement
     - -0.81%
     - mean -0.072 ns, largest +0.905 ns
     - 11
   * - Top strip-3, global route, values per routed micron
     - +12.17%
     - largest -0.518 ns
     - 10
   * - Top strip-3, global route, values per global-route micron
     - -0.22%
     - mean -0.012 ns, largest +0.297 ns
     - 7

The global route figure with the values per routed micron was taken on the top built before
the refit (same RTL and floorplan), and the others on strip-3. The stages of both timed on the
coil group's values (above). The rows of this table price the clock nets at the signal values,
and the rows with the clock nets' own values follow in the next section.

The bounds are held to the placement estimate. The requirement binds the layer RC used before
routing, and placement, the clock tree and their repairs all time on it, while the error of
the global route estimate is bounded by the global-route stage margin below, which
``make check-margins`` holds on the routed block. On the coil group the placement estimate
meets both bounds. On the top it meets the capacitance bound, and with the clock nets' own
values 19 endpoints miss the slack bound (11 with the signal values). Four of them are
optimistic by 0.67 to 0.89 ns, on paths that leave or enter a coil group through a chain of
``sg13g2_buf_1`` and ``sg13g2_inv_1`` repeaters, whose nets the detailed route takes up to half
as long again as their Steiner estimate round the crowded pin band under the groups. The other
15 are ``m_axis_tdata`` registers, 0.20 to 0.25 ns pessimistic. Eight of these were within the
bound while the signal values put the clock pins up to 0.15 ns late, which moved their capture
later. The global route estimate comes closest (3 over, all optimistic, largest +0.314 ns),
since it sees the detours. The miss stands on the pending list.

Clock nets
~~~~~~~~~~

The clock nets have values of their own, fitted on the clock nets alone. They carry less
capacitance per micron than the signal nets. The upper levels of the tree (trunks, 266 of the
top's 968 clock nets) are routed with the wider spacing of the tree's non-default rule, and on
Metal3 and Metal5, where the strip's buses run side by side, the clock nets read a third less
than the signal nets. On strip-3, priced at the signal values, the global route estimate read
the capacitance of the nets at the register clock pins (leaves) 17% high and that of the
trunks 25% high, and put the clock pins of the ``core_clk`` registers 0.29 to 0.45 ns later
than extraction.

The estimates price clock nets as follows, which was measured on strip-3 by changing one value
at a time. ``set_wire_rc -clock`` prices no clock net on global routes, and in the router none
on a placement either. In the router the tree's non-default rule changes neither estimate.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Estimate
     - Leaves
     - Trunks
   * - Placement
     - ``set_wire_rc -signal``
     - the values of Metal2 and Metal3 in the router, ``set_wire_rc -clock`` in OpenROAD
   * - Global route
     - the values of each layer on the global route
     - the values of each layer on the global route

Neither estimate has clock values per layer, so ``estimate_wire_parasitics`` in
``flow/clock_parasitics.tcl`` estimates twice, first with the clock file and then with the
layer RC itself, and reads the first estimate back for the nets of type ``CLOCK`` alone (one
SPEF file per scene). The clock nets keep it until a repair changes one of them or the next
estimate. Each layer RC file has two clock files beside it, written by ``flow/platform.tcl``:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Values
   * - ``setRC_clock_place.tcl``, ``setRC_top_clock_place.tcl``
     - Every layer and ``set_wire_rc -clock`` at the trunk values, ``set_wire_rc -signal`` at
       the leaf values.
   * - ``setRC_clock_grt.tcl``, ``setRC_top_clock_grt.tcl``
     - The clock nets' values per layer, and the wire values as above.

The repair after the clock tree, the ``axi_clk`` balance of the top and the global-route
report call it directly. At global route the repairs time on the estimates that the flow's own
script makes, so the level's global-route hook takes over ``estimate_parasitics
-global_routing`` for the stage. Before the tree the clock is ideal and has no wire estimate.
``make check-rc`` and ``make check-margins`` estimate the same way, and their negative run
scales the clock files too. The layer RC file's own ``set_wire_rc -clock`` takes the trunk
values, which a plain estimate in OpenROAD gives to the trunks.

``make rc-fit`` fits the clock values. The values per layer are fitted as for the signal nets,
on the global-route length of each clock net. For the placement estimate, ``flow/rc_fit.tcl``
tells trunks from leaves by doubling the wire values alone, which moves the leaves only, and
reads the length that the estimate gives the resistance, and its own vias, from two estimates
at 1 and 2 kohm per micron. The capacitance of each kind is fitted per estimated micron through
the origin. The resistance is fitted to the extracted metal alone, the routed cuts taken off at
the fitted via resistance, because the estimate adds vias of its own. Fitted to the whole
resistance, the trunks took 8.39e-04 kohm/um and the placement estimate put strip-3's clock
pins up to 0.24 ns late. The earlier clock wire values of the set-up (2.379e-03 kohm/um and
1.281e-04 pF/um on the coil group) priced no clock net in the router.

.. list-table:: Clock values, coil group outline-1 (413 clock nets) and top strip-3 (968)
   :header-rows: 1

   * - Value
     - Coil group (kohm/um)
     - Coil group (pF/um)
     - Top (kohm/um)
     - Top (pF/um)
   * - Metal2, per global-route micron
     - 5.526e-04
     - 1.567e-04
     - 4.568e-04
     - 1.514e-04
   * - Metal3
     - 4.067e-04
     - 1.221e-04
     - 3.696e-04
     - 1.078e-04
   * - Metal4
     - 4.303e-04
     - 1.132e-04
     - 4.412e-04
     - 1.528e-04
   * - Metal5
     - 5.252e-04
     - 1.344e-04
     - 3.872e-04
     - 1.003e-04
   * - Trunk, per estimated micron
     - 4.478e-04
     - 1.353e-04
     - 4.526e-04
     - 1.466e-04
   * - Leaf, per estimated micron
     - 4.550e-04
     - 1.294e-04
     - 4.493e-04
     - 1.346e-04

On the top the values per layer read the clock nets' total capacitance 0.86% low on global
routes, and on the coil group 0.47% high. The capacitance and slack figures below are ``make
check-rc`` on the routed layouts, which were built before the clock values existed. The clock
pin figures are the arrival at the clock pins of the ``core_clk`` registers at the slow corner,
timed apart from the check on the same layouts with the same estimates and extraction
(estimate less extraction, positive when the estimate is late).

.. list-table:: Both estimates with the clock nets' own values (OpenRCX at nominal)
   :header-rows: 1

   * - Layout and estimate
     - Total net capacitance
     - Slack error, 200 worst endpoints
     - Over 0.2 ns
     - Clock pins, signal values
     - Clock pins, clock values
   * - Coil group outline-1, placement
     - -2.04%
     - mean -0.031 ns, largest -0.189 ns
     - 0
     - +0.038 to +0.084 ns
     - -0.014 to +0.025 ns
   * - Coil group outline-1, global route
     - -1.13%
     - mean -0.033 ns, largest -0.199 ns
     - 0
     - +0.059 to +0.116 ns
     - -0.004 to +0.029 ns
   * - Top strip-3, placement
     - -1.25%
     - mean -0.041 ns, largest +0.890 ns
     - 19
     - +0.020 to +0.153 ns
     - -0.055 to +0.100 ns
   * - Top strip-3, global route
     - -0.58%
     - mean -0.002 ns, largest +0.314 ns
     - 3
     - +0.290 to +0.451 ns
     - -0.007 to +0.066 ns

At the top the clock pins of the four coil groups moved from +0.200 to +0.257 ns to -0.004 to
+0.025 ns on global routes, and from +0.073 to +0.098 ns to +0.022 to +0.035 ns on a placement.
The coil group takes the clock values too, since they bring its global route estimate within
the slack bound (1 endpoint over, -0.223 ns, with the signal values) and its placement estimate
stays within both bounds.

The layouts built since then take the clock values in every stage: outline-2 (the coil group
with two-cut grid vias), strip-5 (the top built against global-route overflow,
``runs/top_congestion.rst``), and outline-3 and strip-6, the layouts handed off (flow
reference, section Layouts). ``make check-rc`` on them gives:

.. list-table:: Both estimates with the clock nets' own values, outline-2, strip-5, outline-3 and strip-6
   :header-rows: 1

   * - Layout and estimate
     - Total net capacitance
     - Slack error, 200 worst endpoints
     - Over 0.2 ns
   * - Coil group outline-2, placement
     - -1.98%
     - mean -0.092 ns, largest +0.418 ns
     - 77
   * - Coil group outline-2, global route
     - -1.48%
     - mean -0.054 ns, largest +0.291 ns
     - 4
   * - Top strip-5, placement
     - +0.77%
     - mean -0.113 ns, largest -0.334 ns
     - 64
   * - Top strip-5, global route
     - +0.08%
     - mean -0.030 ns, largest -0.235 ns
     - 1
   * - Coil group outline-3, placement
     - -0.87%
     - mean -0.053 ns, largest -0.172 ns
     - 0
   * - Coil group outline-3, global route
     - -0.11%
     - mean -0.055 ns, largest -0.188 ns
     - 0
   * - Top strip-6, placement
     - +0.98%
     - mean -0.092 ns, largest +0.772 ns
     - 21
   * - Top strip-6, global route
     - +0.02%
     - mean -0.034 ns, largest -0.467 ns
     - 5

On outline-2 and strip-5 total capacitance holds at both levels and the slack bound fails at
both. On the top the detoured
repeater chains to and from the coil groups, which strip-3's optimistic misses came from, are
gone: every endpoint over 0.2 ns is pessimistic, 61 of the 64 being the ``m_axis_tdata``
output registers. The global route estimate misses on one endpoint, by 0.235 ns. Their paths start at ``m_axis_tready``, whose enable reaches the 128 output
registers through a repeated tree. On strip-4, the layout before strip-5 with the same tree,
the placement estimate priced that tree 0.14 to 0.21 ns slower than extraction on the worst of
them, while both clock arrivals agreed within 0.07 ns. On the coil group 64 of the 77
are ``u_prediction.current_im`` registers, 0.29 to 0.35 ns pessimistic, behind one
``sg13g2_buf_1`` fanout buffer whose net the estimate prices 0.2 ns slower than extraction,
and 11 are ``u_prediction.taken_residual``, up to 0.42 ns optimistic. Outline-1 had held both
bounds with the same values. Both misses are in the signal estimate of large repeated nets
and not in the clock, so no fourth form was tried. The best figures of the three forms at the
top are 11 endpoints over at placement (strip-3, values per global-route micron) and 1 over on
global routes (strip-5, clock values).

Outline-3 meets both bounds with both estimates. Its placement repair no longer builds fan-out
trees of ``sg13g2_buf_1``, and the 28 ``current_im`` endpoints among its 200 worst are
estimated 0.11 to 0.16 ns pessimistic, against 0.29 to 0.35 ns on outline-2. Strip-6 holds
the capacitance bound, and 21 of its 200 worst endpoints miss the slack bound at placement.
Thirteen are pessimistic by 0.20 to 0.27 ns (six phasor rotation outputs, five
``m_axis_tdata`` registers and two loop filter registers), and eight optimistic: two
``sample_data`` pins of coil group 3 by 0.75 and 0.77 ns, two ``u_stream_output`` registers by
0.53 ns and four ``u_core_registers`` registers by 0.33 to 0.41 ns. On global routes 5 are over,
the largest 0.467 ns pessimistic at ``u_core_registers.config_valid[3]``. The causes of
strip-6's misses were not examined, and the miss stands on the pending list.

Stage margins
-------------

Each stage before routing times the level with its own wire estimate. The setup margin of a
stage is the slack that an endpoint must show there to be sure of meeting setup after
extraction at sign-off's slow corner (nominal OpenRCX with capacitance scaled by 1.12). The
margins are derived from three routed coil groups built with the fitted layer RC: rc-1
(repair's own reset buffers), reset-2 (reset tree, slew margin 60) and outline-1 (reset-2 at
the 53% outline, the layout that the repository builds).

.. list-table::
   :header-rows: 1

   * - Stage
     - Estimate
     - Largest error, rc-1 / reset-2 / outline-1 (ns)
     - Margin (ns)
   * - Placement
     - placement estimate, ideal clock
     - 1.113 / 0.757 / 0.441
     - 1.20
   * - After clock tree
     - placement estimate, propagated clock
     - 0.497 / 0.526 / 0.385
     - 0.60
   * - Global route
     - global-route estimate with the layer RC
     - 0.180 / 0.409 / 0.285
     - 0.50

Errors are optimistic (the estimate's slack less the extracted slack) and are taken over the
critical endpoints, which are the 200 worst at the stage together with the 200 worst after
extraction (219 to 317 endpoints). Each margin is the largest error of the three layouts
rounded up to the next 0.05 ns, and 0.05 ns more for other layouts. A first derivation on
rc-1 alone gave a global-route margin of 0.25 ns, which 17 endpoints of reset-2 exceeded,
although reset-2 differs from rc-1 only in its reset buffering and repair slews. Timed with the
clock nets' own values, outline-1's largest errors are 0.441, 0.390 and 0.288 ns, so the
margins stood. Outline-2, built with the clock values, has 0.687, 0.609 and 0.464 ns, at
``u_prediction.residual_data[21]`` and ``taken_residual[112]``, so by the same rule the margin
after the clock tree is 0.70 ns and at global route 0.55 ns; the placement margin stands.

In rc-1 the largest errors before global routing sit on the recovery checks of the ``rst_n``
buffers, which repair rebuilds after the clock tree and at global route, so those paths are
timed on buffers that will not stay. With the reset tree most of the largest errors are on the
residual subtraction of ``u_prediction``, whose nets run up to 0.5 mm side by side on Metal5
along the south edge and couple more than the layer RC's mean wire does.

The repair margin of the coil group's released layout, outline-2 (0.1 ns at both repairs), is
smaller than its global-route margin. A layout that only just meets the repair margin is
therefore not assured of sign-off, and its global-route report must be read against the
margin above. Outline-3 repairs setup to 0.70 ns after the tree and at global route, the
margin of the stage after the clock tree, on whose estimate the first of the two repairs works
(flow reference, section Clock tree and routing). That lies above the global-route margin of 0.55 ns, so an endpoint that the repair
at global route brings to its margin is assured of sign-off. The repair leaves some endpoints
under 0.70 ns where it finds no change to make, and these are read against the global-route
margin as before. The margins above were derived on the coil group only. The top repairs setup
to 0.6 ns.

The top has margins of its own, derived from route-13 timed with the coil group's layer RC and
with the top's (fitted on route-13 itself), from strip-2 and from strip-3. Before the clock tree its clock is ideal, while the built tree
reaches the coil groups' clock pins about 1.4 ns ahead of the strip's registers, and its long
buses are not yet repeated, so paths into the groups and from the stream ports are estimated
far more optimistically than any path of the coil group.

.. list-table::
   :header-rows: 1

   * - Stage
     - Largest error, route-13 with the group's RC / with the top's RC / strip-2 / strip-3 / strip-3 with the clock values (ns)
     - Margin (ns)
   * - Placement
     - 3.219 / 2.808 / 3.201 / 3.479 / 3.479
     - 3.55
   * - After clock tree
     - 2.261 / 1.617 / 1.797 / 1.493 / 1.515
     - 2.30
   * - Global route
     - 0.736 / 0.158 / 0.401 / 0.738 / 0.787
     - 0.85

The placement margin was 3.30 ns until strip-3, whose worst placement error is 3.479 ns at
``u_coil_group_3/sample_data[79]`` (the sample beat, unrepeated and with an ideal clock at
placement), and the same rule makes it 3.55 ns. The global-route margin was 0.80 ns until the
clock nets got their own values, with which strip-3's largest global-route error is 0.787 ns
at ``u_coil_group_3/sample_data[79]``, so the rule makes it 0.85 ns. Strip-5, the first top
built with the clock values, has 1.331, 1.052 and 0.627 ns, and strip-6 has 1.507, 1.234 and
0.740 ns, within all three margins. On the layouts that the repository builds each margin
covers the largest error of its own stage's estimate over the critical endpoints.

.. list-table:: Margins against the largest error of their stage, layouts that the repository builds, clock nets at their own values
   :header-rows: 1

   * - Level and stage
     - Estimate
     - Largest optimistic error (ns)
     - Margin (ns)
   * - Coil group outline-2, placement
     - placement, ideal clock
     - 0.687
     - 1.20
   * - Coil group outline-2, after clock tree
     - placement, propagated clock
     - 0.609
     - 0.70
   * - Coil group outline-2, global route
     - global route
     - 0.464
     - 0.55
   * - Top strip-5, placement
     - placement, ideal clock
     - 1.331
     - 3.55
   * - Top strip-5, after clock tree
     - placement, propagated clock
     - 1.052
     - 2.30
   * - Top strip-5, global route
     - global route, values per global-route micron
     - 0.627
     - 0.85
   * - Coil group outline-3, placement
     - placement, ideal clock
     - 0.491
     - 1.20
   * - Coil group outline-3, after clock tree
     - placement, propagated clock
     - 0.411
     - 0.70
   * - Coil group outline-3, global route
     - global route
     - 0.212
     - 0.55
   * - Top strip-6, placement
     - placement, ideal clock
     - 1.507
     - 3.55
   * - Top strip-6, after clock tree
     - placement, propagated clock
     - 1.234
     - 2.30
   * - Top strip-6, global route
     - global route, values per global-route micron
     - 0.740
     - 0.85

``make check-margins`` reads the placement, clock tree and global-route databases and the
final layout of the level, and fails when, at any stage, an endpoint whose slack at the stage
is at least the margin has negative slack after extraction, or a critical endpoint is estimated
more optimistically than the margin. The second rule makes the check bite on a block with slack
everywhere, where the first alone could never fail. The check also fails on a missing database
or table, when fewer than 95% of the endpoints are timed at both stages, and when margins of 0
pass. It passes on outline-2, strip-5, outline-3 and strip-6 at every stage. The largest
errors of outline-3 lie at ``u_prediction.taken_residual[51]`` at every stage, and those of
strip-6 at the ``sample_data`` pins of coil group 3 (bit 8 before routing, bit 83 at global
route).

Manifest and its check
----------------------

``flow/platform.sha256`` lists the SHA-256 of every file that the generator writes, by path
relative to the platform folder, and states in its first lines that
``flow/platform_manifest.py`` writes it. ``make platform-manifest`` writes it from a fresh
generation in ``build/platform_check/manifest``.

The build uses only the set-up that the manifest names. Each time ``make platform`` generates
the platform, it compares the result with the manifest, and on any changed, missing or extra
file it removes ``config.mk`` and fails. Every stage of every level reads that file, so
neither CI nor ``make signoff`` can build on a set-up that differs from the manifest, and the
next make generates and compares again. Make regenerates the platform only when an input
changes, so ``make signoff`` compares the build's platform folder with the manifest once more
before it builds each level, which catches a file changed in place and a manifest written
since the last generation. The manifest is kept out of the stamp of the generator's inputs,
which every stage hashes, so that a new manifest alone does not rebuild the levels.

CI runs two steps. ``ci-platform`` (``make check-platform``) generates the set-up from the
installed kit into a folder apart from the build's own and compares it with the manifest.
``ci-platform-test`` (``make check-platform-test``) generates a good copy, which must pass, and
three copies broken from it: one with the Metal2 capacitance of ``setRC.tcl`` changed, one
without ``lef/sg13g2_tech.lef`` and one with an added file. The comparison must fail on each
and name the file. Both steps take about a second.

The generation is deterministic. No generated file holds a date, a host name or an absolute
path. ``config.mk`` names its views through ``$(PLATFORM_DIR)``, the settings are formatted
from the kit's own values, and the copied views are byte copies, so the dates inside them
(``sg13g2.map`` carries two) are the kit's content and change only with the kit. The stamp
of the generator's inputs (``build/platform/inputs.sha256``) holds the kit paths, but it is
not part of the set-up. Generations into three folders under the build and
one into a copy of ``flow/`` outside the checkout gave the same 29 sums.

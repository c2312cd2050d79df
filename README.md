# Yellowlegs-NBT

Yellowlegs-NBT is the residual narrowband interference tracker and notcher of
the 16-coil MRI receive chip. It sits between the reference canceller and the
k-space writer, tracks up to 16 drifting tones with one third-order
frequency- and phase-locked loop each, and subtracts the rebuilt tones from
every coil's samples. It is built in IHP SG13G2 as four hardened coil groups
(`nbt_coil_group`, 4 coils each) under the top (`nbt_top`), with 16 SRAM
macros in all, in two speed grades: 140 MHz and g160 (160 MHz, 2.5 MS/s per
coil).

![Routed top of grade g160 (run g160)](runs/nbt_top_g160_route.png)

This is release 1.6. It hands off two speed grades of the same function, register map, pins
and outline (the specification, section Speed grades):

- The 140 MHz grade, as in release 1.5: the coil group of layout outline-4, signed off
  (`SIGNOFF PASS nbt_coil_group_outline4`), and the top of ECO 2, the first metal revision on
  strip-7, whose whole run ends `SIGNOFF OPEN` on the top's mutant bar alone. Its layouts come
  from commit `565b89a`.
- Grade g160: the coil group and top of layout g160, laid out at 6.25 ns (AXI 12.5 ns) from
  the grade's patched copy of ECO 2's RTL, whose only RTL change is the ID register
  (0x4E42_5402, base-layer revision 2). The coil group is signed off (`SIGNOFF PASS
  nbt_coil_group_g160` with `--record` and with `--release`). The top passes every check of
  the sign-off command but the mutant bar, whose draw on the grade's copy catches 25 of 30
  (bar 26) with ECO 2's survivors, so its whole run ends `SIGNOFF OPEN` and the top is not
  signed off. Its layouts come from commit `31d5124`.

The layouts of releases 1.3 to 1.5 stay buildable to their GDS digests
(`views/released_gds.sha256`). The release notes are in `doc/release_notes.rst`, the run
records in `runs/`, and the grade's records in `runs/g160_timing.rst` and
`runs/g160_layouts.rst`.

### Grade g160

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | one frame per 64 cycles | 64.00 cycles per frame | bench `test=workload` on the grade's copy at 6.25 ns, g160 |
| Sample to residual latency | 80 cycles | 65 cycles | bench `test=workload` on the grade's copy, g160 |
| Loop round trip | 64 cycles | 39 cycles; 26 cycles of broadcast delay (65) breaks the residuals | `make check-g160-round-trip` |
| Core clock, coil group, sign-off extraction | 6.25 ns | setup +0.439 ns (slow), hold +0.117 ns (fast) | g160 |
| Core clock, top, sign-off extraction | 6.25 ns | setup 0.197 ns (slow), hold 0.128 ns (fast) | g160 |
| AXI clock, top | 12.5 ns | met in the same run | g160 |
| Core clock insertion delay, flat | 5.1 ns | 2.378 ns (slow), 1.105 ns (fast) | g160 |
| Core clock skew across groups and top, flat | 0.8 ns | 0.469 ns (slow), 0.242 ns (fast), of which 0.25 ns (slow) on purpose at the stream output registers | g160 |
| Flat timing of both levels | no negative slack | setup +0.285 ns (slow), hold +0.117 ns (fast) | g160 |
| Timing model of the top against flat timing | 25 ps optimistic, 50 ps pessimistic | within 9.3 ps, 796 figures a corner, 0 faults | g160 |
| Scan chains | read back through every chain | 13 chains read back, 0 wrong bits | g160 |
| Control outputs after reset | none unknown | none unknown (four-state, routed netlists) | g160 |
| Coil group utilization | 53% | 55.9% by the floorplan check's count (outline-4: 55.6%), within its band of 50 to 56% | g160 |
| Outline, channels, pins | as the 140 MHz grade | the same outline, 39.84 um channels, pin shapes equal pin for pin | g160 |
| Static IR drop | 3%, 1.5% per level | coil group 0.128%, top 0.216%, ideal supplies at the top-layer pins | g160 |
| DRC and LVS | clean | 0 markers, LVS clean, both levels; the extra rules pass on the coil group (530 s) and the top (1,974 s) | g160 |
| Global-route overflow | none | coil group none; top 8 gcell edges over by one track (open) | g160 |
| Layer RC before routing, total net capacitance | within 5% of OpenRCX | coil group -1.25%, top +1.55% | g160 |
| Layer RC before routing, 200 worst setup endpoints | within 0.2 ns | none over at either level (largest 0.188 and 0.117 ns) | g160 |
| Stage setup margins | no endpoint that met its margin at global route fails | none fails at either level | g160 |
| Power at typ | goals 19.8 mW (group), 113.5 mW (block) | 19.34 mW each group, 111.77 mW the block | g160 |
| Cells | about 14,000 per group, 17,500 top | 28,835 per group, 33,947 top | g160 |

### 140 MHz grade

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | one frame per 64 cycles | 64.00 cycles per frame | bench `test=workload` on ECO 2's copy, eco2 |
| Sample to residual latency | 80 cycles | 65 cycles | bench `test=workload` on ECO 2's copy, eco2 |
| Loop round trip | 64 cycles | 39 cycles; with the broadcast 25 cycles late (round trip 64) the residuals stay exact, 26 cycles late (65) breaks them | bench `test=round_trip`, `make check-round-trip`, fault `broadcast_delay_26` |
| Core clock, coil group, sign-off extraction | 7.142 ns | setup +0.605 ns (slow), hold +0.105 ns (fast) | outline-4 |
| Core clock, top, sign-off extraction | 7.142 ns | setup +0.594 ns (slow), hold +0.154 ns (fast) | eco2 |
| Core clock insertion delay, flat | 5.1 ns | 2.585 ns (slow), 1.128 ns (fast) | eco2 |
| Core clock skew across groups and top, flat | 0.8 ns | 0.450 ns (slow), 0.160 ns (fast) | eco2 |
| Flat timing of both levels | no negative slack | setup +0.595 ns (slow), hold +0.105 ns (fast) | eco2 |
| Timing model of the top against flat timing | 25 ps optimistic, 50 ps pessimistic | within 8 ps, 796 figures a corner, 0 faults | eco2 |
| Scan chains | read back through every chain | 13 chains read back, 0 wrong bits | eco2 |
| Control outputs after reset | none unknown | none unknown (four-state, routed netlists) | eco2 |
| Coil group utilization | 53% | 54.0% routed, of which spares and their ties 1.1 points | outline-4 |
| Outline | 2:1 rectangle | 4.00 x 2.00 mm, 8,007,042 um2 (limit 8,007,100) | eco2 |
| Channels between groups | 40 um | 39.84 um | eco2 |
| Static IR drop | 3%, 1.5% per level | coil group 0.080%, top 0.094%, ideal supplies at the top-layer pins | outline-4, eco2 |
| DRC and LVS | clean | 0 markers, LVS clean; the top's extra rules pass (2,418 s) | outline-4, eco2 |
| Global-route overflow | none | coil group none; top 5 gcell edges over their adjusted capacity, open | outline-4, strip-7 |
| Layer RC before routing, total net capacitance | within 5% of OpenRCX | coil group -1.51%, top +0.66% | outline-4, strip-7 |
| Layer RC before routing, 200 worst setup endpoints | within 0.2 ns | coil group 2 over, top 33 over (open) | outline-4, strip-7 |
| Stage setup margins | no endpoint that met its margin at global route fails | none fails at either level | outline-4, strip-7 |
| Cells | about 14,000 per group, 17,500 top | 28,199 per group, 34,569 top | outline-4, eco2 |
| Metal-only ECO | no base mask changed | Metal1 to Metal5 and Via1 to Via4 changed, no base layer | eco2 |

## What is closed and open

Closed: the specification and interface (`doc/`), with the section Speed
grades, the bit-exact reference model and its cases, the RTL of both levels
and the grade's ID patch, the self-checking testbenches of the top (twelve
runs) and of the coil group (eight runs), all passing on the RTL, on ECO 1's,
ECO 2's and the grade's copies, with the coverage bars met at both levels and
the mutation bars met in the coil group's draws, the constraints by mode and
grade (`make check-grade-constraints` holds the grade's files to the 140 MHz
ones but for their periods), the technology set-up generated from the kit and
checked against its manifest, the flow of both levels to GDS at both grades
with their views, the spare cell rule and its distance check, the functional
ECO stage, whose nets taken from the layout are now checked on its routed
netlist (`make check-eco-reuse`), the metal-only ECO stage with its mask
comparison, the sign-off of outline-4 and of grade g160's coil group with the
release bars, the sign-off of ECO 2 and of grade g160's top but for the top's
mutant bar, the committed views and both hand-offs, and the project's own
checks of both grades but the 140 MHz layer RC rows. At grade g160 the layer
RC bounds and stage margins hold at both levels. The kit's extra DRC rules
pass on strip-6, strip-7, ECO 2 and both g160 layouts (`make extra-drc`,
`make extra-drc-group`).

Open, or met only in part:

- The top's default mutant draw catches 25 of 30, one under the bar, on the
  frozen RTL and on ECO 1's, ECO 2's and the grade's copies alike, with the
  same five survivors. Release 1.3 made the third and last attempt on the
  bar, with proofs at the ports of the units that hold them (`make
  prove-units`, outside CI); the proofs of 16, 19 and 28 did not end within
  1,200 s. These are rows of `signoff/pending`, and the sign-off of every top
  is open on them (the verification reference, sections Survivor proofs and
  Unit proofs of ECO 1's draw).
- Global route of the top ends with gcell edges over their adjusted capacity:
  5 on strip-7, 8 on grade g160, each over by one track. On grade g160 the
  route that strip-7's record named for the residual beats of groups 0 and 1
  was written and made it worse (32 edges against 10); halving the strip's
  TopMetal1 strap pairs, whose via stacks take horizontal tracks beside every
  edge that was over, took it from 27 to 5 edges, and a further halving gave
  7. Detailed routing ends clean (runs/g160_layouts.rst).
- At 140 MHz the layer RC misses the slack bound at both levels: 33 of
  strip-7's 200 worst setup endpoints are more than 0.2 ns off with the
  placement estimate, and 2 of outline-4's. These are rows of
  `signoff/pending`. Grade g160's layouts meet both bounds.
- Strip-7, from which ECO 2 starts, draws 98.12 mW against the goal of
  97.5 mW written before it was built. Its 75 extra clock buffers are leaves
  that drive fewer registers than strip-6's, with the same sinks and the same
  tree command; why the tree builder split them so was not found
  (runs/top_tree_trace.rst).
- Grade g160's flat skew of 0.469 ns (slow) holds 0.25 ns given on purpose to
  the stream output registers for the `m_axis_tready` paths; without them it
  is 0.304 ns against ECO 2's 0.450 ns.
- CI took 48 minutes from a clean clone of `89b3946` while `make signoff` shared
  the machine, over the 20 minutes aimed at. `make signoff` took 102 minutes
  in one run from an empty build folder (runs/release_1_6.rst): 24 steps
  passed, the two tops' mutant bars open, and the 140 MHz grade's two layer RC
  rows failed as listed in `signoff/pending`.
- Some sign-off mutants survive at both levels. The verification reference
  (section Sign-off mutants) gives the scores of every draw and, for each
  survivor, the reason that no test at the ports sees it.
- The cell counts are about twice the plan's (the specification, section
  Levels and sizes).
- A weak tone's loop can be pulled away by a strong tone that is being
  acquired on any coil. The specification asks software to enable tones in
  order of falling level (section Tone loop).
- The static IR drop is computed with ideal supplies at each level's
  top-layer supply pins, so the chip's own grid is not part of it.
- A core-side register read answered in the first two cycles of a core reset
  can return a mix of old and new bits (the integration reference).

## Building and testing

The test command is

    make ci

which compares a fresh generation of the technology set-up with its
committed manifest, runs the sign-off command's function checks (design,
testbench, coverage, mutants) on both levels and on ECO 1's, ECO 2's and grade
g160's patched copies of the RTL and bench, the top's bench from random start
states on the frozen RTL and on the grade's copy, the release-write case
(`make check-eco-case`) and the ID cases of ECO 2 and grade g160 (`make
check-eco2-case`, `make check-g160-case`), the loop round-trip check on the
frozen RTL and the grade's copy (`make check-round-trip`, `make
check-g160-round-trip`), the grade's constraints against the 140 MHz ones
(`make check-grade-constraints`), outline-4's flow through global placement
and the equivalence check of its placed netlist against the RTL, the early
sign-off checks of outline-4's placement and strip-7's synthesis, the
four-state reset check on the synthesized netlists, and the floorplan and
scan target check. `.ci/run` installs what CI needs and calls it.

`make signoff` signs off both grades and rebuilds every released layout
(`make signoff-140` and `make signoff-g160` run one grade's steps and the
released layouts). For the 140 MHz grade it builds outline-4, strip-7 and
ECO 2 to GDS with their views, runs a whole sign-off of outline-4 and of
ECO 2, and the project's own checks (flat timing, the top's timing model
against flat timing, scan shift and four-state reset on ECO 2, ECO 2's masks
against strip-7, layer RC and stage margins on outline-4 and strip-7, spare
distances on both, and the ECO step's reuse check). For grade g160 it builds
both levels of layout g160 to GDS with their views, runs a whole sign-off of
each and the same own checks on them, with the interface timing by class at
both corners. It then rebuilds outline-2, strip-5, ECO 1, outline-3, strip-6,
outline-4, strip-7 and ECO 2 and holds their GDS to
`views/released_gds.sha256`. Its summary names what is handed off and the
time it took. A level's step passes only on `SIGNOFF PASS`. An open verdict
is shown as `OPEN` and counts against the total. `make prove-mutants` and
`make prove-units`, outside CI, try to prove the top's surviving mutants
equal (the verification reference). `make handoff` collects the GDS, LEF,
Liberty, netlist, SPEF and SDC of outline-4 and ECO 2 under `build/handoff/`
and of grade g160 under `build/handoff_g160/`, checks each against its
committed manifest, and reads each level's netlist with its SPEF at every
corner. The abstracts, timing models and integration SDCs are committed in
`views/` (grade g160's in `views/g160/`), and `doc/integration.rst` tells how
to use them.

The stages of one level are run with `make synth|floorplan|place|cts|grt|
route|final|extraction|views LEVEL=nbt_coil_group` (or `LEVEL=nbt_top`), which
builds the layouts of release 1.3 (outline-2 and strip-5), and with
`LAYOUT=outline-3|outline-4|g160` or `LAYOUT=strip-6|strip-7|g160` the later
layouts, each from `flow/LEVEL/LAYOUT.mk` in `build/LEVEL-LAYOUT/`. ECO 1's
steps on strip-5 are `make eco-... LEVEL=nbt_top`, and ECO 2's on strip-7
`make eco2-source|eco2-synth|eco2-cones|eco2-spares|eco2-connect|eco2-edit|
eco2-route|eco2-antenna|eco2-final|eco2-masks|eco2-extraction|eco2-views
LEVEL=nbt_top LAYOUT=strip-7`. The grade's patched copy is `make g160-source`.
Each stage saves a database and restarts only when the content of its inputs
changes. `doc/flow.rst` describes the stages, layouts, spare cells and ECOs,
and `doc/technology.rst` the technology set-up with its cell lists, layer RC
and stage margins, which a block on the same kit can take over.

The build needs the IHP SG13G2 PDK (`$PDK_ROOT`), OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, KLayout, Magic, Netgen, Verilator, Python 3 with
NumPy and python-sat (for the ECO's cone comparison), and the project's sign-off command `signoff`, whose verdict is the
sign-off of this block. The synthesis, place-and-route, simulation and
equivalence tools and their versions are listed in `tools/README.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | the self-checking testbenches of the top and of the coil group |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated stimulus and expected results |
| `eco/` | ECO 1's patches of the RTL and bench, ECO 2's in `eco/eco2/` and grade g160's in `eco/g160/`, each applied to a copy, and the copies' cases and faults |
| `tests/mutants/` | the top's surviving mutants as patches of the RTL, with their lemmas |
| `constraints/` | SDC by level, mode and grade |
| `flow/` | technology set-up, cell lists, floorplan, grid, scan, tree and routing scripts |
| `tools/` | make include, synthesis script and notes on the tools |
| `signoff/`, `designs/` | sign-off configurations, limits and pending list |
| `checks/` | the project's own target checks |
| `doc/` | specification, interface, integration, design review and reference documents |
| `views/` | committed abstracts, timing models, integration SDCs and the hand-off manifest |
| `runs/` | run table and run records |

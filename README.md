# Yellowlegs-NBT

Yellowlegs-NBT is the residual narrowband interference tracker and notcher of
the 16-coil MRI receive chip. It sits between the reference canceller and the
k-space writer, tracks up to 16 drifting tones with one third-order
frequency- and phase-locked loop each, and subtracts the rebuilt tones from
every coil's samples. It is built in IHP SG13G2 at 140 MHz as four hardened
coil groups (`nbt_coil_group`, 4 coils each) under the top (`nbt_top`), with
16 SRAM macros in all.

![Routed coil group with spare cells (run outline-4)](runs/nbt_coil_group_outline4_route.png)

This is release 1.5. Its layouts come from commit `565b89a` and its figures from the runs named
beside them. Handed off are the coil group of layout outline-4 and the top of ECO 2, the
block's first metal revision. Outline-4 is outline-3 with spare cells: 23 groups of 26 cells
(a scan flop and the logic kinds that late fixes need, three of each AND-OR form) placed at the
medians of the placed logic, every logic cell within 300 um of a spare of each kind, 1.67% of
the cell area (2.07% with their ties). Its abstract gives each input's gate area on every layer
of the group's wiring. It is signed off: `SIGNOFF PASS nbt_coil_group_outline4` in a whole run
and again with `signoff run --release`. Strip-7 is strip-6 with 32 spare groups (every logic
cell within 400 um of each kind) on outline-4, with its reset and `scan_en` trees built within
the fanout rule that split 403 of strip-6's tree nets. ECO 2 sets the ID register's metal
revision field (0x4E42_5411) on strip-7's routed database from nine spare cells: no cell added,
removed, resized or moved, 42 nets rerouted, and only the masks of Metal1 to Metal5 and Via1 to
Via4 changed (runs/spares.rst, runs/eco2.rst). ECO 2 is not signed off: every check of the
sign-off command passes but the mutant bar, whose draw on ECO 2's copy catches 25 of 30 (bar
26), so its whole run ends `SIGNOFF OPEN` with that row in `signoff/pending` and its release
run fails on it alone. Outline-3 and strip-6 (release 1.4) and outline-2, strip-5 and ECO 1
(release 1.3) stay buildable to their GDS digests (`views/released_gds.sha256`). The release
notes are in `doc/release_notes.rst` and the run records in `runs/`.

![Routed top, ECO 2 on strip-7 (run eco2)](runs/nbt_top_eco2_route.png)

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
| DRC and LVS, coil group | clean | 0 markers, LVS clean | outline-4 |
| DRC and LVS, top | clean | 0 markers with the kit's main rules, LVS clean; the extra rules pass (2,418 s) | eco2 |
| Global-route overflow | none | coil group none; top 5 gcell edges over their adjusted capacity (strip-6: 7), open | outline-4, strip-7 |
| Layer RC before routing, total net capacitance | within 5% of OpenRCX | coil group -1.51%, top +0.66% | outline-4, strip-7 |
| Layer RC before routing, 200 worst setup endpoints | within 0.2 ns | coil group 2 over, top 33 over (open) | outline-4, strip-7 |
| Stage setup margins | no endpoint that met its margin at global route fails | none fails at either level | outline-4, strip-7 |
| Cells | about 14,000 per group, 17,500 top | 28,199 per group, 34,569 top | outline-4, eco2 |
| Metal-only ECO | no base mask changed | Metal1 to Metal5 and Via1 to Via4 changed, no base layer | eco2 |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the bit-exact reference
model and its cases, the RTL of both levels, the self-checking testbenches of
the top (twelve runs) and of the coil group (eight runs), all passing on the
RTL, with the coverage bars met at both levels and the mutation bars met in
the coil group's default draw, the constraints by mode, the technology set-up
generated from the kit and checked against its manifest, the flow of both
levels to GDS with their views, the spare cell rule and its distance check
(`make check-spares`), the functional ECO stage (`make eco LEVEL=nbt_top`) and
the metal-only ECO stage with its mask comparison (`make eco2 LEVEL=nbt_top
LAYOUT=strip-7`, `make check-masks`), the sign-off of outline-4 with the
release bars, the sign-off of ECO 2 but for its mutant bar, the committed views
and hand-off, and the project's own checks but the layer RC slack bound. The
views and hand-off rest on sign-off's own extraction. The kit's extra DRC rules
pass on strip-6, strip-7 and ECO 2 (`make extra-drc`). The RTL was frozen at
`628d1fb` and changed since only where the design review's case R2-4 and a
random-start run asked. Design review case R3-5 is closed by ECO 1's patch,
and ECO 2 is made on a copy that carries it.

Open, or met only in part:

- The top's default mutant draw catches 25 of 30, one under the bar, on the
  frozen RTL, on ECO 1's copy and on ECO 2's copy alike, with the same five
  survivors. Release 1.3 made the third and last attempt on the bar, with
  proofs at the ports of the units that hold them (`make prove-units`,
  outside CI); the proofs of 16, 19 and 28 did not end within 1,200 s. These
  are rows of `signoff/pending`, and the sign-off of every top is open on them
  (the verification reference, sections Survivor proofs and Unit proofs of
  ECO 1's draw).
- The layer RC misses the slack bound at both levels: 33 of strip-7's 200
  worst setup endpoints are more than 0.2 ns off with the placement estimate
  (strip-6: 21), the worst +0.524 ns optimistic at
  `u_coil_group_3/sample_data[42]`, and 2 of outline-4's (outline-3: none),
  both in the prediction unit's `taken_residual` cone at +0.31 ns. Total net
  capacitance is within 2% at both levels. These are rows of
  `signoff/pending`.
- The top's global route ends with 5 gcell edges over their adjusted capacity
  (strip-6: 7). The cause is the demand in the middle of the strip, led by
  the residual beats of groups 0 and 1 on their way east, and no change that
  ends the route clean was found; detailed routing ends clean
  (runs/strip7_trees.rst).
- Strip-7, from which ECO 2 starts, draws 98.12 mW against the goal of
  97.5 mW written before it was built, since its clock tree took 75 more
  buffers and outline-4's groups 0.6 mW more. Strip-7 is not handed off, and
  its row is in `signoff/pending`.
- The top's cells and hold buffers are 34,569 and 1,565, against 33,323 and
  1,443 on strip-6; the 1,152 spare cells and ties account for most of the
  difference.
- CI took 43 minutes from a clean clone while sign-off runs shared the
  machine, over the 20 minutes aimed at.
- Some sign-off mutants survive at both levels. The verification reference
  (section Sign-off mutants) gives the scores of every draw and, for each
  survivor, the reason that no test at the ports sees it.
- The stream's control registers sit 2 to 2.8 mm from their west pins, so the
  samples input keeps the least setup slack of the interfaces.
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
testbench, coverage, mutants) on both levels and on ECO 1's and ECO 2's
patched copies of the RTL and bench, the top's bench from random start
states, the release-write case (`make check-eco-case`) and ECO 2's ID case
(`make check-eco2-case`), the loop round-trip check (`make
check-round-trip`), outline-4's flow through global placement and the
equivalence check of its placed netlist against the RTL, the early sign-off
checks of outline-4's placement and strip-7's synthesis, the four-state reset
check on the synthesized netlists, and the floorplan and scan target check.
`.ci/run` installs what CI needs and calls it.

`make signoff` builds outline-4, strip-7 and ECO 2 to GDS with their views,
runs a whole sign-off of outline-4 and of ECO 2, and the project's own checks
(flat timing, the top's timing model against flat timing, scan shift and
four-state reset on ECO 2, ECO 2's masks against strip-7, layer RC and stage
margins on outline-4 and strip-7, spare distances on both), then rebuilds
outline-2, strip-5, ECO 1, outline-3 and strip-6 and holds their GDS to
`views/released_gds.sha256`. Its summary names what is handed off. A level's
step passes only on `SIGNOFF PASS`. An open verdict is shown as `OPEN` and
counts against the total. `make prove-mutants` and `make prove-units`, outside
CI, try to prove the top's surviving mutants equal (the verification
reference). `make handoff` collects the GDS, LEF, Liberty, netlist, SPEF and
SDC of outline-4 and ECO 2 under `build/handoff/`, checks them against the
committed manifest, and reads each level's netlist with its SPEF at every
corner (`make check-handoff-netlist`). The abstracts, timing models and
integration SDCs are committed in `views/`, and `doc/integration.rst` tells
how to use them.

The stages of one level are run with `make synth|floorplan|place|cts|grt|
route|final|extraction|views LEVEL=nbt_coil_group` (or `LEVEL=nbt_top`), which
builds the layouts of release 1.3 (outline-2 and strip-5), and with
`LAYOUT=outline-3|outline-4` or `LAYOUT=strip-6|strip-7` the later layouts,
each from `flow/LEVEL/LAYOUT.mk` in `build/LEVEL-LAYOUT/`. ECO 1's steps on
strip-5 are `make eco-... LEVEL=nbt_top`, and ECO 2's on strip-7 `make
eco2-source|eco2-synth|eco2-cones|eco2-spares|eco2-connect|eco2-edit|
eco2-route|eco2-antenna|eco2-final|eco2-masks|eco2-extraction|eco2-views
LEVEL=nbt_top LAYOUT=strip-7`. Each stage saves a database and restarts only
when the content of its inputs changes. `doc/flow.rst` describes the stages,
layouts, spare cells and ECOs, and `doc/technology.rst` the technology set-up
with its cell lists, layer RC and stage margins, which a block on the same kit
can take over.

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
| `eco/` | ECO 1's patches of the RTL and bench, ECO 2's in `eco/eco2/`, each applied to a copy, and the copies' cases and faults |
| `tests/mutants/` | the top's surviving mutants as patches of the RTL, with their lemmas |
| `constraints/` | SDC by level and mode |
| `flow/` | technology set-up, cell lists, floorplan, grid, scan, tree and routing scripts |
| `tools/` | make include, synthesis script and notes on the tools |
| `signoff/`, `designs/` | sign-off configurations, limits and pending list |
| `checks/` | the project's own target checks |
| `doc/` | specification, interface, integration, design review and reference documents |
| `views/` | committed abstracts, timing models, integration SDCs and the hand-off manifest |
| `runs/` | run table and run records |

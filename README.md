# Yellowlegs-NBT

Yellowlegs-NBT is the residual narrowband interference tracker and notcher of
the 16-coil MRI receive chip. It sits between the reference canceller and the
k-space writer, tracks up to 16 drifting tones with one third-order
frequency- and phase-locked loop each, and subtracts the rebuilt tones from
every coil's samples. It is built in IHP SG13G2 as four hardened coil groups
(`nbt_coil_group`, 4 coils each) under the top (`nbt_top`), with 16 SRAM
macros in all, in two speed grades: 140 MHz and g160 (160 MHz, 2.5 MS/s per
coil).

![Routed top of the 140 MHz grade, strip-9](runs/nbt_top_strip9_route.png)

This is release 1.8. It mends the release of the AXI reset in both grades and lays each
grade's top out again (the design review, case R6-1). After release 1.7 the register port's
ready registers and their copies in the access record left reset on two synchronizers of the
same pin, so a release close to an `axi_clk` edge could let the port take an access that it
never answered, or answer one that it never took. Now the clear's synchronizer follows the
AXI reset synchronizer, and the ready registers stay low until it has left reset, so the port
takes an access two `axi_clk` cycles later than before (the interface, section Ordering and
collisions, row AXI reset). The release hands off two speed grades of the same function,
register map, pins and outline (the specification, section Speed grades):

- The 140 MHz grade: the coil group of layout outline-4, signed off (`SIGNOFF PASS
  nbt_coil_group_outline4`), and the top strip-9, strip-8's layout of the RTL of this release,
  ID 0x4E42_5405. Its whole run fails only the top's mutant bar and its own placed-cell goal
  (35,055 against 35,000), both rows of `signoff/pending`, so it ends `SIGNOFF OPEN` (31
  passed) and the top is not signed off.
- Grade g160: the coil group of layout g160, signed off (`SIGNOFF PASS nbt_coil_group_g160`),
  and the top g160-strip-9, g160-strip-8's layout of the RTL of this release, ID 0x4E42_5406.
  Its whole run fails only the top's mutant bar, a row of `signoff/pending`, so it ends
  `SIGNOFF OPEN` (32 passed) and the top is not signed off.

The figures below come from the layouts of commit `7f1e366`, whose whole runs are recorded in
`runs/signoff.csv`. The tops of release 1.7 (strip-8 and g160-strip-8) build at commit
`86738e4`, and the layouts of releases 1.3 to 1.6 and the ECO steps of ECO 1 and ECO 2 at
commit `de88e37`, where `make signoff` rebuilt them to their GDS digests
(`views/released_gds.sha256`). The release notes are in `doc/release_notes.rst` and the run
records in `runs/`, this release's in `runs/axi_release.rst`.

### 140 MHz grade

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | one frame per 64 cycles | 64.00 cycles per frame, also under register writes every 18 cycles | bench `test=workload` and `test=offset` on the grade's copy, strip-9 |
| Sample to residual latency | 80 cycles | 65 cycles | bench `test=workload` on the grade's copy, strip-9 |
| Loop round trip | 64 cycles | 39 cycles; with the broadcast 25 cycles late (round trip 64) the residuals stay exact, 26 cycles late (65) breaks them | `make check-mend-round-trip` on the grade's copy |
| Core clock, coil group, sign-off extraction | 7.142 ns | setup +0.605 ns (slow), hold +0.105 ns (fast) | outline-4 |
| Core clock, top, sign-off extraction | 7.142 ns | setup +0.541 ns (slow), hold +0.150 ns (fast) | strip-9 |
| Core clock insertion delay, flat | 5.1 ns | 2.493 ns (slow), 1.153 ns (fast) | strip-9 |
| Core clock skew across groups and top, flat | 0.8 ns | 0.322 ns (slow), 0.145 ns (fast) | strip-9 |
| Flat timing of both levels | no negative slack | setup +0.539 ns (slow), hold +0.105 ns (fast) | strip-9 |
| Timing model of the top against flat timing | 25 ps optimistic, 50 ps pessimistic | within 13.6 ps, 796 figures a corner, 0 faults | strip-9 |
| Scan chains | read back through every chain | 13 chains read back, 0 wrong bits | strip-9 |
| Control outputs after reset | none unknown | none unknown (four-state, routed netlists) | strip-9 |
| Registers read by the other clock domain | changed only on a clock edge | no path from a register cleared from a reset pin (9,791 before release 1.7's mend) | `make check-reset-clears`, strip-9 |
| AXI reset release | each accepted access answered once | 27 of 27 trials with either synchronizer one edge late; release 1.7's RTL fails 8 | `make check-axi-release-case` |
| Coil group utilization | 53% | 54.0% routed, of which spares and their ties 1.1 points | outline-4 |
| Outline | 2:1 rectangle | 4.00 x 2.00 mm, 8,007,042 um2 (limit 8,007,100) | strip-9 |
| Channels between groups | 40 um | 39.84 um | strip-9 |
| Static IR drop | 3%, 1.5% per level | coil group 0.080%, top 0.083%, ideal supplies at the top-layer pins | outline-4, strip-9 |
| DRC and LVS | clean | 0 markers, LVS clean; the top's extra rules pass (2,423 s) | outline-4, strip-9 |
| Global-route overflow | none | coil group none; top 8 gcell edges over their adjusted capacity, open | outline-4, strip-9 |
| Layer RC before routing, total net capacitance | within 5% of OpenRCX | coil group -1.51%, top +0.45% | outline-4, strip-9 |
| Layer RC before routing, 200 worst setup endpoints | within 0.2 ns | coil group 2 over, top 8 over (open) | outline-4, strip-9 |
| Stage setup margins | no endpoint that met its margin at global route fails | none fails at either level; on the top one endpoint's estimate error exceeds the 0.85 ns margin (+0.893 ns, open) | outline-4, strip-9 |
| Power at typ | goals 99.0 mW (block) | 16.88 mW each group, 97.76 the block | outline-4, strip-9 |
| Cells | about 14,000 per group, 17,500 top | 28,199 per group, 35,055 top (goal 35,000, missed, open) | outline-4, strip-9 |

### Grade g160

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | one frame per 64 cycles | 64.00 cycles per frame, also under register writes every 18 cycles | bench `test=workload` and `test=offset` on the grade's copy at 6.25 ns, g160-strip-9 |
| Sample to residual latency | 80 cycles | 65 cycles | bench `test=workload` on the grade's copy, g160-strip-9 |
| Loop round trip | 64 cycles | 39 cycles; 26 cycles of broadcast delay (65) breaks the residuals | `make check-mend-g160-round-trip` on the grade's copy |
| Core clock, coil group, sign-off extraction | 6.25 ns | setup +0.439 ns (slow), hold +0.117 ns (fast) | g160 |
| Core clock, top, sign-off extraction | 6.25 ns | setup +0.173 ns (slow), hold +0.138 ns (fast) | g160-strip-9 |
| AXI clock, top | 12.5 ns | met in the same run | g160-strip-9 |
| Core clock insertion delay, flat | 5.1 ns | 2.475 ns (slow), 1.112 ns (fast) | g160-strip-9 |
| Core clock skew across groups and top, flat | 0.8 ns | 0.473 ns (slow), 0.185 ns (fast), with 0.25 ns (slow) given on purpose to the stream output registers | g160-strip-9 |
| Flat timing of both levels | no negative slack | setup +0.237 ns (slow), hold +0.117 ns (fast) | g160-strip-9 |
| Timing model of the top against flat timing | 25 ps optimistic, 50 ps pessimistic | fast within 20.1 ps; slow 1 fault of 796, the hold of `s_axis_tvalid` 50.2 ps pessimistic (open) | g160-strip-9 |
| Scan chains | read back through every chain | 13 chains read back, 0 wrong bits | g160-strip-9 |
| Control outputs after reset | none unknown | none unknown (four-state, routed netlists) | g160-strip-9 |
| Registers read by the other clock domain | changed only on a clock edge | no path from a register cleared from a reset pin (9,791 before release 1.7's mend) | `make check-reset-clears`, g160-strip-9 |
| AXI reset release | each accepted access answered once | 27 of 27 trials at 6.25 ns; release 1.7's RTL fails 8 | `make check-axi-release-case` |
| Coil group utilization | 53% | 55.9% by the floorplan check's count, within its band of 50 to 56% | g160 |
| Outline, channels, pins | as the 140 MHz grade | the same outline, 39.84 um channels, pin shapes equal pin for pin | g160-strip-9 |
| Static IR drop | 3%, 1.5% per level | coil group 0.128%, top 0.189%, ideal supplies at the top-layer pins | g160, g160-strip-9 |
| DRC and LVS | clean | 0 markers, LVS clean, both levels; the top's extra rules pass (2,362 s) | g160, g160-strip-9 |
| Global-route overflow | none | coil group none; top 8 gcell edges over their adjusted capacity (open) | g160-strip-9 |
| Layer RC before routing, total net capacitance | within 5% of OpenRCX | coil group -1.25%, top +1.30% | g160, g160-strip-9 |
| Layer RC before routing, 200 worst setup endpoints | within 0.2 ns | coil group none over, top none over (largest 0.156 ns) | g160, g160-strip-9 |
| Stage setup margins | no endpoint that met its margin at global route fails | none fails at either level | g160, g160-strip-9 |
| Power at typ | goals 19.8 mW (group), 113.5 mW (block) | 19.34 mW each group, 112.11 the block | g160, g160-strip-9 |
| Cells | about 14,000 per group, 17,500 top | 28,835 per group, 34,275 top (goal 36,000) | g160, g160-strip-9 |

## What is closed and open

Closed: the specification and interface (`doc/`), with the section Speed
grades and the release and reset rules, the bit-exact reference model and its
cases, the RTL of both levels and the patches of each grade's copy, the
self-checking testbenches of the top (twelve runs) and of the coil group
(eight runs) and the register port testbench (three runs), all passing on
the copies of both grades, with the coverage
bars met at both levels and the mutation bars met in the coil group's draws,
the tests of the faults mended in releases 1.7 and 1.8 (`make
check-mend-case`, `make check-reset-clears` and `make
check-axi-release-case`, each failing on the RTL handed off before and
passing on the copies handed off now), the constraints by mode and grade, the
technology set-up generated from the kit and checked against its manifest,
the flow of both levels to GDS at both grades with their views, the spare
cell rule and its distance check, the sign-off of outline-4 and of grade
g160's coil group, the committed views and both hand-offs, and the project's
own checks of both tops but those listed below.

Open, or met only in part:

- The top's default mutant draw catches 25 of 30 on the copies of both
  grades, under the bar of 26, as it caught 25 on the frozen RTL and on every
  copy since. Release 1.3 made the third and last attempt on the bar, with
  proofs at the ports of the units that hold the survivors (`make
  prove-units`, outside CI); the proofs of three survivors did not end
  within 1,200 s. These are rows of `signoff/pending`, and the sign-off of
  every top is open on them (the verification reference, sections Survivor
  proofs and Unit proofs of ECO 1's draw).
- Strip-9 has 35,055 placed cells against its own goal of 35,000, written
  from strip-8's 34,839. Synthesis gives the same cell count as strip-8's,
  and the rest is the spread of a new placement and repair. It is a row of
  `signoff/pending`.
- Global route of the top ends with 8 gcell edges over their adjusted
  capacity on each top, at the strip's demand peaks beside the TopMetal1
  strap pairs (runs/g160_layouts.rst gives what was tried on layout g160).
  Detailed routing ends clean.
- At 140 MHz the layer RC misses the slack bound at both levels: 8 of
  strip-9's 200 worst setup endpoints are more than 0.2 ns off with the
  placement estimate (strip-8: 29), and 2 of outline-4's. The worst,
  `u_coil_group_3/sample_data[37]`, is also 0.043 ns beyond the top's stage
  margin at global route, although no endpoint that met the margin fails
  after extraction. These are rows of `signoff/pending`. Grade g160's layouts
  meet both bounds and the margins.
- g160-strip-9's timing model is 50.2 ps pessimistic against the own check's
  bound of 50 ps in one of 796 figures, the hold of `s_axis_tvalid` at the
  slow corner, a row of `signoff/pending`. The error is on the safe side.
- On g160-strip-8 the sign-off command's DEF reader split one spare tie net
  of the router's DEF, whose statements the router lists by layer. The final
  DEF of g160-strip-8 and g160-strip-9 is therefore written again in the
  order of each net's wiring (`flow/def_wire_order.py`), with its shapes
  unchanged (runs/mend.rst).
- Grade g160's flat skew of 0.473 ns (slow) holds 0.25 ns given on purpose to
  the stream output registers for the `m_axis_tready` paths.
- A core-side write that an AXI master presents in the two `axi_clk` cycles
  after `axi_rst_n` falls can still take effect, unanswered, since the access
  record clears on a clock edge (the interface, section Ordering and
  collisions).
- The order in which two synchronizers of one pin leave reset is tested by
  forcing their first flops in an RTL simulation (`make
  check-axi-release-case`); no simulation of the netlists covers it.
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
- `make signoff` took 105 minutes in one run from an empty build folder of a
  clean clone of `b093523` (runs/release_1_8.rst): 21 steps passed, the two
  tops' whole runs open on their pending rows, and four own checks failed as
  listed in `signoff/pending` (the 140 MHz layer RC of both levels, strip-9's
  stage margin and g160-strip-9's timing model). CI took 43 minutes from a
  clean clone of the same commit while `make signoff` shared the machine, and
  46 minutes alone from a clean clone of `ae74687`, over the 20 minutes aimed
  at; the two tops' function runs take about 20 of them.

## Building and testing

The test command is

    make ci

which compares a fresh generation of the technology set-up with its
committed manifest, runs the sign-off command's function checks (design,
testbench, coverage, mutants) on the coil group at both grades and on both
grades' copies of the top, the top's bench from random start states and the
loop round-trip check on both copies (`make check-mend-round-trip`, `make
check-mend-g160-round-trip`), the register port testbench against a register
block that loses held write data (`make check-write-data-fault`), the cases of releases 1.7 and 1.8 against the
copies handed off before them (`make check-mend-case`, `make
check-mend-id-case`, `make check-axi-release-case`, `make
check-axi-release-id-case`), the check of reset clears on the synthesized
tops before and after release 1.7's mend (`make check-reset-clears`), the
grade's constraints against the 140 MHz ones (`make
check-grade-constraints`), outline-4's flow through global placement and the
equivalence check of its placed netlist against the RTL, the early sign-off
checks of outline-4's placement and strip-9's synthesis, the four-state reset
check on the synthesized netlists, and the floorplan and scan target check.
`.ci/run` installs what CI needs and calls it.

`make signoff` signs off both grades (`make signoff-140` and `make
signoff-g160` run one grade's steps). For the 140 MHz grade it builds
outline-4 and strip-9 to GDS with their views, runs a whole sign-off of each,
and the project's own checks (flat timing, the top's timing model against
flat timing, scan shift and four-state reset on strip-9, layer RC and stage
margins and spare distances on both levels, and the check of reset clears).
For grade g160 it does the same for the coil group of layout g160 and
g160-strip-9, with the interface timing by class at both corners. Its summary
names what is handed off and the time it took. A level's step passes only on
`SIGNOFF PASS`. An open verdict is shown as `OPEN` and counts against the
total. `make prove-mutants` and `make prove-units`, outside CI, try to prove
the top's surviving mutants equal (the verification reference). `make
handoff` collects the GDS, LEF, Liberty, netlist, SPEF and SDC of outline-4
and strip-9 under `build/handoff/` and of grade g160 under
`build/handoff_g160/`, checks each against its committed manifest, and reads
each level's netlist with its SPEF at every corner. The abstracts, timing
models and integration SDCs are committed in `views/LAYOUT/`, and
`doc/integration.rst` tells how to use them.

The stages of one level are run with `make synth|floorplan|place|cts|grt|
route|final|extraction|views LEVEL=nbt_coil_group LAYOUT=outline-4|g160` or
`LEVEL=nbt_top LAYOUT=strip-9|g160-strip-9`, each from `flow/LEVEL/LAYOUT.mk`
in `build/LEVEL-LAYOUT/`. The copies of this release are `make
axi-release-source`, made from release 1.7's (`make mend-source`). Each stage
saves a database and restarts only when the content of its inputs changes.
The tops of release 1.7 stay in the tree, outside `make signoff` and CI, and
run at commit `86738e4`; the ECO steps of ECO 1 and ECO 2 (`eco.mk`,
`eco2.mk`) and the earlier layouts run at commit `de88e37`. `doc/flow.rst`
describes the stages, layouts, spare cells and ECOs, and `doc/technology.rst`
the technology set-up with its cell lists, layer RC and stage margins, which
a block on the same kit can take over.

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
| `tests/nbt_register_port_tb.sv` | the register port testbench, an extra bench of the tops' sign-off |
| `tests/faults/` | faults that the project's own checks must catch |
| `eco/` | patches of the RTL and bench applied to copies: ECO 1's, ECO 2's in `eco/eco2/`, grade g160's in `eco/g160/`, the mend of release 1.7 in `eco/mend/` and that of release 1.8 in `eco/axi_release/`, with the copies' cases and faults |
| `tests/mutants/` | the top's surviving mutants as patches of the RTL, with their lemmas |
| `constraints/` | SDC by level, mode and grade |
| `flow/` | technology set-up, cell lists, floorplan, grid, scan, tree and routing scripts |
| `tools/` | make include, synthesis script and notes on the tools |
| `signoff/`, `designs/` | sign-off configurations, limits and pending list |
| `checks/` | the project's own target checks |
| `doc/` | specification, interface, integration, design review and reference documents |
| `views/` | committed abstracts, timing models, integration SDCs and the hand-off manifest |
| `runs/` | run table and run records |

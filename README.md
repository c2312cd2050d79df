# Yellowlegs-NBT

Yellowlegs-NBT is the residual narrowband interference tracker and notcher of
the 16-coil MRI receive chip. It sits between the reference canceller and the
k-space writer, tracks up to 16 drifting tones with one third-order
frequency- and phase-locked loop each, and subtracts the rebuilt tones from
every coil's samples. It is built in IHP SG13G2 as four hardened coil groups
(`nbt_coil_group`, 4 coils each) under the top (`nbt_top`), with 16 SRAM
macros in all, in two speed grades: 140 MHz and g160 (160 MHz, 2.5 MS/s per
coil).

![Routed top of the 140 MHz grade, strip-8](runs/nbt_top_strip8_route.png)

This is release 1.7. It mends two faults of the tops handed off in release 1.6 and lays each
grade's top out again (the design review, cases R5-1 to R5-3). Register writes to PHASE or
FREQUENCY could restart an update's phasor reads and stall the sample stream; now only the
frame holds off a release, and a write that lands after an update has read its tone is shown
from the next update (the interface, section Ordering and collisions). An AXI reset just
before an `axi_clk` edge could give the core a mixed request; now every register that the
request registers and the configuration banks load from clears on a clock edge. The release
hands off two speed grades of the same function, register map, pins and outline (the
specification, section Speed grades):

- The 140 MHz grade: the coil group of layout outline-4, signed off (`SIGNOFF PASS
  nbt_coil_group_outline4`), and the top strip-8, strip-7's layout of the mended RTL, ID
  0x4E42_5403. Its whole run ends `SIGNOFF OPEN` on the top's mutant bar alone (31 passed), so the top is not signed off.
- Grade g160: the coil group of layout g160, signed off (`SIGNOFF PASS nbt_coil_group_g160`),
  and the top g160-strip-8, layout g160's settings on the mended RTL, ID 0x4E42_5404. Its
  whole run ends `SIGNOFF OPEN` on the top's mutant bar alone (31 passed), so the top is not signed off.

The figures below come from the layouts of commit `7d4c61d`. The layouts of releases 1.3 to 1.6
and the ECO steps of ECO 1 and ECO 2 build at commit `de88e37`, where `make signoff` rebuilt
them to their GDS digests (`views/released_gds.sha256`). The release notes are in
`doc/release_notes.rst` and the run records in `runs/`, this release's in `runs/mend.rst`.

### 140 MHz grade

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | one frame per 64 cycles | 64.00 cycles per frame, also under register writes every 18 cycles | bench `test=workload` and `test=offset` on the mended copy, mend |
| Sample to residual latency | 80 cycles | 65 cycles | bench `test=workload` on the mended copy, mend |
| Loop round trip | 64 cycles | 39 cycles; with the broadcast 25 cycles late (round trip 64) the residuals stay exact, 26 cycles late (65) breaks them | `make check-mend-round-trip` |
| Core clock, coil group, sign-off extraction | 7.142 ns | setup +0.605 ns (slow), hold +0.105 ns (fast) | outline-4 |
| Core clock, top, sign-off extraction | 7.142 ns | setup +0.439 ns (slow), hold +0.155 ns (fast) | strip-8 |
| Core clock insertion delay, flat | 5.1 ns | 2.427 ns (slow), 1.107 ns (fast) | strip-8 |
| Core clock skew across groups and top, flat | 0.8 ns | 0.293 ns (slow), 0.111 ns (fast) | strip-8 |
| Flat timing of both levels | no negative slack | setup +0.470 ns (slow), hold +0.105 ns (fast) | strip-8 |
| Timing model of the top against flat timing | 25 ps optimistic, 50 ps pessimistic | within 11.5 ps, 796 figures a corner, 0 faults | strip-8 |
| Scan chains | read back through every chain | 13 chains read back, 0 wrong bits | strip-8 |
| Control outputs after reset | none unknown | none unknown (four-state, routed netlists) | strip-8 |
| Registers read by the other clock domain | changed only on a clock edge | no path from a register cleared from a reset pin (9,791 before the mend) | `make check-reset-clears` |
| Coil group utilization | 53% | 54.0% routed, of which spares and their ties 1.1 points | outline-4 |
| Outline | 2:1 rectangle | 4.00 x 2.00 mm, 8,007,042 um2 (limit 8,007,100) | strip-8 |
| Channels between groups | 40 um | 39.84 um | strip-8 |
| Static IR drop | 3%, 1.5% per level | coil group 0.080%, top 0.070%, ideal supplies at the top-layer pins | outline-4, strip-8 |
| DRC and LVS | clean | 0 markers, LVS clean; the top's extra rules pass (2,657 s) | outline-4, strip-8 |
| Global-route overflow | none | coil group none; top 5 gcell edges over their adjusted capacity, open | outline-4, strip-8 |
| Layer RC before routing, total net capacitance | within 5% of OpenRCX | coil group -1.51%, top +0.51% | outline-4, strip-8 |
| Layer RC before routing, 200 worst setup endpoints | within 0.2 ns | coil group 2 over, top 29 over (open) | outline-4, strip-8 |
| Stage setup margins | no endpoint that met its margin at global route fails | none fails at either level | outline-4, strip-8 |
| Power at typ | goals 99.0 mW (block) | 16.88 mW each group, 97.41 the block | outline-4, strip-8 |
| Cells | about 14,000 per group, 17,500 top | 28,199 per group, 34,839 top (goal 35,000) | outline-4, strip-8 |

### Grade g160

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | one frame per 64 cycles | 64.00 cycles per frame, also under register writes every 18 cycles | bench `test=workload` and `test=offset` on the grade's mended copy at 6.25 ns, mend |
| Sample to residual latency | 80 cycles | 65 cycles | bench `test=workload` on the grade's mended copy, mend |
| Loop round trip | 64 cycles | 39 cycles; 26 cycles of broadcast delay (65) breaks the residuals | `make check-mend-g160-round-trip` |
| Core clock, coil group, sign-off extraction | 6.25 ns | setup +0.439 ns (slow), hold +0.117 ns (fast) | g160 |
| Core clock, top, sign-off extraction | 6.25 ns | setup +0.186 ns (slow), hold +0.137 ns (fast) | g160-strip-8 |
| AXI clock, top | 12.5 ns | met in the same run | g160-strip-8 |
| Core clock insertion delay, flat | 5.1 ns | 2.515 ns (slow), 1.136 ns (fast) | g160-strip-8 |
| Core clock skew across groups and top, flat | 0.8 ns | 0.545 ns (slow), 0.239 ns (fast), of which 0.25 ns (slow) on purpose at the stream output registers | g160-strip-8 |
| Flat timing of both levels | no negative slack | setup +0.213 ns (slow), hold +0.117 ns (fast) | g160-strip-8 |
| Timing model of the top against flat timing | 25 ps optimistic, 50 ps pessimistic | within 10.5 ps, 796 figures a corner, 0 faults | g160-strip-8 |
| Scan chains | read back through every chain | 13 chains read back, 0 wrong bits | g160-strip-8 |
| Control outputs after reset | none unknown | none unknown (four-state, routed netlists) | g160-strip-8 |
| Registers read by the other clock domain | changed only on a clock edge | no path from a register cleared from a reset pin (9,791 before the mend) | `make check-reset-clears` |
| Coil group utilization | 53% | 55.9% by the floorplan check's count, within its band of 50 to 56% | g160 |
| Outline, channels, pins | as the 140 MHz grade | the same outline, 39.84 um channels, pin shapes equal pin for pin | g160-strip-8 |
| Static IR drop | 3%, 1.5% per level | coil group 0.128%, top 0.152%, ideal supplies at the top-layer pins | g160, g160-strip-8 |
| DRC and LVS | clean | 0 markers, LVS clean, both levels; the top's extra rules pass (2,663 s) | g160, g160-strip-8 |
| Global-route overflow | none | coil group none; top 14 gcell edges over by one track (open) | g160-strip-8 |
| Layer RC before routing, total net capacitance | within 5% of OpenRCX | coil group -1.25%, top +2.34% | g160, g160-strip-8 |
| Layer RC before routing, 200 worst setup endpoints | within 0.2 ns | coil group none over, top none over (largest 0.171 ns) | g160, g160-strip-8 |
| Stage setup margins | no endpoint that met its margin at global route fails | none fails at either level | g160, g160-strip-8 |
| Power at typ | goals 19.8 mW (group), 113.5 mW (block) | 19.34 mW each group, 111.24 the block | g160, g160-strip-8 |
| Cells | about 14,000 per group, 17,500 top | 28,835 per group, 33,864 top (goal 36,000) | g160, g160-strip-8 |

## What is closed and open

Closed: the specification and interface (`doc/`), with the section Speed
grades and the mended release and reset rules, the bit-exact reference model
and its cases, the RTL of both levels and the patches of the mended copies,
the self-checking testbenches of the top (twelve runs, register traffic in
the offset run) and of the coil group (eight runs), all passing on the
mended copies of both grades, with the coverage bars met at both levels and
the mutation bars met in the coil group's draws, the tests of both faults
(`make check-mend-case` and `make check-reset-clears`, each failing on the
RTL handed off before and passing on the mended copies), the constraints by
mode and grade, the technology set-up generated from the kit and checked
against its manifest, the flow of both levels to GDS at both grades with
their views, the spare cell rule and its distance check, the sign-off of
outline-4 and of grade g160's coil group, the sign-off of strip-8 and
g160-strip-8 but for the top's mutant bar, the committed views and both
hand-offs, and the project's own checks of both tops but the 140 MHz layer RC slack rows.

Open, or met only in part:

- The top's default mutant draw catches 25 of 30 on the mended copies,
  under the bar of 26, as it caught 25 on the frozen RTL and on ECO 1's, ECO
  2's and the grade's copies. Release 1.3 made the third and last attempt on
  the bar, with proofs at the ports of the units that hold the survivors
  (`make prove-units`, outside CI); the proofs of 16, 19 and 28 did not end
  within 1,200 s. These are rows of `signoff/pending`, and the sign-off of
  every top is open on them (the verification reference, sections Survivor
  proofs and Unit proofs of ECO 1's draw).
- Global route of the top ends with gcell edges over their adjusted capacity:
  5 on strip-8 and 14 on g160-strip-8, each over by one track, at the strip's
  demand peaks beside the TopMetal1 strap pairs (runs/g160_layouts.rst gives
  what was tried on layout g160). Detailed routing ends clean.
- At 140 MHz the layer RC misses the slack bound at both levels: 29 of
  strip-8's 200 worst setup endpoints are more than 0.2 ns off with the
  placement estimate (strip-7: 33), and 2 of outline-4's. These are rows of
  `signoff/pending`. Grade g160's layouts meet both bounds.
- On g160-strip-8 the sign-off command's DEF reader split one spare tie net
  of the router's DEF, whose statements the router lists by layer. The final
  DEF of that layout is therefore written again in the order of each net's
  wiring (`flow/def_wire_order.py`), with its shapes unchanged (runs/mend.rst).
- Grade g160's flat skew of 0.545 ns (slow) holds 0.25 ns given on purpose to
  the stream output registers for the `m_axis_tready` paths.
- A core-side write that an AXI master presents in the two `axi_clk` cycles
  after `axi_rst_n` falls can still take effect, unanswered, since the access
  record now clears on a clock edge (the interface, section Ordering and
  collisions).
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
- `make signoff` took 112 minutes in one run from an empty build folder of a
  clean clone of `8777a66` (runs/release_1_7.rst): 23 steps passed, the two
  tops' mutant bars open, and the 140 MHz grade's two layer RC rows failed as
  listed in `signoff/pending`. CI took 46 minutes from a clean clone of the
  same commit while `make signoff` shared the machine, over the 20 minutes
  aimed at; the two tops' mutant draws take 20 of them.

## Building and testing

The test command is

    make ci

which compares a fresh generation of the technology set-up with its
committed manifest, runs the sign-off command's function checks (design,
testbench, coverage, mutants) on the coil group at both grades and on both
mended copies of the top, the top's bench from random start states and the
loop round-trip check on both mended copies (`make check-mend-round-trip`,
`make check-mend-g160-round-trip`), the stream case and the ID case against
the copies handed off before (`make check-mend-case`, `make
check-mend-id-case`), the check of reset clears on the synthesized tops
before and after the mend (`make check-reset-clears`), the grade's
constraints against the 140 MHz ones (`make check-grade-constraints`),
outline-4's flow through global placement and the equivalence check of its
placed netlist against the RTL, the early sign-off checks of outline-4's
placement and strip-8's synthesis, the four-state reset check on the
synthesized netlists, and the floorplan and scan target check. `.ci/run`
installs what CI needs and calls it.

`make signoff` signs off both grades (`make signoff-140` and `make
signoff-g160` run one grade's steps). For the 140 MHz grade it builds
outline-4 and strip-8 to GDS with their views, runs a whole sign-off of each,
and the project's own checks (flat timing, the top's timing model against
flat timing, scan shift and four-state reset on strip-8, layer RC and stage
margins and spare distances on both levels, and the check of reset clears).
For grade g160 it does the same for the coil group of layout g160 and
g160-strip-8, with the interface timing by class at both corners. Its summary
names what is handed off and the time it took. A level's step passes only on
`SIGNOFF PASS`. An open verdict is shown as `OPEN` and counts against the
total. `make prove-mutants` and `make prove-units`, outside CI, try to prove
the top's surviving mutants equal (the verification reference). `make
handoff` collects the GDS, LEF, Liberty, netlist, SPEF and SDC of outline-4
and strip-8 under `build/handoff/` and of grade g160 under
`build/handoff_g160/`, checks each against its committed manifest, and reads
each level's netlist with its SPEF at every corner. The abstracts, timing
models and integration SDCs are committed in `views/LAYOUT/`, and
`doc/integration.rst` tells how to use them.

The stages of one level are run with `make synth|floorplan|place|cts|grt|
route|final|extraction|views LEVEL=nbt_coil_group LAYOUT=outline-4|g160` or
`LEVEL=nbt_top LAYOUT=strip-8|g160-strip-8`, each from `flow/LEVEL/LAYOUT.mk`
in `build/LEVEL-LAYOUT/`. The mended copies are `make mend-source`. Each
stage saves a database and restarts only when the content of its inputs
changes. The ECO steps of ECO 1 and ECO 2 (`eco.mk`, `eco2.mk`) and the
earlier layouts stay in the tree, outside `make signoff` and CI, and run at
commit `de88e37`. `doc/flow.rst` describes the stages, layouts, spare cells
and ECOs, and `doc/technology.rst` the technology set-up with its cell lists,
layer RC and stage margins, which a block on the same kit can take over.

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
| `eco/` | patches of the RTL and bench applied to copies: ECO 1's, ECO 2's in `eco/eco2/`, grade g160's in `eco/g160/` and the mend of release 1.7 in `eco/mend/`, with the copies' cases and faults |
| `tests/mutants/` | the top's surviving mutants as patches of the RTL, with their lemmas |
| `constraints/` | SDC by level, mode and grade |
| `flow/` | technology set-up, cell lists, floorplan, grid, scan, tree and routing scripts |
| `tools/` | make include, synthesis script and notes on the tools |
| `signoff/`, `designs/` | sign-off configurations, limits and pending list |
| `checks/` | the project's own target checks |
| `doc/` | specification, interface, integration, design review and reference documents |
| `views/` | committed abstracts, timing models, integration SDCs and the hand-off manifest |
| `runs/` | run table and run records |

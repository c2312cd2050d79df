# Yellowlegs-NBT

Yellowlegs-NBT is the residual narrowband interference tracker and notcher of
the 16-coil MRI receive chip. It sits between the reference canceller and the
k-space writer, tracks up to 16 drifting tones with one third-order
frequency- and phase-locked loop each, and subtracts the rebuilt tones from
every coil's samples. It is built in IHP SG13G2 at 140 MHz as four hardened
coil groups (`nbt_coil_group`, 4 coils each) under the top (`nbt_top`), with
16 SRAM macros in all.

![Routed coil group (run outline-2)](runs/nbt_coil_group_route.png)

This is release 1.3. Its figures come from commit `f8cfa80` and the runs named beside them.
The coil group is signed off: `SIGNOFF PASS nbt_coil_group` on layout outline-2 in a whole run
of the sign-off command and again with `signoff run --release`. The top that is handed off is
ECO 1 (run eco1): a scripted change on the routed database of strip-5, the top of release 1.2,
that fixes design review case R3-5 in the frame sequencer with 4 cells added, 3 removed and 21
nets rerouted (GDS `f3508bbe...`). The frozen RTL, bench and layout scripts are those of
release 1.2, `make` still rebuilds strip-5 to GDS `2519149a...`, and the fix is applied from
`eco/` to a copy. Neither top is signed off: every check of the sign-off command passes on
strip-5 and on ECO 1 but the mutant bar, which the top's default draw misses by one (25 of 30,
bar 26), so their whole runs end `SIGNOFF OPEN` with those rows in `signoff/pending`. `make
signoff` and `make handoff` from a clean checkout with an empty build folder (run
release-1.3) rebuilt both levels and ECO 1 to the same layouts and views. Of the project's own
checks, every one passes but the layer RC slack bound at both levels, the other two rows of
`signoff/pending` (below). The views and the hand-off SPEF are written from sign-off's own
extraction. At the top the sign-off command runs the kit's main DRC rules and leaves its extra
rules out, as it does at a release of over 10,000 cells (`[decks] extra_rules = false`);
`make extra-drc` runs them apart and passed on ECO 1. The release notes are in
`doc/release_notes.rst` and the run records in `runs/`.

![Routed top, ECO 1 on strip-5 (run eco1)](runs/nbt_top_eco1_route.png)

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | one frame per 64 cycles | 64.00 cycles per frame | bench `test=workload` on the RTL and on ECO 1's copy, release-1.3 |
| Sample to residual latency | 80 cycles | 65 cycles | bench `test=workload` on the RTL and on ECO 1's copy, release-1.3 |
| Loop round trip | 64 cycles | 39 cycles; with the broadcast 25 cycles late (round trip 64) the residuals stay exact, 26 cycles late (65) breaks them | bench `test=round_trip`, `make check-round-trip`, fault `broadcast_delay_26` |
| Core clock, coil group, sign-off extraction | 7.142 ns | setup +0.299 ns (slow), hold +0.132 ns (fast) | outline-2 |
| Core clock, top, sign-off extraction | 7.142 ns | setup +0.588 ns (slow), hold +0.155 ns (fast), on both | strip-5, eco1 |
| Core clock insertion delay, flat | 5.1 ns | 2.135 ns (slow), 1.038 ns (fast) | eco1 |
| Core clock skew across groups and top, flat | 0.8 ns | 0.238 ns (slow) | eco1 |
| Flat timing of both levels | no negative slack | setup +0.299 ns (slow), hold +0.132 ns (fast) | eco1 |
| Timing model of the top against flat timing | 25 ps optimistic, 50 ps pessimistic | 12 ps and 14 ps at worst, 796 figures a corner | handoff-netlist |
| Scan chains | read back through every chain | 13 chains of 809 to 1,259 flops read back | eco1 |
| Control outputs after reset | none unknown | none unknown (four-state, routed netlists) | eco1 |
| Coil group utilization | 53% | 53.7% routed | outline-2 |
| Outline | 2:1 rectangle | 4.00 x 2.00 mm, 8,007,042 um2 (limit 8,007,100) | strip-5 |
| Channels between groups | 40 um | 39.84 um | strip-5 |
| Static IR drop | 3%, 1.5% per level | coil group 0.103%, top 0.097%, ideal supplies at the top-layer pins | outline-2, eco1 |
| DRC and LVS, coil group | clean | 0 markers, LVS clean | outline-2 |
| DRC and LVS, top | clean | 0 markers with the kit's main rules, LVS clean, on both; the extra rules pass on ECO 1 | strip-5, eco1 |
| Global-route overflow | none | coil group none; top 2 gcell edges over their adjusted capacity by one track (151 on strip-3) | outline-2, strip-5 |
| Layer RC before routing, total net capacitance | within 5% of OpenRCX | coil group -1.98%, top +0.77% | outline-2, strip-5 |
| Layer RC before routing, 200 worst setup endpoints | within 0.2 ns | coil group 77 over, top 64 over, all pessimistic at the top (open); global route estimate 4 and 1 over | outline-2, strip-5 |
| Stage setup margins | no endpoint that met its margin at global route fails | none fails at either level (coil group 1.20, 0.70, 0.55 ns; top 3.55, 2.30, 0.85 ns) | outline-2, strip-5 |
| Cells | about 14,000 per group, 17,500 top | 27,769 per group, 36,172 top | outline-2, strip-5 |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the bit-exact reference
model and its cases, the RTL of both levels, the self-checking testbenches of
the top (twelve runs) and of the coil group (eight runs), all passing on the
RTL, with the coverage bars met at both levels and the mutation bars met in
the coil group's default draw, the constraints by mode, the technology set-up generated from the kit
and checked against its manifest, the flow of both levels to GDS with their
views, the ECO stage on the routed top (`make eco LEVEL=nbt_top`), the
sign-off of the coil group with the release bars and of the frozen top and
ECO 1 but for their mutant bar, the committed views
and hand-off, and the project's own checks but the two layer RC bounds. The
views and hand-off rest on sign-off's own extraction, and the top's timing
model lies within 14 ps of flat timing at both corners. The kit's extra DRC
rules at the top passed on strip-2 and strip-3 (`make extra-drc`,
runs/release_1_1.rst) and on ECO 1 (runs/eco1.rst), and were not run on
strip-5. The RTL was frozen at `628d1fb` and changed since only where the
design review's case R2-4 and a random-start run asked (the verification
reference, sections Random start states and Sign-off mutants). Design review
case R3-5, a PHASE or FREQUENCY write that reaches the core in the cycle of a
release, is shown at the ports by the release-write trials of the top's
phasor run, which stop the frozen RTL by the frame sequencer's assertion, and
is closed by ECO 1, on whose patched copy all twelve runs of the top's bench
pass (`make check-eco-case`, runs/eco1.rst). The interface reference states
the outcome of that collision (section Ordering and collisions).

Open, or met only in part:

- The top's default mutant draw catches 25 of 30, one under the bar, on the
  frozen RTL and on ECO 1's patched copy alike. No top-level output was found
  that any of its five survivors changes. This release made the third and
  last attempt on the bar, with proofs at the ports of the units that hold
  the survivors (`make prove-units`, outside CI): survivor 27 is proved at the
  coil group's ports under a phasor order that is proved on the patched copy,
  survivor 30 at the frame sequencer's ports, though its bridge to the top's
  outputs did not end and at the top it rests on the whole-top proof of
  release 1.2 (`make prove-mutants`). The proofs of 16, 19 and 28 did not end
  within 1,200 s. The sign-off command's own proofs stop at 20 s of CPU on the
  top whatever `patience` says. These are two rows of `signoff/pending`, and
  both tops' sign-off is open on them (the verification reference, sections
  Survivor proofs and Unit proofs of ECO 1's draw).
- The layer RC misses the slack bound at both levels. With the placement
  estimate, to which the bound is held, 64 of the top's 200 worst setup
  endpoints are more than 0.2 ns off on strip-5, all pessimistic, 61 of them
  the `m_axis_tdata` registers behind the repeated `m_axis_tready` enable, and
  77 of the coil group's on outline-2. The global route estimate, reported
  beside it, has 1 and 4 over. Total net capacitance is within 2% at both
  levels. Three forms of the layer RC were tried at the top (the technology
  reference, section Layer RC). These are the other two rows of
  `signoff/pending`.
- The top's global route ends with 2 gcell edges over their adjusted capacity,
  each by one track, where the demand of the strip peaks (151 on strip-3).
  Detailed routing was started with them and ends clean
  (`runs/top_congestion.rst`).
- The coil group's setup slack at sign-off is +0.299 ns on outline-2, against
  +0.623 ns on outline-1.
- Some sign-off mutants survive at both levels. The verification reference
  (section Sign-off mutants) gives the scores of every draw and, for each
  survivor, the reason that no test at the ports sees it. The coil group's
  draw with `--seed 1` catches 25 of 30, under the bar of 26. Its five
  survivors change only gather data that the interface leaves undefined, or
  no output at all under the group's port rules.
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
testbench, mutants) on both levels, the coil group's flow through global
placement, the equivalence check of its placed netlist against the RTL, the
early sign-off checks of both levels, the same function checks on ECO 1's
patched copy of the RTL and bench, the release-write case on the frozen RTL
and on the copy (`make check-eco-case`), the loop round-trip check (`make
check-round-trip`) and the floorplan and scan target check.
`.ci/run` installs what CI needs and calls it.

`make signoff` rebuilds both levels to GDS with their views, applies ECO 1
to the routed top, runs a whole sign-off of the coil group, the frozen top
and ECO 1's top, and the project's own checks (flat timing, the top's timing
model against flat timing, scan shift and four-state reset on ECO 1, layer RC
and stage margins), and its summary names the top that is handed off. A level's step passes only on `SIGNOFF PASS`. An open verdict is
shown as `OPEN` and counts against the total. `make prove-mutants`, outside
CI, tries to prove the top's surviving mutants equal at its ports (the
verification reference, section Survivor proofs), and `make prove-units` at
their units' ports (section Unit proofs of ECO 1's draw). Both fail while any
proof is undecided. `make handoff` collects the GDS, LEF, Liberty, netlist, SPEF and SDC
of the coil group and of ECO 1's top under `build/handoff/`, checks them against the committed
manifest, and reads each level's netlist with its SPEF at every corner (`make
check-handoff-netlist`). The abstracts, timing models and integration SDCs are committed in
`views/`, and `doc/integration.rst` tells how to use them.

The stages of one level are run with `make synth|floorplan|place|cts|grt|
route|final|extraction|views LEVEL=nbt_coil_group` (or `LEVEL=nbt_top`), and
the ECO's steps on strip-5 with `make eco-source|eco-synth|eco-edit|eco-route|
eco-antenna|eco-fill|eco-final|eco-extraction|eco-views LEVEL=nbt_top`. Each stage
saves a database under `build/LEVEL/` and restarts only when the content of
its inputs changes. `doc/flow.rst` describes the stages, and
`doc/technology.rst` the technology set-up with its cell lists, layer RC and
stage margins, which a block on the same kit can take over.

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
| `eco/` | ECO 1's patches of the RTL and bench, applied to a copy, and the copy's case and fault |
| `tests/mutants/` | the top's surviving mutants as patches of the RTL, with their lemmas |
| `constraints/` | SDC by level and mode |
| `flow/` | technology set-up, cell lists, floorplan, grid, scan, tree and routing scripts |
| `tools/` | make include, synthesis script and notes on the tools |
| `signoff/`, `designs/` | sign-off configurations, limits and pending list |
| `checks/` | the project's own target checks |
| `doc/` | specification, interface, integration, design review and reference documents |
| `views/` | committed abstracts, timing models, integration SDCs and the hand-off manifest |
| `runs/` | run table and run records |

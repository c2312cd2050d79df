# Yellowlegs-NBT

Yellowlegs-NBT is the residual narrowband interference tracker and notcher of
the 16-coil MRI receive chip. It sits between the reference canceller and the
k-space writer, tracks up to 16 drifting tones with one third-order
frequency- and phase-locked loop each, and subtracts the rebuilt tones from
every coil's samples. It is built in IHP SG13G2 at 140 MHz as four hardened
coil groups (`nbt_coil_group`, 4 coils each) under the top (`nbt_top`), with
16 SRAM macros in all.

![Routed coil group (run reset-2)](runs/nbt_coil_group_route.png)

The block is **not signed off**. The coil group's layout of run route-1
(commit 6e56b1a) gave `SIGNOFF PASS nbt_coil_group` in a whole run of the
sign-off command (commit 180a4f0). Since then the technology set-up's layer
RC was fitted against OpenRCX and the group's reset was rebuilt as a buffer
tree, so the committed flow now builds layout reset-2. Every check of the
sign-off command has passed on reset-2, but in two partial runs (all groups
but the decks, then the decks alone), not yet in one whole run. The top's best
layout, route-10, misses setup at the slow corner by 30 ps on three
endpoints, and it was built on the coil group views of route-1. The figures
below are from the runs named beside them, whose records are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | one frame per 64 cycles | 64.00 cycles per frame | bench `test=workload` |
| Sample to residual latency | 80 cycles | 65 cycles | bench `test=workload` |
| Loop round trip | 64 cycles | 40 cycles | design figure, `doc/top.rst` |
| Core clock, coil group, sign-off extraction | 7.142 ns | setup +0.516 ns (slow), hold +0.058 ns (fast) | reset-2 |
| Core clock, top, sign-off extraction | 7.142 ns | setup -0.030 ns on 3 endpoints (slow), hold +0.093 ns | route-10 |
| Core clock insertion delay, flat | 5.1 ns | 2.587 ns (slow), 1.164 ns (fast) | flat-1 (route-10 with route-1) |
| Core clock skew across groups and top, flat | 0.8 ns | 0.320 ns over 14,439 registers (slow) | flat-1 |
| Flat timing of both levels | no negative slack | setup -0.037 ns (slow), hold +0.045 ns (fast) | flat-1 |
| Scan chains | read back through every chain | 13 chains of 809 to 1,259 flops read back | own checks on route-10 with route-1 |
| Control outputs after reset | none unknown | none unknown (four-state, routed netlists) | own checks on route-10 with route-1 |
| Coil group utilization | 53% | 49.9% routed (outline at 53% derived, not laid out) | route-1 |
| Outline | 2:1 rectangle | 4.00 x 2.00 mm | place-5 |
| Channels between groups | 40 um | 39.84 um | place-5 |
| Static IR drop, coil group | 1.5% | 0.046% with ideal supplies at the TopMetal1 pins | reset-2 |
| DRC and LVS, coil group | clean | 0 markers, LVS clean | reset-2 |
| DRC, top | clean | 0 router markers | route-10 |
| Layer RC before routing, total net capacitance | within 5% of OpenRCX | -2.84% | reset-2 |
| Layer RC before routing, 200 worst setup endpoints | within 0.2 ns | 10 endpoints over, worst 0.360 ns | reset-2 |
| Stage setup margins | no endpoint that met its margin at global route fails | none fails, but 17 estimates lie beyond the 0.25 ns margin | reset-2 |
| Cells | about 14,000 per group, 17,500 top | 26,740 per group, 34,351 top | reset-2, route-10 |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the bit-exact reference
model and its cases, the RTL of both levels (frozen at commit `628d1fb`),
the self-checking testbench (ten runs, all passing on the RTL, with the
coverage and mutation bars met at both levels), the constraints by mode, the
technology set-up generated from the kit, and the flow of both levels to GDS
with their views.

Open (the sign-off misses stand in `signoff/pending` with their figures):

- A whole sign-off run of the top has not passed. Its run on route-10 failed
  slack, LVS (the run's folder held no sign-off of the group's GDS) and
  DRC (4,096 off-grid Metal1 pin markers inside each coil group's history
  RAM, which the group's own clean run leaves as a black box).
- The top misses setup by 30 ps at the slow corner on three endpoints, the
  residual of coil group 0 into the output buffer at the east end.
- The fitted layer RC misses the slack bound on 10 of the 200 worst
  endpoints of the coil group, on the residual subtraction, whose long Metal5
  nets couple more than the fit allows, and the global-route margin is
  exceeded there as well.
- Flat timing misses setup by 37 ps at the slow corner on three endpoints.
- Coil group utilization is 49.9% against 53% until the derived outline is
  laid out.
- A core reset asserted in the very cycle that a core-side register answer
  arrives can leave that answer's registers metastable for a cycle, because
  the answer and its open flag are cleared asynchronously on the core side.
  The access is still answered once, but the data of that answer is not
  guaranteed.
- The cell counts are about twice the plan's, because the ten multipliers of
  each coil group and the residual-driven update are larger than the plan
  assumed. Area is about 15% over the plan.
- A weak tone's loop can be pulled away by a strong tone that is being
  acquired on any coil. The specification asks software to enable tones in
  order of falling level (section Tone loop).

## Building and testing

The test command is

    make ci

which runs the sign-off command's function checks (design, testbench,
mutants) on both levels, the coil group's flow through global placement, the
equivalence check of its placed netlist against the RTL, the early sign-off
checks of both levels and the floorplan and scan target check. `.ci/run`
installs what CI needs and calls it.

`make signoff` rebuilds both levels to GDS with their views, runs a whole
sign-off of each and the project's own checks (flat timing, scan shift,
four-state reset, layer RC and stage margins), and `make handoff` collects
the GDS, LEF, Liberty, netlist, SPEF and SDC of both levels under
`build/handoff/`.

The stages of one level are run with `make synth|floorplan|place|cts|grt|
route|final|views LEVEL=nbt_coil_group` (or `LEVEL=nbt_top`). Each stage
saves a database under `build/LEVEL/` and restarts only when the content of
its inputs changes. `doc/flow.rst` describes the stages, the technology
set-up and the cell lists.

The build needs the IHP SG13G2 PDK (`$PDK_ROOT`), OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, KLayout, Magic, Netgen, Verilator, Python 3 with
NumPy, and the project's sign-off command `signoff`, whose verdict is the
sign-off of this block. The synthesis, place-and-route, simulation and
equivalence tools and their versions are listed in `tools/README.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated stimulus and expected results |
| `constraints/` | SDC by level and mode |
| `flow/` | technology set-up, cell lists, floorplan, grid, scan, tree and routing scripts |
| `tools/` | make include, synthesis script and notes on the tools |
| `signoff/`, `designs/` | sign-off configurations, limits and pending list |
| `checks/` | the project's own target checks |
| `doc/` | specification, interface, design review and reference documents |
| `runs/` | run table and run records |

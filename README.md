# Yellowlegs-NBT

Yellowlegs-NBT is the residual narrowband interference tracker and notcher of
the 16-coil MRI receive chip. It sits between the reference canceller and the
k-space writer, tracks up to 16 drifting tones with one third-order
frequency- and phase-locked loop each, and subtracts the rebuilt tones from
every coil's samples. It is built in IHP SG13G2 at 140 MHz as four hardened
coil groups (`nbt_coil_group`, 4 coils each) under the top (`nbt_top`), with
16 SRAM macros in all.

![Routed coil group (run outline-1)](runs/nbt_coil_group_route.png)

Both levels are signed off: `SIGNOFF PASS nbt_coil_group` on layout outline-1 and
`SIGNOFF PASS nbt_top` on layout route-13, which is built on outline-1's views, each in one
whole run of the sign-off command in the same build folder (commit 88c7e45), and the
project's own checks pass on the same layouts. `make signoff` from a clean checkout of commit
23526e0 rebuilt both levels to the same layouts and passed all seven of its steps (both
sign-off runs and the flat timing, scan, reset, layer RC and margin checks) in 30 minutes
(run signoff-1). At the top the sign-off command ran the kit's
main DRC rules and left its extra rules out, as it does at a release of over 10,000 cells
(`[decks] extra_rules = false` in `signoff/nbt_top.toml`). The figures below are from the
runs named beside them, whose records are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | one frame per 64 cycles | 64.00 cycles per frame | bench `test=workload` |
| Sample to residual latency | 80 cycles | 65 cycles | bench `test=workload` |
| Loop round trip | 64 cycles | 40 cycles | design figure, `doc/top.rst` |
| Core clock, coil group, sign-off extraction | 7.142 ns | setup +0.623 ns (slow), hold +0.082 ns (fast) | outline-1 |
| Core clock, top, sign-off extraction | 7.142 ns | setup +0.394 ns (slow), hold +0.078 ns (fast) | route-13 |
| Core clock insertion delay, flat | 5.1 ns | 2.305 ns (slow), 1.067 ns (fast) | flat-2 |
| Core clock skew across groups and top, flat | 0.8 ns | 0.277 ns over 14,439 registers (slow) | flat-2 |
| Flat timing of both levels | no negative slack | setup +0.383 ns (slow), hold +0.078 ns (fast) | flat-2 |
| Scan chains | read back through every chain | 13 chains of 809 to 1,259 flops read back | flat-2 (own checks) |
| Control outputs after reset | none unknown | none unknown (four-state, routed netlists) | flat-2 (own checks) |
| Coil group utilization | 53% | 52.8% routed | outline-1 |
| Outline | 2:1 rectangle | 4.00 x 2.00 mm, 8,007,042 um2 | route-13 |
| Channels between groups | 40 um | 39.84 um | route-13 |
| Static IR drop | 3%, 1.5% per level | coil group 0.037%, top 0.064%, ideal supplies at the top-layer pins | outline-1, route-13 |
| DRC and LVS, coil group | clean | 0 markers, LVS clean | outline-1 |
| DRC and LVS, top | clean | 0 markers with the kit's main rules, LVS clean | route-13 |
| Layer RC before routing, total net capacitance | within 5% of OpenRCX | -1.83% | outline-1 |
| Layer RC before routing, 200 worst setup endpoints | within 0.2 ns | 0 endpoints over, worst -0.191 ns | outline-1 |
| Stage setup margins | no endpoint that met its margin at global route fails | none fails (margins 1.20, 0.60, 0.50 ns) | outline-1 |
| Cells | about 14,000 per group, 17,500 top | 26,624 per group, 34,477 top | outline-1, route-13 |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the bit-exact reference
model and its cases, the RTL of both levels (frozen at commit `628d1fb`),
the self-checking testbenches of the top (eleven runs) and of the coil group
(eight runs), all passing on the RTL, with the coverage and mutation bars met
at both levels in the default draw, the constraints by mode, the
technology set-up generated from the kit, the flow of both levels to GDS
with their views, the sign-off of both levels and the project's own checks.
`signoff/pending` is empty.

Open, or met only in part:

- The kit's extra DRC rules were not run at the top. In an earlier top layout
  (route-10) they marked off-grid Metal1 pin shapes inside each coil group's
  history RAM, which come from the kit's own layout of that RAM (256 pin
  polygons off the 5 nm grid in its GDS). The coil group's own run includes
  the extra rules and treats the RAMs as black boxes.
- Over all 10,463 endpoints of the coil group, 108 are estimated more than
  0.2 ns off by the layer RC before routing (largest 0.534 ns, at 2.3 ns of
  slack). The requirement binds the 200 worst, which all lie within it.
- Some sign-off mutants survive at both levels. The verification reference
  (section Sign-off mutants) gives the scores of every draw and, for each
  survivor, the reason that no test at the ports sees it.
- The hazard assertions of the prediction unit are not qualified by reset.
  From a random start state (`+verilator+rand+reset+2`, seed 7) one fires in
  the first clock cycle, before the reset has cleared the unit.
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
- The static IR drop is computed with ideal supplies at each level's
  top-layer supply pins, so the chip's own grid is not part of it.

## Building and testing

The test command is

    make ci

which compares a fresh generation of the technology set-up with its
committed manifest, runs the sign-off command's function checks (design,
testbench, mutants) on both levels, the coil group's flow through global
placement, the equivalence check of its placed netlist against the RTL, the
early sign-off checks of both levels and the floorplan and scan target check.
`.ci/run` installs what CI needs and calls it.

`make signoff` rebuilds both levels to GDS with their views, runs a whole
sign-off of each and the project's own checks (flat timing, the top's timing
model against flat timing, scan shift, four-state reset, layer RC and stage
margins). `make handoff` collects the GDS, LEF, Liberty, netlist, SPEF and SDC
of both levels under `build/handoff/` and checks them against the committed
manifest. The abstracts, timing models and integration SDCs are committed in
`views/`, and `doc/integration.rst` tells how to use them.

The stages of one level are run with `make synth|floorplan|place|cts|grt|
route|final|views LEVEL=nbt_coil_group` (or `LEVEL=nbt_top`). Each stage
saves a database under `build/LEVEL/` and restarts only when the content of
its inputs changes. `doc/flow.rst` describes the stages, and
`doc/technology.rst` the technology set-up with its cell lists, layer RC and
stage margins, which a block on the same kit can take over.

The build needs the IHP SG13G2 PDK (`$PDK_ROOT`), OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, KLayout, Magic, Netgen, Verilator, Python 3 with
NumPy, and the project's sign-off command `signoff`, whose verdict is the
sign-off of this block. The synthesis, place-and-route, simulation and
equivalence tools and their versions are listed in `tools/README.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | the self-checking testbenches of the top and of the coil group |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated stimulus and expected results |
| `constraints/` | SDC by level and mode |
| `flow/` | technology set-up, cell lists, floorplan, grid, scan, tree and routing scripts |
| `tools/` | make include, synthesis script and notes on the tools |
| `signoff/`, `designs/` | sign-off configurations, limits and pending list |
| `checks/` | the project's own target checks |
| `doc/` | specification, interface, integration, design review and reference documents |
| `views/` | committed abstracts, timing models, integration SDCs and the hand-off manifest |
| `runs/` | run table and run records |

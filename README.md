# Yellowlegs-NBT

Yellowlegs-NBT is the residual narrowband interference tracker and notcher of
the 16-coil MRI receive chip. It sits between the reference canceller and the
k-space writer, tracks up to 16 drifting tones with one third-order
frequency- and phase-locked loop each, and subtracts the rebuilt tones from
every coil's samples. It is built in IHP SG13G2 at 140 MHz as four hardened
coil groups (`nbt_coil_group`, 4 coils each) under the top (`nbt_top`), with
16 SRAM macros in all.

![Routed coil group (run route-1)](runs/nbt_coil_group_route.png)

The coil group is signed off: a whole run of the sign-off command on the
routed coil group (run route-1) ends with `SIGNOFF PASS nbt_coil_group`. The
top, and so the block, is **not signed off** yet. The figures below are from
the runs named beside them. Run records are in `runs/`, and the signed-off
figures of the coil group in `runs/signoff.csv`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | one frame per 64 cycles | 64.00 cycles per frame | bench `test=workload` |
| Sample to residual latency | 80 cycles | 65 cycles | bench `test=workload` |
| Loop round trip | 64 cycles | 40 cycles | design figure, `doc/top.rst` |
| Core clock, coil group, sign-off extraction | 7.142 ns | setup +0.456 ns (slow), hold +0.045 ns (fast) | route-1 |
| Core clock, slow corner, top | 7.142 ns | setup +0.06 ns, hold +0.09 ns after the flow's extraction | route of the top, `runs/README.rst` |
| Core clock insertion delay, flat | 5.1 ns | 2.587 ns (slow), 1.164 ns (fast) | flat-1 |
| Core clock skew across groups and top, flat | 0.8 ns | 0.320 ns over 14,439 registers (slow) | flat-1 |
| Flat timing of both levels | no negative slack | setup -0.037 ns (slow), hold +0.045 ns (fast) | flat-1 |
| Scan chains | read back through every chain | 13 chains of 809 to 1,259 flops read back | own checks, `runs/own_checks.rst` |
| Control outputs after reset | none unknown | none unknown (four-state, routed netlists) | own checks, `runs/own_checks.rst` |
| Coil group utilization | 53% | 52.8% projected from placement | place-4 |
| Outline | 2:1 rectangle | 4.00 x 2.00 mm | place-5 |
| Channels between groups | 40 um | 39.84 um | place-5 |
| Static IR drop, coil group | 1.5% | 0.04% with ideal supplies at the TopMetal1 pins | route-1 |
| DRC and LVS, coil group | clean | 0 markers, LVS clean | route-1 |
| Coil group clock latency and skew | | 1.25 ns, 0.077 ns | route-1 |
| Layer RC before routing, total net capacitance | within 5% of OpenRCX | -1.53% after the fit | rc-fit-1 |
| Layer RC before routing, 200 worst setup endpoints | within 0.2 ns | 13 endpoints over, worst 0.215 ns | rc-fit-1 |
| Stage setup margins | no endpoint that met its margin at global route fails | holds (margins 1.20, 0.55, 0.25 ns) | rc-fit-1 |
| Cells | about 14,000 per group, 17,500 top | 27,554 per group, 35,627 top (placed) | route-1, place-5 |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the bit-exact reference
model and its cases, the RTL of both levels, the self-checking testbench (ten
runs, all passing on the RTL, with the mutation bars met at both levels), the
constraints by mode, the technology set-up generated from the kit, the flow
of both levels to GDS, and the coil group's sign-off.

Open:

- A full sign-off run of the top has not passed yet.
- The fitted layer RC misses the slack bound on 13 of the 200 worst
  endpoints (recovery checks on the coil group's reset buffer chain).
- Flat timing misses setup by 37 ps at the slow corner on three endpoints.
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

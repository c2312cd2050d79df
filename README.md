# Yellowlegs-NBT

Yellowlegs-NBT is the residual narrowband interference tracker and notcher of
the 16-coil MRI receive chip. It sits between the reference canceller and the
k-space writer, tracks up to 16 drifting tones with one third-order
frequency- and phase-locked loop each, and subtracts the rebuilt tones from
every coil's samples. It is built in IHP SG13G2 at 140 MHz as four hardened
coil groups (`nbt_coil_group`, 4 coils each) under the top (`nbt_top`), with
16 SRAM macros in all.

![Routed coil group (run outline-3)](runs/nbt_coil_group_outline3_route.png)

This is release 1.4. Its figures come from commit `e35008d` and the runs named beside them.
Handed off are the coil group of layout outline-3 and the top of layout strip-6. Outline-3 is
outline-2 with the placement's fan-out repair built from `sg13g2_buf_2` up and the repair after
the clock tree working to the tree's stage margin, which brings the coil group's setup slack
back from +0.299 to +0.618 ns (runs/coil_group_fanout.rst). It is signed off: `SIGNOFF PASS
nbt_coil_group_outline3` in a whole run and again with `signoff run --release`. Strip-6 is the
top laid out again from ECO 1's patched copy of the RTL on outline-3, with the changes that the
record of the top's growth pointed to: a placed `scan_en` tree, shared ties, scan chains
reordered along the clock tree's leaves and the RAM clock pins moved up the tree. It holds
33,323 cells and 1,443 hold buffers against ECO 1's 36,173 and 3,814, and draws 96.5 mW against
99.6 mW (runs/top_growth.rst, runs/strip6.rst). Strip-6 is not signed off: every check of the
sign-off command passes but the mutant bar, whose draw is ECO 1's and catches 25 of 30 (bar 26),
so its whole run ends `SIGNOFF OPEN` with that row in `signoff/pending`. The layouts of release
1.3 stay buildable: `make` rebuilds outline-2, strip-5 and ECO 1 to GDS `893cc37e...`,
`2519149a...` and `f3508bbe...` (`views/released_gds.sha256`), and the new layouts build in
folders of their own (`make final LEVEL=... LAYOUT=outline-3|strip-6`). The hand-off netlists now
hold every cell with a connected pin, the antenna diodes among them, and are read with the
hand-off SPEF without a dropped entry (runs/handoff_netlist.rst). `make signoff` and `make handoff` from a clean checkout with an empty build folder (run
release-1.4) gave these verdicts, rebuilt the five layouts to the same GDS and found the
hand-off equal to its manifest. The release notes are in `doc/release_notes.rst` and the run
records in `runs/`.

![Routed top, strip-6 (run strip-6)](runs/nbt_top_strip6_route.png)

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | one frame per 64 cycles | 64.00 cycles per frame | bench `test=workload` on ECO 1's copy, strip-6 |
| Sample to residual latency | 80 cycles | 65 cycles | bench `test=workload` on ECO 1's copy, strip-6 |
| Loop round trip | 64 cycles | 39 cycles; with the broadcast 25 cycles late (round trip 64) the residuals stay exact, 26 cycles late (65) breaks them | bench `test=round_trip`, `make check-round-trip`, fault `broadcast_delay_26` |
| Core clock, coil group, sign-off extraction | 7.142 ns | setup +0.618 ns (slow), hold +0.136 ns (fast) | outline-3 |
| Core clock, top, sign-off extraction | 7.142 ns | setup +0.503 ns (slow), hold +0.140 ns (fast) | strip-6 |
| Core clock insertion delay, flat | 5.1 ns | 2.228 ns (slow), 1.027 ns (fast) | strip-6 |
| Core clock skew across groups and top, flat | 0.8 ns | 0.253 ns (slow) | strip-6 |
| Flat timing of both levels | no negative slack | setup +0.503 ns (slow), hold +0.136 ns (fast) | strip-6 |
| Timing model of the top against flat timing | 25 ps optimistic, 50 ps pessimistic | 5 ps and 14 ps at worst, 796 figures a corner | strip-6 |
| Scan chains | read back through every chain | 13 chains of 809 to 1,259 flops read back | strip-6 |
| Control outputs after reset | none unknown | none unknown (four-state, routed netlists) | strip-6 |
| Coil group utilization | 53% | 53.4% routed | outline-3 |
| Outline | 2:1 rectangle | 4.00 x 2.00 mm, 8,007,042 um2 (limit 8,007,100) | strip-6 |
| Channels between groups | 40 um | 39.84 um | strip-6 |
| Static IR drop | 3%, 1.5% per level | coil group 0.075%, top 0.089%, ideal supplies at the top-layer pins | outline-3, strip-6 |
| DRC and LVS, coil group | clean | 0 markers, LVS clean | outline-3 |
| DRC and LVS, top | clean | 0 markers with the kit's main rules, LVS clean; the extra rules pass | strip-6 |
| Global-route overflow | none | coil group none; top 7 gcell edges over their adjusted capacity by one track (strip-5: 2) | outline-3, strip-6 |
| Layer RC before routing, total net capacitance | within 5% of OpenRCX | coil group -0.87%, top +0.97% | outline-3, strip-6 |
| Layer RC before routing, 200 worst setup endpoints | within 0.2 ns | coil group none over; top 21 over (open); global route estimate 0 and 5 over | outline-3, strip-6 |
| Stage setup margins | no endpoint that met its margin at global route fails | none fails at either level (coil group 1.20, 0.70, 0.55 ns; top 3.55, 2.30, 0.85 ns) | outline-3, strip-6 |
| Cells | about 14,000 per group, 17,500 top | 27,378 per group, 33,323 top | outline-3, strip-6 |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the bit-exact reference
model and its cases, the RTL of both levels, the self-checking testbenches of
the top (twelve runs) and of the coil group (eight runs), all passing on the
RTL, with the coverage bars met at both levels and the mutation bars met in
the coil group's default draw, the constraints by mode, the technology set-up
generated from the kit and checked against its manifest, the flow of both
levels to GDS with their views, the ECO stage on the routed top (`make eco
LEVEL=nbt_top`), the layouts of release 1.3 rebuilt to their digests, the
sign-off of outline-3 with the release bars and of strip-6 but for its mutant
bar, the committed views and hand-off, and the project's own checks but the
top's layer RC slack bound. The views and hand-off rest on sign-off's own
extraction, and the top's timing model lies within 14 ps of flat timing at
both corners. The kit's extra DRC rules at the top passed on strip-2, strip-3
and ECO 1 (`make extra-drc`); on strip-6 they passed in 2,438 s (runs/strip6.rst). The RTL was frozen
at `628d1fb` and changed since only where the design review's case R2-4 and a
random-start run asked (the verification reference, sections Random start
states and Sign-off mutants). Design review case R3-5, a PHASE or FREQUENCY
write that reaches the core in the cycle of a release, is closed by ECO 1's
patch, from whose patched copy strip-6 is built, and all twelve runs of the
top's bench pass on that copy (`make check-eco-case`, runs/eco1.rst). The
interface reference states the outcome of that collision (section Ordering
and collisions).

Open, or met only in part:

- The top's default mutant draw catches 25 of 30, one under the bar, on the
  frozen RTL and on ECO 1's patched copy alike, and strip-6 takes ECO 1's
  draw. No top-level output was found that any of its five survivors
  changes. Release 1.3 made the third and last attempt on the bar, with
  proofs at the ports of the units that hold the survivors (`make
  prove-units`, outside CI): survivor 27 is proved at the coil group's ports
  under a phasor order that is proved on the patched copy, survivor 30 at the
  frame sequencer's ports, though its bridge to the top's outputs did not end
  and at the top it rests on the whole-top proof of release 1.2 (`make
  prove-mutants`). The proofs of 16, 19 and 28 did not end within 1,200 s. The
  sign-off command's own proofs stop at 20 s of CPU on the top whatever
  `patience` says. These are rows of `signoff/pending`, and the sign-off of
  every top is open on them (the verification reference, sections Survivor
  proofs and Unit proofs of ECO 1's draw).
- The layer RC misses the slack bound at the top. With the placement
  estimate, to which the bound is held, 21 of strip-6's 200 worst setup
  endpoints are more than 0.2 ns off (64 on strip-5), the worst +0.772 ns
  optimistic at `u_coil_group_3/sample_data[8]`. The global route estimate,
  reported beside it, has 5 over. Total net capacitance is within 1%. Three
  forms of the layer RC were tried at the top (the technology reference,
  section Layer RC). Outline-3 meets both bounds. This is the other row of
  `signoff/pending`.
- The top's global route ends with 7 gcell edges over their adjusted
  capacity, each by one track, at the strip's two peaks of demand (2 on
  strip-5, 151 on strip-3). Detailed routing ends clean (runs/strip6.rst,
  runs/top_congestion.rst).
- The top's cells and hold buffers came down to 33,323 and 1,443, not to the
  30,000 and 1,000 aimed at. The five buses between the strip and the coil
  groups carry about 4,200 repeaters, and hold buffers stay on transfers
  from `axi_clk` into `core_clk` (436), on register paths under on-chip
  variation (338) and at the ports (255, from the port constraints), as
  runs/strip6.rst gives.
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
testbench, coverage, mutants) on both levels and on ECO 1's patched copy of
the RTL and bench, the top's bench from random start states, the
release-write case on the frozen RTL and on the copy (`make check-eco-case`),
the loop round-trip check (`make check-round-trip`), outline-3's flow through
global placement and the equivalence check of its placed netlist against the
RTL, the early sign-off checks of outline-3's placement and strip-6's
synthesis, the four-state reset check on the synthesized netlists, and the
floorplan and scan target check. `.ci/run` installs what CI needs and calls
it.

`make signoff` builds outline-3 and strip-6 to GDS with their views, runs a
whole sign-off of each, and the project's own checks on them (flat timing,
the top's timing model against flat timing, scan shift and four-state reset
on strip-6, layer RC and stage margins on both), then rebuilds outline-2,
strip-5 and ECO 1 and holds their GDS to `views/released_gds.sha256`. Its
summary names the layouts that are handed off. A level's step passes only on
`SIGNOFF PASS`. An open verdict is shown as `OPEN` and counts against the
total. `make prove-mutants`, outside CI, tries to prove the top's surviving
mutants equal at its ports (the verification reference, section Survivor
proofs), and `make prove-units` at their units' ports (section Unit proofs of
ECO 1's draw). Both fail while any proof is undecided. `make handoff`
collects the GDS, LEF, Liberty, netlist, SPEF and SDC of outline-3 and strip-6
under `build/handoff/`, checks them against the committed manifest, and reads
each level's netlist with its SPEF at every corner (`make
check-handoff-netlist`). The abstracts, timing models and integration SDCs
are committed in `views/`, and `doc/integration.rst` tells how to use them.

The stages of one level are run with `make synth|floorplan|place|cts|grt|
route|final|extraction|views LEVEL=nbt_coil_group` (or `LEVEL=nbt_top`), which
builds the layouts of release 1.3 (outline-2 and strip-5), and with
`LAYOUT=outline-3` or `LAYOUT=strip-6` the layouts handed off, each from
`flow/LEVEL/LAYOUT.mk` in `build/LEVEL-LAYOUT/`. ECO 1's steps on strip-5 are
`make eco-source|eco-synth|eco-edit|eco-route|eco-antenna|eco-fill|eco-final|
eco-extraction|eco-views LEVEL=nbt_top`. Each stage saves a database and
restarts only when the content of its inputs changes. `doc/flow.rst`
describes the stages and layouts, and `doc/technology.rst` the technology
set-up with its cell lists, layer RC and stage margins, which a block on the
same kit can take over.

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

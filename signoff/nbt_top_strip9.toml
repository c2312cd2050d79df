include = "signoff/nbt_top.limits.toml"
name = "nbt_top_strip9"
design = "designs/nbt_top_strip9.json"
related_clocks = [["core_clk", "axi_clk"]]
# the deck and extraction steps of a 4 x 2 mm die with 140,000 cells outlast the default time-outs
patience = 3

# strip-9: strip-7's layout settings on the coil groups of outline-4, laid out from the 140 MHz
# grade's copy of release 1.8 (make final LEVEL=nbt_top LAYOUT=strip-9)
[files]
synth = "build/nbt_top-strip-9/synth/netlist.v"
def = "build/nbt_top-strip-9/orfs/results/ihp-sg13g2/nbt_top/base/6_final.def"
gds = "build/nbt_top-strip-9/orfs/results/ihp-sg13g2/nbt_top/base/6_final.gds"

# Goals of strip-8, whose settings strip-9 keeps: 34,839 placed cells and 97.41 mW, with the
# mend's few cells either way and the run-to-run spread of a new placement.
[[goal]]
figure = "placed_cells"
max = 35000

[[goal]]
figure = "power_mw"
max = 99.0

[[mode]]
name = "func"
sdc = ["constraints/nbt_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nbt_top_shift.sdc"]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.571]
output_ns = [0.0, 3.571]
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "nbt_coil_group"
lef = "build/nbt_coil_group-outline-4/nbt_coil_group.lef"
gds = "build/nbt_coil_group-outline-4/orfs/results/ihp-sg13g2/nbt_coil_group/base/6_final.gds"
lib = { slow = "build/nbt_coil_group-outline-4/nbt_coil_group_slow.lib", typical = "build/nbt_coil_group-outline-4/nbt_coil_group_typ.lib", fast = "build/nbt_coil_group-outline-4/nbt_coil_group_fast.lib" }
report = "build/signoff/nbt_coil_group_outline4/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into chains after global placement, while the RTL drives scan_out low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously at its pin and released through a two-stage synchronizer in the domain it clears"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers so that no scan flop drives a reset, and the tester holds both resets inactive while it shifts"

[[allow]]
what = "unread_input"
names = [
    "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
    "s_axi_awprot[0]", "s_axi_awprot[1]", "s_axi_awprot[2]",
    "s_axi_arprot[0]", "s_axi_arprot[1]", "s_axi_arprot[2]"
]
reason = "the register map has word addresses only, so address bits 1 and 0 are ignored, and the protection bits are accepted and ignored (the interface, section Register map)"

# views handed on, committed and refreshed from a build by make update-views
[[rebuilt]]
committed = "views/strip-9/nbt_top.lef"
built = "build/views/strip-9/nbt_top.lef"

[[rebuilt]]
committed = "views/strip-9/nbt_top_*.lib"
built = "build/views/strip-9/nbt_top_*.lib"

[[rebuilt]]
committed = "views/strip-9/nbt_top.sdc"
built = "build/views/strip-9/nbt_top.sdc"

[power]
mode = "func"

# The main bench serves one register access at a time. This one overlaps them on the register
# port's channels, with write data held across other answers.
[[extra_bench]]
top = "nbt_register_port_tb"
files = ["tests/nbt_register_port_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]

# A loop round trip one cycle over the limit (65 cycles) breaks the bit-exact residuals of every
# run, as make check-round-trip shows with assertions off. Here the loop memory's window
# assertion stops each run first.
[[fault]]
patch = "eco/faults/broadcast_delay_26_strip9.patch"
fails = "bench"

# A release of over 10,000 cells leaves the kit's extra rules out, and they run on one core for
# hours at this die size, so the top is checked by the main rules as a release is.
[decks]
extra_rules = false

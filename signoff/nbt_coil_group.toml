include = "signoff/nbt_coil_group.limits.toml"
design = "designs/nbt_coil_group.json"

[files]
synth = "build/nbt_coil_group/synth/netlist.v"
def = "build/nbt_coil_group/orfs/results/ihp-sg13g2/nbt_coil_group/base/6_final.def"
gds = "build/nbt_coil_group/orfs/results/ihp-sg13g2/nbt_coil_group/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nbt_coil_group_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nbt_coil_group_shift.sdc"]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into two chains after global placement, while the RTL drives scan_out low"

[power]
mode = "func"

include = "signoff/nbt_coil_group_g160.limits.toml"
name = "nbt_coil_group_g160_outline4"
design = "designs/nbt_coil_group.json"

# Outline-4, the 140 MHz grade's coil group, timed at grade g160's clocks as it stands, to find
# what the grade must change (signoff run ... --only timing)
[files]
synth = "build/nbt_coil_group-outline-4/synth/netlist.v"
def = "build/nbt_coil_group-outline-4/orfs/results/ihp-sg13g2/nbt_coil_group/base/6_final.def"
gds = "build/nbt_coil_group-outline-4/orfs/results/ihp-sg13g2/nbt_coil_group/base/6_final.gds"


[[mode]]
name = "func"
sdc = ["constraints/nbt_coil_group_g160_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nbt_coil_group_g160_shift.sdc"]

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

[[allow]]
what = "unread_input"
names = [
    "config_write_data[4]", "config_write_data[5]", "config_write_data[6]", "config_write_data[7]",
    "config_write_data[8]", "config_write_data[9]", "config_write_data[10]",
    "config_write_data[11]", "config_write_data[12]", "config_write_data[13]",
    "config_write_data[14]", "config_write_data[15]", "config_write_data[16]",
    "config_write_data[17]", "config_write_data[18]", "config_write_data[19]",
    "config_write_data[20]", "config_write_data[21]", "config_write_data[22]",
    "config_write_data[23]", "config_write_data[24]", "config_write_data[25]",
    "config_write_data[26]", "config_write_data[27]", "config_write_data[28]",
    "config_write_data[29]", "config_write_data[30]", "config_write_data[31]"
]
reason = "the group's writable words, AMPLITUDE_HISTORY_TONE and AMPLITUDE_HISTORY_CONTROL, hold bits 3:0 and bit 0, while the configuration port keeps the full 32-bit word of the register map"


[power]
mode = "func"

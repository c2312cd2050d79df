export DESIGN_NAME = nbt_top
export PLATFORM = ihp-sg13g2
export LEVEL_FLOW := $(abspath $(dir $(DESIGN_CONFIG)))
export SHARED_FLOW := $(abspath $(LEVEL_FLOW)/..)

# synthesis, with the hardened coil groups as black boxes
export SYNTH_BLACKBOXES = nbt_coil_group
export SYNTH_RESET_INPUTS = core_rst_n axi_rst_n
export CLOCK_PORTS = core_clk axi_clk

# corners
export CORNERS = slow fast

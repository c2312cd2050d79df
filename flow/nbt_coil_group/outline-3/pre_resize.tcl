source $::env(LEVEL_FLOW)/reset_tree.tcl

# Placement repair builds the fan-out trees of nets over the library's limits from the least
# buffer that meets the slew limit, and no later repair sizes them again. On outline-2 it took
# sg13g2_buf_1 for 284 nets of five to eight loads, at 0.25 to 0.3 ns a stage on the worst
# paths, so here it starts at sg13g2_buf_2. The bar holds for this step only.
set_dont_use sg13g2_buf_1

# Repair at 6.25 ns starts from size 2. With size 1 buffers and inverters allowed, the repairs
# drove up to 0.13 pF of the strip's millimetre nets from them at 0.6 to 1.0 ns a stage (the run
# record of grade g160's timing). The hooks of every stage that repairs read this file, timing-
# driven global placement among them.
set_dont_use [get_lib_cells {sg13g2_buf_1 sg13g2_inv_1}]

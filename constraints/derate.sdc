# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM MACROS
# The fakeram views are typical only (0.7 V, 25 C), so their delays take the
# standard cells' own ratio between corners, times the 5% above. In the kit's RVT
# tables at mid index, SS over TT is 1.39 (INVx1), 1.42 (BUFx2), 1.45 (XOR2xp5) and
# 1.46 (DFFHQNx1 clock to QN), and 1.6 at most in the tables' corners. An SRAM
# output drives one nearby register, mid-table, so the late factor is
# 1.5 x 1.05 = 1.58. FF over TT is 0.67 at the least, so the early factor is
# 0.67 x 0.95 = 0.64. Setup checks at the SRAM pins take the same 1.5. The
# required 10% alone would time a 218 ps read about 80 ps short at SS.
# An empty list would derate the whole design, so the SRAM lines wait for the SRAM libraries.
set sram_cells [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_256x32}]
if {[llength $sram_cells]} {
  set_timing_derate -late -cell_delay 1.58 $sram_cells
  set_timing_derate -early -cell_delay 0.64 $sram_cells
  set_timing_derate -late -cell_check 1.5 $sram_cells
}

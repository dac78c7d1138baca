source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/gemv_engine/setup.tcl

load_kit $signoff_corners
load_stage 7_2_repair
set_wire_estimates

# FILL
# Every row is filled, in the threshold flavour of its neighbours.
filler_placement $kit_fillers
global_connect

# CHECKS
# The router's checker runs again over the filled rows.
detailed_route -check_only -output_drc $report_dir/6_final.drc.rpt
set drc [count_drc $report_dir/6_final.drc.rpt]
check_placement
set wiring_faults [check_wiring]
puts "6_final: router violations $drc, wiring faults $wiring_faults"

# FINAL VIEWS
# The database and DEF are written before extraction, which drops the router's
# patches. The netlist comes once with every cell and once without fill and taps.
write_db $build_dir/6_final.odb.part
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_verilog -remove_cells $kit_physical_cells $build_dir/6_final.logic.v

# PARASITICS
# The layout is reported as sign-off times it (constrain_on_wires).
extract_wires $build_dir/6_final.def $build_dir/6_final.spef
constrain_on_wires $build_dir/6_final.spef

report_utilization 6_final
report_stage 6_final
file rename -force $build_dir/6_final.odb.part $build_dir/6_final.odb
post_status 6_final [route_overflow 7_2_repair] $drc

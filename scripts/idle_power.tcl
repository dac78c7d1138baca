set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/lib/asap7.tcl

proc fail_run {detail} {
    puts "FAIL idle_power: $detail"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail_run "$name is not set"
    }
    return $::env($name)
}

proc readable {name} {
    set file [setting $name]
    if {![file readable $file]} {
        fail_run "$name names $file, which cannot be read"
    }
    return $file
}

# DESIGN AT THE TYPICAL CORNER
set top_netlist [readable POWER_TOP_NETLIST]
set slice_netlist [readable POWER_SLICE_NETLIST]
set top_spef [readable POWER_TOP_SPEF]
set slice_spef [readable POWER_SLICE_SPEF]
set dump [readable POWER_VCD]
set report [setting POWER_REPORT]

foreach file [kit_liberty TT {L R SL} {L R}] {
    read_liberty $file
}
foreach macro {fakeram_256x128 fakeram7_256x32} {
    read_liberty [kit_macro_liberty $macro]
}
read_verilog $slice_netlist
read_verilog $top_netlist
link_design gemv_engine
read_spef $top_spef
foreach slice [get_cells -filter "ref_name == gemv_slice" *] {
    read_spef -path [get_full_name $slice] $slice_spef
}
read_sdc $root/constraints/gemv_engine.func.sdc

# ACTIVITY OF THE WINDOW
read_vcd -nets -scope [setting POWER_SCOPE] -begin_time [setting POWER_BEGIN_PS] -end_time [setting POWER_END_PS] $dump
report_activity_annotation > $report.annotation
report_power -digits 6 > $report
report_power -digits 6 -format json > $report.json
puts "idle_power: wrote $report"

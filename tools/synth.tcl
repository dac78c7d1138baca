source $::env(FLOW_DIR)/lib/asap7.tcl

set top $::env(SYNTH_TOP)
set out_dir [file dirname $::env(SYNTH_NETLIST)]
set report_dir $::env(SYNTH_REPORTS)
file mkdir $report_dir

# LIBRARIES
# Flops come in LVT and RVT only, so that SLVT stays with the logic that needs it.
set_thread_count $::env(SYNTH_THREADS)
read_liberty [kit_liberty SS {L R SL} {L R}]
foreach macro $::env(SYNTH_MACROS) {
    read_liberty [kit_macro_liberty $macro]
}
foreach view $::env(SYNTH_BLOCK_LIBS) {
    read_liberty $view
}
read_lef -tech $kit_tech_lef
read_lef [kit_cell_lefs {L R SL}]
foreach macro $::env(SYNTH_MACROS) {
    read_lef [kit_macro_lef $macro]
}
foreach view $::env(SYNTH_BLOCK_LEFS) {
    read_lef $view
}
flow_source $kit_rc_script

set_dont_use [concat $kit_dont_use {SDF* ICG*}]
set_tie_cells -high $kit_tie_high -low $kit_tie_low

# SOURCES
set rtl_options [list -top $top]
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend rtl_options -parameter $parameter
}
foreach block $::env(SYNTH_BLACKBOXES) {
    lappend rtl_options -blackbox $block
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)

# REGISTERS AND CLOCK GATES
# Every register of the source keeps its own flop and polarity, so that sign-off's
# register pairing and the scan swap see the RTL's registers.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
unset_dont_use $kit_clock_gate
set_clock_gating -cells $kit_clock_gate -min_bits 8

# CONSTRAINTS
# The constraints may source helpers by absolute path, and the SDC reader only
# reads in folders that it is given.
set sdc_text [read [set channel [open $::env(SYNTH_SDC)]]]
close $channel
set sdc_options {}
foreach {- helper} [regexp -all -inline -line {^\s*source\s+(/\S+)} $sdc_text] {
    lappend sdc_options -read_dir [file dirname $helper]
}
read_sdc {*}$sdc_options $::env(SYNTH_SDC)

# BUILD
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages
write_hints $out_dir/hints
write_netlist $::env(SYNTH_NETLIST)

# REPORTS
report_results > $report_dir/results.txt
report_cell_usage -flat > $report_dir/cell_usage.txt
report_estimate > $report_dir/estimate.txt
report_checks -path_count 20 > $report_dir/paths.txt

# Cells by threshold flavour, against the SLVT cap
set counts {L 0 R 0 SL 0 other 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
        dict incr counts $flavour
    } else {
        dict incr counts other
    }
}
set total 0
foreach count [dict values $counts] {
    incr total $count
}
set report [open $report_dir/flavours.txt w]
dict for {flavour count} $counts {
    puts $report [format "%-6s %8d %6.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $report [format "%-6s %8d" total $total]
close $report

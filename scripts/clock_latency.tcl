# Clock arrival at a routed level's registers, one corner a session, on the
# level's own extracted wires: earliest, mean and latest arrival of clk at the
# clock pins of its scan flops and lockup latches (clock gates and macros left
# out), counted from the clk port. A level's flow SDC gives the clock.
set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/lib/asap7.tcl

proc fail_run {detail} {
    puts "FAIL clock_latency: $detail"
    exit 1
}
foreach name {LATENCY_DATABASE LATENCY_SPEF LATENCY_SDC LATENCY_CORNER LATENCY_LEVEL} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail_run "$name is not set"
    }
}
set corner $::env(LATENCY_CORNER)
foreach file [kit_liberty $corner {L R SL} {L R}] {
    read_liberty $file
}
foreach macro {fakeram_256x128 fakeram7_256x32} {
    read_liberty [kit_macro_liberty $macro]
}
foreach view [split [string trim [expr {[info exists ::env(LATENCY_BLOCK_LIBS)] ? $::env(LATENCY_BLOCK_LIBS) : ""}]]] {
    read_liberty [string map [list _SS.lib _$corner.lib] $view]
}
if {[catch {read_db $::env(LATENCY_DATABASE)} message]} {
    fail_run "cannot read $::env(LATENCY_DATABASE): $message"
}
if {[catch {read_spef $::env(LATENCY_SPEF)} message]} {
    fail_run "cannot read $::env(LATENCY_SPEF): $message"
}
set ::clock_tree_built 1
if {[catch {read_sdc $::env(LATENCY_SDC)} message]} {
    fail_run "cannot read $::env(LATENCY_SDC): $message"
}
set_propagated_clock [all_clocks]

set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
    if {![regexp {^(SDF|DFF|DLL)} [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] && [get_name [lindex $clocks 0]] eq "clk"} {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
}
if {![llength $arrivals]} {
    fail_run "no registers on clk in $::env(LATENCY_DATABASE)"
}
set total 0.0
foreach arrival $arrivals {
    set total [expr {$total + $arrival}]
}
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]
puts [format "clock_latency: %s %s registers %d earliest %.1f mean %.1f latest %.1f skew %.1f" \
    $::env(LATENCY_LEVEL) $corner [llength $arrivals] $earliest [expr {$total / [llength $arrivals]}] \
    $latest [expr {$latest - $earliest}]]

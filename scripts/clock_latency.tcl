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

# The flow's own reading of the registers' clock pins, as at the tree stage
source $root/flow/lib/clock.tcl
if {[catch {register_latency clk} latency]} {
    fail_run "$latency in $::env(LATENCY_DATABASE)"
}
lassign $latency count earliest mean latest
puts [format "clock_latency: %s %s registers %d earliest %.1f mean %.1f latest %.1f skew %.1f" \
    $::env(LATENCY_LEVEL) $corner $count $earliest $mean $latest [expr {$latest - $earliest}]]

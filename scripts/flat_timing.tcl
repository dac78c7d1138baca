set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/lib/asap7.tcl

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

proc fail_run {detail} {
    puts "FAIL flat_timing: $detail"
    exit 1
}

proc or_fail {detail script} {
    if {[catch {uplevel 1 $script} message]} {
        fail_run "$detail: $message"
    }
}

proc load_libraries {corner} {
    foreach file [kit_liberty $corner {L R SL} {L R}] {
        read_liberty $file
    }
    foreach macro {fakeram_256x128 fakeram7_256x32} {
        read_liberty [kit_macro_liberty $macro]
    }
}

proc worst_of {ends} {
    set worst {}
    foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc in_boundary_group {end} {
    set start [get_property $end startpoint]
    if {[get_property $start is_port] && [get_property $start direction] eq "input"
        && [string match w_* [get_full_name $start]]} {
        return 1
    }
    set finish [get_property $end endpoint]
    if {[get_property $finish is_port] && [get_property $finish direction] eq "output"
        && [string match r_* [get_full_name $finish]]} {
        return 1
    }
    set previous ""
    foreach point [get_property $end points] {
        set level top
        regexp {^(u_slice[^/]*)/} [get_full_name [get_property $point pin]] -> level
        if {$previous ne "" && $level ne $previous} {
            return 1
        }
        set previous $level
    }
    return 0
}

# ESTIMATED PARASITICS
# Until a level is routed, its parasitics are estimated from the placement in a
# session of its own and written as SPEF, so that the flat session reads every
# level the same way.
if {[setting FLAT_TASK] eq "parasitics"} {
    set database [readable FLAT_DATABASE]
    set spef [setting FLAT_SPEF]
    load_libraries SS
    or_fail "cannot estimate the parasitics of $database" {
        read_db $database
        source $kit_rc_script
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement -spef_file $spef.part
    }
    file rename -force $spef.part $spef
    puts "flat_timing: estimated parasitics of [[ord::get_db_block] getName] from $database"
    exit 0
}

# FLAT DESIGN
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set sdc $root/constraints/gemv_engine.$mode.sdc
if {![file readable $sdc]} {
    fail_run "no constraints for mode $mode ($sdc)"
}
set top_netlist [readable FLAT_TOP_NETLIST]
set slice_netlist [readable FLAT_SLICE_NETLIST]
set top_spef [readable FLAT_TOP_SPEF]
set slice_spef [readable FLAT_SLICE_SPEF]

load_libraries $corner
or_fail "cannot link $top_netlist with $slice_netlist" {
    read_verilog $slice_netlist
    read_verilog $top_netlist
    link_design gemv_engine
}

set slices [get_cells -quiet -filter "ref_name == gemv_slice" *]
if {[llength $slices] != 4} {
    fail_run "the top holds [llength $slices] copies of gemv_slice, not 4"
}
or_fail "cannot read $top_spef" {
    read_spef $top_spef
}
foreach slice $slices {
    or_fail "cannot read $slice_spef for [get_full_name $slice]" {
        read_spef -path [get_full_name $slice] $slice_spef
    }
}

# PARASITIC ANNOTATION
set log_dir [setting FLAT_REPORTS]
file mkdir $log_dir
report_parasitic_annotation -report_unannotated > $log_dir/annotation_${mode}_$corner.txt

set channel [open $log_dir/annotation_${mode}_$corner.txt]
set annotation [split [read $channel] \n]
close $channel
set section ""
set found {}
set listed {unannotated {} partial {}}
foreach line $annotation {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
        set section unannotated
        dict set found $section $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        set section partial
        dict set found $section $count
    } elseif {[string trim $line] ne ""} {
        if {$section eq ""} {
            fail_run "unparsed line in $log_dir/annotation_${mode}_$corner.txt: $line"
        }
        dict lappend listed $section [string trim $line]
    }
}
foreach section {unannotated partial} {
    if {![dict exists $found $section] || [dict get $found $section] != [llength [dict get $listed $section]]} {
        fail_run "the parasitic annotation report does not list its $section drivers"
    }
}
set unannotated [dict get $found unannotated]

# Extraction writes a net only where the router laid a wire, and an output that
# the netlist leaves open, or a net with no pin or port besides its driver, has
# none. Every other driver must be annotated in full. A slice pin on the net
# counts as a load, because each level wires its own side of the pin.
set classes {open_output 0 no_load 0 wired 0 partial 0}
set lines {}
foreach section {unannotated partial} {
    foreach name [dict get $listed $section] {
        set driver [get_pins -quiet $name]
        set cell port
        if {[llength $driver] == 1} {
            set cell [get_property [get_cells -of_objects $driver] ref_name]
        } else {
            set driver [get_ports -quiet $name]
        }
        if {[llength $driver] != 1} {
            fail_run "cannot find $name of the parasitic annotation report"
        }
        set net [get_nets -quiet -of_objects $driver]
        if {$section eq "partial"} {
            set class partial
        } elseif {![llength $net]} {
            set class open_output
        } elseif {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            set class wired
        } else {
            set class no_load
        }
        dict incr classes $class
        lappend lines [list $class $name $cell [expr {[llength $net] ? [get_full_name $net] : "-"}]]
    }
}
set channel [open $log_dir/unannotated_${mode}_$corner.txt w]
foreach line [lsort -index 0 [lsort -index 1 $lines]] {
    puts $channel [join $line]
}
close $channel
puts [format "flat_timing: %s %s %d drivers without parasitics (open_output %d no_load %d wired %d), %d in part" \
    $mode $corner $unannotated [dict get $classes open_output] [dict get $classes no_load] \
    [dict get $classes wired] [dict get $classes partial]]
if {[dict get $classes wired] || [dict get $classes partial]} {
    fail_run "wired drivers without full parasitics in $mode $corner: [dict get $classes wired] unannotated,\
        [dict get $classes partial] in part, see $log_dir/unannotated_${mode}_$corner.txt"
}

# CLOCKS
# A placed level has no tree yet, and a propagated clock through its unbuffered
# net says nothing, so clocks stay ideal until every level has its tree. Port
# budgets count from the mean arrival at the registers once the tree is built.
set propagated [expr {[setting FLAT_PROPAGATED] eq "1"}]
set ::clock_tree_built $propagated
or_fail "cannot read $sdc" {
    read_sdc $sdc
}
if {$propagated} {
    set_propagated_clock [all_clocks]
}

# BOUNDARY GROUPS
set weight_inputs [get_ports -quiet -filter "direction == input" w_*]
set result_outputs [get_ports -quiet -filter "direction == output" r_*]
set slice_pins [get_pins -quiet -of_objects $slices]
foreach {group objects} [list weight_input $weight_inputs result_drain $result_outputs slice_pins $slice_pins] {
    if {![llength $objects]} {
        fail_run "no pins or ports for the group $group"
    }
}
group_path -name weight_input -from $weight_inputs
group_path -name slice_pins -through $slice_pins
group_path -name result_drain -to $result_outputs

# RESULTS
report_checks -path_delay max -digits 1 -fields {slew cap fanout} > $log_dir/setup_${mode}_$corner.txt
report_checks -path_delay max -group_path_count 10 -digits 1 >> $log_dir/setup_${mode}_$corner.txt
report_checks -path_delay min -digits 1 -fields {slew cap fanout} > $log_dir/hold_${mode}_$corner.txt
report_checks -path_delay min -group_path_count 10 -digits 1 >> $log_dir/hold_${mode}_$corner.txt

# CLOCK ARRIVAL BY LEVEL
# Where the clocks are propagated: the arrival at the registers' clock pins, the
# top's own and each slice's, so that the balance between the levels can be read.
if {$propagated} {
    set groups {}
    foreach pin [get_pins -hierarchical */CLK] {
        set cell [get_cells -of_objects $pin]
        if {![regexp {^(SDF|DFF|DLL)} [get_property $cell ref_name]]} {
            continue
        }
        set clocks [get_property $pin clocks]
        if {![llength $clocks] || [get_name [lindex $clocks 0]] ne "clk"} {
            continue
        }
        set group top
        regexp {^(u_slice[0-9]+)/} [get_full_name $pin] -> group
        dict lappend groups $group [get_property $pin arrival_max_rise]
    }
    set channel [open $log_dir/latency_${mode}_$corner.txt w]
    foreach group [lsort [dict keys $groups]] {
        set arrivals [dict get $groups $group]
        set total 0.0
        foreach arrival $arrivals {
            set total [expr {$total + $arrival}]
        }
        set line [format "flat_timing: clk %s %s %s registers %d earliest %.1f mean %.1f latest %.1f" $mode $corner \
            $group [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [expr {$total / [llength $arrivals]}] \
            [tcl::mathfunc::max {*}$arrivals]]
        puts $line
        puts $channel $line
    }
    close $channel
}

set setup [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]

# WORST SLACK BY GROUP
# Each boundary group is found by its own points, so a path from a weight input
# into a slice counts in both groups. The rest are the paths that group_path
# leaves in the clock groups. find_timing_paths does not tell a path's group, so
# the worst path of each group is classified by its own points.
set figures {}
foreach delay {max min} {
    dict set figures weight_input $delay [worst_of [find_timing_paths -from $weight_inputs -path_delay $delay -group_path_count 1]]
    dict set figures slice_pins $delay [worst_of [find_timing_paths -through $slice_pins -path_delay $delay -group_path_count 1]]
    dict set figures result_drain $delay [worst_of [find_timing_paths -to $result_outputs -path_delay $delay -group_path_count 1]]
    set rest {}
    foreach end [find_timing_paths -path_delay $delay -group_path_count 1] {
        if {![in_boundary_group $end]} {
            lappend rest $end
        }
    }
    dict set figures rest $delay [worst_of $rest]
}

set channel [open $log_dir/groups_${mode}_$corner.txt w]
dict for {group slacks} $figures {
    foreach delay {max min} {
        if {[dict get $slacks $delay] eq ""} {
            fail_run "no [dict get {max setup min hold} $delay] path in the group $group"
        }
    }
    set line [format "flat_timing: %s %s group %s setup %.1f hold %.1f" $mode $corner $group \
        [dict get $slacks max] [dict get $slacks min]]
    puts $line
    puts $channel $line
}
close $channel

# Every path is in some group, so the groups' worst must be the overall worst.
foreach {delay overall} [list max $setup min $hold] {
    set worst [tcl::mathfunc::min {*}[lmap group [dict keys $figures] {dict get $figures $group $delay}]]
    if {abs($worst - $overall) > 0.05} {
        fail_run "the groups' worst [dict get {max setup min hold} $delay] slack $worst is not the overall $overall"
    }
}
set basis [expr {$propagated ? "propagated clocks" : "ideal clocks"}]
if {[info exists ::env(FLAT_ESTIMATED)] && $::env(FLAT_ESTIMATED) ne ""} {
    append basis ", parasitics of [join $::env(FLAT_ESTIMATED) { and }] estimated from placement"
}
set passed [expr {$setup >= 0 && $hold >= 0}]
puts [format "%s flat_timing %s %s: WNS %.1f ps, TNS %.1f ps, worst hold %.1f ps (%s, %d drivers without parasitics)" \
    [expr {$passed ? "PASS" : "FAIL"}] $mode $corner $setup $total $hold $basis $unannotated]
exit [expr {$passed ? 0 : 1}]

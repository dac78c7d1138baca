source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/gemv_slice/setup.tcl

load_kit SS
load_netlist
run_hook floorplan

# OUTLINE
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $core_margin $die_width [expr {$die_height - $core_margin}]] -site $kit_site
source $kit_dir/openRoad/make_tracks.tcl

# MACROS
proc find_macros {master pattern count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != $count} {
        error "floorplan: expected $count $master matching $pattern, found [llength $found]"
    }
    return [lsort -dictionary $found]
}

proc place_sram {name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

lassign $sram_wide wide_master wide_width wide_height
lassign $sram_narrow narrow_master narrow_width narrow_height
set middle_y [snap_down [expr {($die_height - $wide_height) / 2}] $grid_step]

# Chunk tables on the far edge, top and bottom, pins east into the far strip.
lassign [find_macros $narrow_master $chunk_pattern 2] chunk_0 chunk_1
place_sram $chunk_0 0 [snap_down [expr {$die_height - $narrow_height}] $grid_step] MY
place_sram $chunk_1 0 $grid_step MY

# Stream buffers back to back east of the far strip, each with its pins toward
# its own strip: the first toward the far strip, the second toward the fetch.
set stream_x [expr {$narrow_width + $far_strip}]
lassign [find_macros $wide_master $stream_pattern 2] stream_0 stream_1
place_sram $stream_0 $stream_x $middle_y R0
place_sram $stream_1 [expr {$stream_x + $wide_width}] $middle_y MY

# Accumulator nearest the column, pins west toward the MAC array.
set accumulator [find_macros $wide_master $accumulator_pattern 1]
place_sram $accumulator [expr {$die_width - $port_strip - $wide_width}] $middle_y R0

# SCAN FLOPS
swap_scan_flops scan_en
connect_gate_test_enables scan_en

# TAPS
tapcell -distance $tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
# Rails on M1 and M2, straps on M5, which is also where the engine connects.
connect_supplies
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_sram_grid $macro_halo
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# PINS
set grouped [interface_bits [concat {*}$pin_groups]]
set ungrouped [lmap bit [interface_bits *] {expr {$bit in $grouped ? [continue] : $bit}}]
if {[llength $ungrouped]} {
    error "floorplan: ports outside the pin groups: $ungrouped"
}
set pin_count [llength $grouped]
set pin_span [expr {($pin_count - 1) * $pin_step + ([llength $pin_groups] - 1) * $pin_group_gap}]
set position [track_below $pin_layer [expr {($die_height + $pin_span) / 2}]]
foreach group $pin_groups {
    set position [place_pin_row [interface_bits $group] right $pin_layer $position $pin_step]
    set position [expr {$position - $pin_group_gap + $pin_step}]
}

report_utilization 2_floorplan
save_stage 2_floorplan

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/gemv_engine/setup.tcl

load_kit SS
load_netlist
run_hook floorplan

# OUTLINE
set slice_lef [[ord::get_db] findMaster $slice_master]
set slice_width [expr {double([$slice_lef getWidth]) / [ord::microns_to_dbu 1]}]
set slice_height [expr {double([$slice_lef getHeight]) / [ord::microns_to_dbu 1]}]
set die_width [expr {2 * $slice_width + 2 * $slice_gap + $column_width}]
set die_height [expr {2 * $slice_height + $channel}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $core_margin $die_width [expr {$die_height - $core_margin}]] -site $kit_site
source $kit_dir/openRoad/make_tracks.tcl

proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# The slices reach the die's edge, outside the core, where place_macro refuses them.
proc place_block {name x y orientation} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    $inst setOrient $orientation
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
}

# SLICES
set slices [instances_of $slice_master]
if {[llength $slices] != 4} {
    error "floorplan: expected 4 $slice_master, found [llength $slices]"
}
foreach slice $slices {
    if {![regexp {([0-3])$} $slice -> index]} {
        error "floorplan: no slice number in $slice"
    }
    lassign [dict get $slice_places $index] side row orientation
    set x [expr {$side eq "west" ? 0 : $die_width - $slice_width}]
    set y [expr {$row eq "south" ? 0 : $slice_height + $channel}]
    place_block $slice $x $y $orientation
}

# ACTIVATION BANKS
set column_x [expr {$slice_width + $slice_gap}]
set banks [instances_of $bank_master]
if {[llength $banks] != 8} {
    error "floorplan: expected 8 $bank_master, found [llength $banks]"
}
set middle_strip [expr {$column_width - 2 * $bank_side_strip - 4 * $bank_width}]
set bank_x [list \
    [expr {$column_x + $bank_side_strip}] \
    [expr {$column_x + $bank_side_strip + $bank_width}] \
    [expr {$column_x + $bank_side_strip + 2 * $bank_width + $middle_strip}] \
    [expr {$column_x + $bank_side_strip + 3 * $bank_width + $middle_strip}]]
set bank_y [list \
    [snap_down [expr {$die_height - $core_margin - $north_band - $bank_height}] $grid_step] \
    [snap_up [expr {$core_margin + $south_band}] $grid_step]]
foreach bank $banks index {0 1 2 3 4 5 6 7} {
    set orientation [expr {$index % 2 ? "MY" : "R0"}]
    place_block $bank [lindex $bank_x [expr {$index % 4}]] [lindex $bank_y [expr {$index / 4}]] $orientation
}

# SCAN FLOPS
swap_scan_flops scan_en
connect_gate_test_enables scan_en

# TAPS
tapcell -distance $tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
# The vias of M6 to M7 and M8 to M9 are spread out to keep the kit's cut spacing.
connect_supplies
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
dict for {layer strap} $grid {
    lassign $strap width pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
define_pdn_grid -name slices -voltage_domains CORE -macro -cells [list $slice_master] \
    -grid_over_boundary -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid slices -layers {M5 M6}
add_sram_grid $macro_halo
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# PINS
# First pin of a row running down, centred on a position
proc centred_start {layer count step centre} {
    track_below $layer [expr {$centre + ($count - 1) * $step / 2.0}]
}

set channel_centre [expr {$slice_height + $channel / 2.0}]
set bits [interface_bits $west_pins]
place_pin_row $bits left $side_pin_layer [centred_start $side_pin_layer [llength $bits] $side_pin_step $channel_centre] $side_pin_step
set bits [interface_bits $east_pins]
place_pin_row $bits right $side_pin_layer [centred_start $side_pin_layer [llength $bits] $side_pin_step $channel_centre] $side_pin_step

lassign $end_pin_window window_west window_east
foreach {edge ports} [list top $north_pins bottom $south_pins] {
    set bits [interface_bits $ports]
    set span [expr {([llength $bits] - 1) * $end_pin_step}]
    if {$span > $window_east - $window_west} {
        error "floorplan: [llength $bits] pins on the $edge edge leave the column"
    }
    set start [track_below $end_pin_layer [expr {($window_west + $window_east - $span) / 2}]]
    place_pin_row $bits $edge $end_pin_layer $start $end_pin_step
}

set grouped [interface_bits [concat $west_pins $east_pins $north_pins $south_pins]]
set ungrouped [lmap bit [interface_bits *] {expr {$bit in $grouped ? [continue] : $bit}}]
if {[llength $ungrouped]} {
    error "floorplan: ports without an edge: $ungrouped"
}

report_utilization 2_floorplan
save_stage 2_floorplan

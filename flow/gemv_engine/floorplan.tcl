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

# BLOCK FEEDS
# The drop analysis draws a slice's current at the middle of each of its M5 supply
# straps, which are too narrow to carry it along to the vias of the top's M6. Each
# strap therefore gets a stack at its middle: a pad on M6, a bar on M7 that runs
# into the net's M8 strap beside the slice's centre line, and the cut arrays
# between them. VSS has the M8 strap below the line and VDD the one above it.

# Via of an array of cuts, centred on its origin, with metal boxes of the given
# size on the layers below and above
proc feed_via {name cut columns rows pitch_x pitch_y cut_x cut_y below below_size above above_size} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set via [$block findVia $name]
    if {$via ne "NULL"} {
        return $via
    }
    set via [odb::dbVia_create $block $name]
    foreach {layer size} [list $below $below_size $above $above_size] {
        lassign $size width height
        odb::dbBox_create $via [$tech findLayer $layer] \
            [ord::microns_to_dbu [expr {-$width / 2.0}]] [ord::microns_to_dbu [expr {-$height / 2.0}]] \
            [ord::microns_to_dbu [expr {$width / 2.0}]] [ord::microns_to_dbu [expr {$height / 2.0}]]
    }
    set x0 [expr {-($columns - 1) * $pitch_x / 2.0}]
    set y0 [expr {-($rows - 1) * $pitch_y / 2.0}]
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set x [expr {$x0 + $column * $pitch_x}]
            set y [expr {$y0 + $row * $pitch_y}]
            odb::dbBox_create $via [$tech findLayer $cut] \
                [ord::microns_to_dbu [expr {$x - $cut_x / 2.0}]] [ord::microns_to_dbu [expr {$y - $cut_y / 2.0}]] \
                [ord::microns_to_dbu [expr {$x + $cut_x / 2.0}]] [ord::microns_to_dbu [expr {$y + $cut_y / 2.0}]]
        }
    }
    return $via
}

# Cuts that fit a side, at a pitch, with a margin at each end
proc cut_count {side cut pitch margin} {
    return [expr {int(($side - 2 * $margin - $cut) / $pitch + 1e-6) + 1}]
}

proc add_block_feeds {master pad_width pad_height feed_gap bar_overlap} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [ord::microns_to_dbu 1]
    set m6 [$tech findLayer M6]
    set m7 [$tech findLayer M7]

    # Cuts keep the deck's 45 nm spacing. The 0.12 um M5 strap takes two columns.
    set pitch 0.078
    set v5 [feed_via block_feed_v5 V5 2 [cut_count $pad_height 0.032 $pitch 0.03] 0.072 $pitch 0.024 0.032 \
        M5 [list 0.12 $pad_height] M6 [list $pad_width $pad_height]]
    set v6 [feed_via block_feed_v6 V6 [cut_count $pad_width 0.032 $pitch 0.03] [cut_count $pad_height 0.032 $pitch 0.03] \
        $pitch $pitch 0.032 0.032 M6 [list $pad_width $pad_height] M7 [list $pad_width $pad_height]]
    set v7 [feed_via block_feed_v7 V7 [cut_count $pad_width 0.032 $pitch 0.03] [cut_count $bar_overlap 0.032 $pitch 0.03] \
        $pitch $pitch 0.032 0.032 M7 [list $pad_width $bar_overlap] M8 [list $pad_width $bar_overlap]]

    set half_width [expr {round($pad_width * $dbu / 2)}]
    set half_height [expr {round($pad_height * $dbu / 2)}]
    set gap [expr {round($feed_gap * $dbu / 2)}]
    set overlap [expr {round($bar_overlap * $dbu)}]
    set stacks 0
    foreach inst [$block getInsts] {
        set cell [$inst getMaster]
        if {[$cell getName] ne $master} {
            continue
        }
        set box [$inst getBBox]
        set orientation [$inst getOrient]
        if {$orientation ni {R0 MY}} {
            error "floorplan: no feeds for [$inst getName] in $orientation"
        }
        set mirrored [expr {$orientation eq "MY"}]
        foreach net_name {VDD VSS} side {1 -1} {
            set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
            foreach mpin [[$cell findMTerm $net_name] getMPins] {
                foreach shape [$mpin getGeometry] {
                    if {[[$shape getTechLayer] getName] ne "M5"} {
                        continue
                    }
                    set middle [expr {([$shape xMin] + [$shape xMax]) / 2}]
                    set x [expr {$mirrored ? [$box xMax] - $middle : [$box xMin] + $middle}]
                    set y [expr {[$box yMin] + ([$shape yMin] + [$shape yMax]) / 2}]

                    # Pad on M6, bar on M7 from the pad into the feed strap
                    odb::dbSBox_create $wire $m6 [expr {$x - $half_width}] [expr {$y - $half_height}] \
                        [expr {$x + $half_width}] [expr {$y + $half_height}] STRIPE
                    set bar_start [expr {$y - $side * $half_height}]
                    set bar_end [expr {$y + $side * ($gap + $overlap)}]
                    odb::dbSBox_create $wire $m7 [expr {$x - $half_width}] [expr {min($bar_start, $bar_end)}] \
                        [expr {$x + $half_width}] [expr {max($bar_start, $bar_end)}] STRIPE

                    odb::dbSBox_create $wire $v5 $x $y STRIPE
                    odb::dbSBox_create $wire $v6 $x $y STRIPE
                    odb::dbSBox_create $wire $v7 $x [expr {$y + $side * ($gap + $overlap / 2)}] STRIPE
                    incr stacks
                }
            }
        }
    }
    puts "block feeds: $stacks stacks on $master"
}

# POWER GRID
# The vias of M6 to M7 and M8 to M9 are spread out to keep the kit's cut spacing.
connect_supplies
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
dict for {layer strap} $grid {
    lassign $strap width pitch offset spacing
    set pair [expr {$spacing eq "" ? {} : [list -spacing $spacing]}]
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset {*}$pair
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
add_block_feeds $slice_master {*}$feed_pad $feed_gap $feed_overlap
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

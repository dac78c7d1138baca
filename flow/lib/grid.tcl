# SUPPLY NETS
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    set_voltage_domain -name CORE -power VDD -ground VSS
}

# SRAM GRID
# The SRAMs have their supply as M4 bars across the whole macro. The M5 straps of
# the core grid run over them and drop a via onto every bar they cross.
proc add_sram_grid {halo} {
    define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} \
        -grid_over_boundary -halo [list $halo $halo $halo $halo]
    add_pdn_connect -grid sram -layers {M4 M5}
}

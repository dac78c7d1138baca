# The detailed router moves placed neighbours of the nets it routes, so every
# start cell is fixed while it runs.
proc route_fixed {before drc_file} {
    set fixed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend fixed $inst
        }
    }
    set drc [route_edits $before $drc_file]
    foreach inst $fixed {
        $inst setPlacementStatus PLACED
    }
    return $drc
}

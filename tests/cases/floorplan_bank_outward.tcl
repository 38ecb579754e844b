# ==============================================================================
# floorplan_bank_outward.tcl  A west bank SRAM turned to face the edge
# ==============================================================================

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256" && [$inst getOrient] eq "MY"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        break
    }
}

# ==============================================================================
# placed_open_supply.tcl  One cell with its VDD pin left open
# ==============================================================================

foreach inst [[ord::get_db_block] getInsts] {
    set pin [$inst findITerm VDD]
    if {$pin ne "NULL" && ![[$inst getMaster] isBlock]} {
        $pin disconnect
        break
    }
}

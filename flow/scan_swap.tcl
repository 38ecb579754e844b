# ==============================================================================
# scan_swap.tcl  Plain flops to scan flops
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_design 2_pdn

set block [ord::get_db_block]
set db [ord::get_db]

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# DFFHQN and SDFH share CLK, D and QN, so a swap keeps every functional wire.
# The scan flop takes the plain flop's name, place and placement group. SE
# joins scan_en at once, and SI stays open until the chains are stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach {plain twin} $cells(scan) {
    set twin_of($plain) [$db findMaster $twin]
}
foreach inst [$block getInsts] {
    set plain_master [[$inst getMaster] getName]
    if {![info exists twin_of($plain_master)]} continue
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block $twin_of($plain_master) "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "Swapped $swapped flops to scan flops"

# Every flop must have a scan twin by now.
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && [$inst findITerm SE] eq "NULL"
        && ![string match ICG* [$master getName]]} {
        lappend plain "[$inst getName] ([$master getName])"
    }
}
if {[llength $plain]} {
    error "flops without a scan twin: [lrange $plain 0 9]"
}

global_connect
run_hook scan_swap
save_stage 3_scan

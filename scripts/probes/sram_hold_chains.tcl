# ==============================================================================
# sram_hold_chains.tcl  Hold buffer chains in front of the slice's SRAM inputs
# ==============================================================================
# Run with the router on a routed slice (RESULTS_DIR=<build>/wcb_slice/pnr).
# Prints the loads of every hold-buffer-driven SRAM input net (NETS) and how
# many SRAM input nets sit behind a chain of each depth (DEPTH)
# (runs/slice_budget.rst, section 10).

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS_DIR)/final.odb
set block [ord::get_db_block]
set stats [dict create]
set seen [dict create]
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    foreach it [$inst getITerms] {
        if {![$it isInputSignal]} continue
        set net [$it getNet]
        if {$net eq "NULL"} continue
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set drv [$net getFirstOutput]
        if {$drv eq "NULL"} continue
        set dname [[$drv getInst] getName]
        if {![string match hold* $dname]} continue
        set kinds {}
        foreach s [$net getITerms] {
            if {[$s isOutputSignal]} continue
            set m [[$s getInst] getMaster]
            if {[string match fakeram* [$m getName]]} { lappend kinds sram } elseif {[$m isSequential]} { lappend kinds "flop:[[$s getMTerm] getName]" } else { lappend kinds "logic:[$m getName]" }
        }
        set key [join [lsort -unique $kinds] ,]
        dict incr stats $key
        # chain of hold buffers behind it
    }
}
dict for {k v} $stats { puts "NETS $v $k" }
# Depth of hold chains driving SRAM pins
set depths [dict create]
foreach name [dict keys $seen] {
    set net [$block findNet $name]
    set d 0
    while {1} {
        set drv [$net getFirstOutput]
        if {$drv eq "NULL"} break
        set inst [$drv getInst]
        if {![string match hold* [$inst getName]]} break
        incr d
        set in ""
        foreach it [$inst getITerms] { if {[$it isInputSignal]} { set in [$it getNet] } }
        if {$in eq "" || $in eq "NULL"} break
        set net $in
    }
    dict incr depths $d
}
dict for {k v} $depths { puts "DEPTH $k $v" }

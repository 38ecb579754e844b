# ==============================================================================
# hold_buffers.tcl  Hold buffers of a layout by path class
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl

set stage $::env(STAGE)
set database $results/$stage.odb
if {![file readable $database]} {
    error "missing $database"
}
read_db $database
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

proc plain_buffer {master} {
    if {[$master isSequential] || [$master isBlock]} { return 0 }
    set inputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} { incr inputs }
    }
    expr {$inputs == 1 && [regexp {^(BUF|HB)} [$master getName]]}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} { return [$iterm getNet] }
    }
    return NULL
}

# ------------------------------------------------------------------------------
# Ends served and source
# ------------------------------------------------------------------------------

# The ends that a buffer serves are found forward through buffers and up to
# three gates, and its source backward through buffers. Each end is one of
# port, scan, sram, data (a register's D or another pin) or logic, which is
# a gate beyond the search.
proc ends_of {inst} {
    set kinds {}
    set pending [list [list [output_net $inst] 0]]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net depth
        if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                dict set kinds [expr {[string match scan_out* [$bterm getName]] ? "scan" : "port"}] 1
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [$load getMaster]
            if {[$master isBlock]} {
                dict set kinds sram 1
            } elseif {[$master isSequential]} {
                dict set kinds [expr {[[$iterm getMTerm] getName] eq "SI" ? "scan" : "data"}] 1
            } elseif {[plain_buffer $master]} {
                lappend pending [list [output_net $load] $depth]
            } elseif {$depth < 3} {
                lappend pending [list [output_net $load] [expr {$depth + 1}]]
            } else {
                dict set kinds logic 1
            }
        }
    }
    dict keys $kinds
}

proc source_of {inst} {
    for {set step 0} {$step < 1000} {incr step} {
        set net [input_net $inst]
        if {$net eq "NULL"} { return none }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [expr {[string match scan_in* [$bterm getName]] ? "scan_port" : "port"}]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return none }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} { return sram }
        if {[$master isSequential]} { return register }
        if {![plain_buffer $master]} { return logic }
    }
    error "no source found behind [$inst getName]"
}

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

set classes {scan "scan shift" sram "SRAM pins" output "port outputs" input "port inputs" internal "internal functional"}
set counts [dict create]
set masters [dict create]
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} { incr cell_count }
    if {![regexp {^hold\d+$} [$inst getName]]} continue
    set ends [ends_of $inst]
    set from [source_of $inst]
    if {"scan" in $ends || $from eq "scan_port"} {
        set class scan
    } elseif {"sram" in $ends} {
        set class sram
    } elseif {"port" in $ends} {
        set class output
    } elseif {$from eq "port"} {
        set class input
    } else {
        set class internal
    }
    dict incr counts $class
    dict incr masters "$class [$master getName]"
}

set total [tcl::mathop::+ 0 {*}[dict values $counts]]
if {$total == 0} {
    error "no hold buffers (hold<N>) in $database"
}

set listing [open $reports/${stage}_hold_buffers.txt w]
foreach channel [list stdout $listing] {
    puts $channel [format "%-22s %8s %7s" Class Buffers Share]
    foreach {class title} $classes {
        set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
        puts $channel [format "%-22s %8d %6.1f%%" $title $count [expr {100.0 * $count / $total}]]
    }
    puts $channel [format "%-22s %8d %6.1f%% of %d cells" Total $total [expr {100.0 * $total / $cell_count}] $cell_count]
    foreach key [lsort [dict keys $masters]] {
        puts $channel [format "  %-40s %6d" $key [dict get $masters $key]]
    }
}
close $listing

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
if {$block eq "NULL"} {
    error "no design in $database"
}
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Level
# ------------------------------------------------------------------------------

# The hard blocks of the slice are its SRAMs, and those of the top are the
# slices, whose scan pins carry the top's chains.
switch -- $design {
    wcb_slice {
        set block_masters {fakeram*}
        set classes {scan "scan shift" block "SRAM pins" input "port inputs" output "port outputs" internal "internal functional"}
    }
    wcb_top {
        set block_masters {wcb_slice}
        set classes {scan "scan hops" block "slice input pins" input "port inputs" output "port outputs" internal "internal functional"}
    }
    default {
        error "no path classes for level $design"
    }
}

proc known_block {master} {
    foreach pattern $::block_masters {
        if {[string match $pattern [$master getName]]} { return 1 }
    }
    return 0
}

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

proc value_of {values key default} {
    expr {[dict exists $values $key] ? [dict get $values $key] : $default}
}

proc master_area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}

# ------------------------------------------------------------------------------
# Ends served and source
# ------------------------------------------------------------------------------

# The ends that a buffer serves are found forward through buffers and up to
# three gates, and its source backward through buffers. Each end is one of
# port, scan, block (an SRAM or slice input), data (a register's D or another
# pin), logic (a gate beyond the search) or unknown (a hard block of another
# level).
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
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                if {![known_block $master]} {
                    dict set kinds unknown 1
                } elseif {[string match scan_in* $pin]} {
                    dict set kinds scan 1
                } else {
                    dict set kinds block 1
                }
            } elseif {[$master isSequential]} {
                dict set kinds [expr {$pin eq "SI" ? "scan" : "data"}] 1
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
        if {[$master isBlock]} {
            if {![known_block $master]} { return unknown }
            return [expr {[string match scan_out* [[$driver getMTerm] getName]] ? "scan_block" : "block"}]
        }
        if {[$master isSequential]} { return register }
        if {![plain_buffer $master]} { return logic }
    }
    error "no source found behind [$inst getName]"
}

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

# A buffer that serves both a scan end and a functional end is counted as
# scan, and one that serves a block pin and a port as a block pin.
set counts [dict create]
set areas [dict create]
set masters [dict create]
set cell_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match CORE* [$master getType]] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
        incr cell_count
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
    if {![regexp {^hold\d+$} [$inst getName]]} continue

    set ends [ends_of $inst]
    set from [source_of $inst]
    if {"unknown" in $ends || $from eq "unknown"} {
        error "cannot place [$inst getName]: it reaches a hard block that is not one of $block_masters"
    }
    if {"scan" in $ends || $from in {scan_port scan_block}} {
        set class scan
    } elseif {"block" in $ends} {
        set class block
    } elseif {"port" in $ends} {
        set class output
    } elseif {$from eq "port"} {
        set class input
    } elseif {[llength $ends] && $from ne "none"} {
        set class internal
    } else {
        error "cannot place [$inst getName]: ends {$ends}, source $from"
    }

    set area [master_area $master]
    dict incr counts $class
    dict set areas $class [expr {[value_of $areas $class 0.0] + $area}]
    dict incr masters [list $class [$master getName]]
}

set total [tcl::mathop::+ 0 {*}[dict values $counts]]
if {$total == 0} {
    error "no hold buffers (hold<N>) in $database"
}
set total_area [tcl::mathop::+ 0.0 {*}[dict values $areas]]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set listing [open $reports/${stage}_hold_buffers.txt w]
foreach channel [list stdout $listing] {
    puts $channel "$design $database"
    puts $channel [format "%-22s %8s %7s %10s %7s" Class Buffers Share "Area um2" Share]
    foreach {class title} $classes {
        set count [value_of $counts $class 0]
        set area [value_of $areas $class 0.0]
        puts $channel [format "%-22s %8d %6.1f%% %10.2f %6.1f%%" $title $count [expr {100.0 * $count / $total}] \
            $area [expr {100.0 * $area / $total_area}]]
    }
    puts $channel [format "%-22s %8d %7s %10.2f" Total $total "" $total_area]
    puts $channel [format "Level cells %d (%.2f um2), of which hold buffers %.1f%% by count and %.1f%% by area" \
        $cell_count $cell_area [expr {100.0 * $total / $cell_count}] [expr {100.0 * $total_area / $cell_area}]]
    puts $channel ""
    puts $channel [format "%-22s %-26s %8s %10s" Class Master Buffers "Area um2"]
    foreach {class title} $classes {
        foreach key [lsort [dict keys $masters [list $class *]]] {
            set count [dict get $masters $key]
            set master [[ord::get_db] findMaster [lindex $key 1]]
            puts $channel [format "%-22s %-26s %8d %10.2f" $title [lindex $key 1] $count [expr {$count * [master_area $master]}]]
        }
    }
}
close $listing

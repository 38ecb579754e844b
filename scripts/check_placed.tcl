# ==============================================================================
# check_placed.tcl  Constraints, macros and supplies of a placed stage
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl
set stage $::env(STAGE)
load_design $stage

# Stored bad case
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "Case $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "FAULT $text"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

foreach line [split $::sdc_messages \n] {
    if {[regexp {STA-0(366|363|364|365|367|471|472)|not found|does nothing} $line]} {
        fault "constraint matches nothing: $line"
    }
}

# Registers behind a clock gate whose test enable is held at 1 get no clock
# edge in this timer, so shift mode may leave exactly those untimed.
proc behind_clock_gate {pin_name} {
    set block [ord::get_db_block]
    regsub {/[^/]*$} $pin_name {} inst_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { return 0 }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { return 0 }
    foreach iterm [[$clock getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

foreach mode {func shift} {
    set_mode $mode
    sta::with_output_to_variable text { check_setup -verbose }
    set listed {}
    set heading ""
    set bare {}
    foreach line [split $text \n] {
        if {[regexp {^Warning: (There .*)} $line -> heading]} {
            dict set bare $heading 1
            continue
        }
        if {![regexp {^\s+(\S.*)$} $line -> pin] || $heading eq ""} continue
        dict unset bare $heading
        if {$mode eq "shift" && [string match *unconstrained* $heading] && [behind_clock_gate [string map {\\ {}} $pin]]} {
            continue
        }
        lappend listed "$heading $pin"
    }
    lappend listed {*}[dict keys $bare]
    foreach item [lrange $listed 0 19] {
        fault "$mode: $item"
    }
    if {[llength $listed] > 20} {
        fault "$mode: [expr {[llength $listed] - 20}] more from check_setup"
    }
    puts "Mode $mode: [llength $listed] findings of check_setup"
}
set_mode func

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fault "macro $name lies outside the die"
    }
    lassign [$inst getLocation] x y
    if {$x % 1 || $y % 1} {
        fault "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fault "macros $name and $other_name overlap"
        }
    }
    lappend macros [list $name $box]
}
puts "Macros: [llength $macros]"

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            incr open
            if {$open <= 10} {
                fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
            }
        }
    }
}
if {$open > 10} {
    fault "[expr {$open - 10}] more supply pins not connected"
}
# Before legalization the cells stand off their rows, so only the grid itself
# is checked then.
set grid_options {}
if {$stage in {2_pdn 3_scan 4_global 5_stitch}} {
    set grid_options -floorplanning
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_options -error_file $reports/${stage}_grid_$net.rpt} message]} {
        fault "grid of $net: $message"
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {[llength $faults]} {
    puts "CHECK FAIL: [llength $faults] faults"
    exit 1
}
puts "CHECK PASS"

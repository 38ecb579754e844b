# ==============================================================================
# flat_timing.tcl  Both routed levels linked and timed as one
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl

set mode          $::env(FLAT_MODE)
set corner        $::env(FLAT_CORNER)
set block         $::env(FLAT_BLOCK)
set top_netlist   $::env(FLAT_TOP_NETLIST)
set top_spef      $::env(FLAT_TOP_SPEF)
set block_netlist $::env(FLAT_BLOCK_NETLIST)
set block_spef    $::env(FLAT_BLOCK_SPEF)

foreach file [list $top_netlist $top_spef $block_netlist $block_spef] {
    if {![file readable $file]} {
        error "missing $file"
    }
}

set out [open $::env(FLAT_REPORT) w]
proc section {title} {
    puts $::out "== $title"
}

# ------------------------------------------------------------------------------
# Link
# ------------------------------------------------------------------------------

# The block is linked from its own routed netlist, so no timing view of it is
# read, and every copy keeps its cells and wires.
load_libraries [list $corner]
read_verilog $top_netlist
read_verilog $block_netlist
link_design -hier $design

set copies {}
set empty_copies {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $block} {
        lappend copies [get_full_name $cell]
        if {![get_property $cell is_hierarchical]} {
            lappend empty_copies [get_full_name $cell]
        }
    }
}

set leaf_count [dict create top 0]
foreach copy $copies {
    dict set leaf_count $copy 0
}
set unlinked 0
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    set name [get_full_name $cell]
    if {[get_property $cell liberty_cell] eq ""} {
        if {[incr unlinked] <= 10} {
            puts $out "unlinked cell $name ([get_property $cell ref_name])"
        }
    }
    set level [lindex [split $name /] 0]
    if {![dict exists $leaf_count $level]} {
        set level top
    }
    dict incr leaf_count $level
}

section link
puts $out "link copies [llength $copies] unlinked $unlinked"
dict for {level count} $leaf_count {
    puts $out "link cells $level $count"
}
if {[llength $empty_copies]} {
    close $out
    error "copies not linked to the $block netlist: $empty_copies"
}

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------

# Both files are the sign-off command's own extraction at the session's
# corner. The router's extraction is not read, because it prices the clock
# tree and the spine wires lighter than sign-off does.
# Parasitics come before the constraints, because the port budgets are taken
# from the mean clock arrival when the constraints are read. All files are read
# again afterwards for the output loads that the constraints set. The top's
# file must never be read alone after the others, since it would drop the
# block's part of every net that crosses a block pin.
proc read_level_parasitics {} {
    read_spef $::top_spef
    foreach copy $::copies {
        read_spef -path $copy $::block_spef
    }
}

set ::clock_tree_built 1
read_level_parasitics

read_sdc $::env(CONSTRAINTS_DIR)/$design.$mode.sdc

# The block's own derates on library cells (its SRAMs have only a typical
# view) hold inside every copy, while its port constraints do not apply.
set block_sdc [open $::env(CONSTRAINTS_DIR)/$block.$mode.sdc]
while {[gets $block_sdc line] >= 0} {
    if {[regexp {^\s*set_timing_derate\s.*get_lib_cells} $line]} {
        eval $line
    }
}
close $block_sdc

set_propagated_clock [all_clocks]
read_level_parasitics

if {[info exists ::env(FLAT_EXTRA)] && $::env(FLAT_EXTRA) ne ""} {
    puts "Extra constraints $::env(FLAT_EXTRA)"
    source $::env(FLAT_EXTRA)
}

# A driver without parasitics counts only where its net has loads, because
# an SRAM output left open has no wire.
section parasitics
sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set missing 0
set partial 0
set kind ""
foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (unannotated|partially)} $line -> count what]} {
        set kind $what
        continue
    }
    set name [string trim $line]
    if {$name eq "" || $kind eq ""} continue
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set driver [get_ports -quiet $name]
    }
    set net [expr {$driver eq "" ? {} : [get_nets -quiet -of_objects $driver]}]
    if {$net eq ""} continue
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {![llength $loads]} continue
    if {$kind eq "unannotated"} {
        incr missing
    } else {
        incr partial
    }
    if {$missing + $partial <= 10} {
        puts $out "parasitics $kind $name"
    }
}
puts $out "parasitics unannotated $missing partial $partial"

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

proc count_failing {side} {
    sta::with_output_to_variable text {
        report_checks -path_delay $side -slack_max 0 -format end -group_path_count 1000000 -endpoint_path_count 1
    }
    return [regexp -all {VIOLATED} $text]
}

foreach {check side} {setup max hold min} {
    section $check
    set worst [worst_slack -$side]
    if {abs($worst) > 1e6} {
        puts $out "$check none"
        continue
    }
    puts $out [format "%s worst %.1f tns %.1f failing %d" $check $worst \
        [total_negative_slack -$side] [count_failing $side]]
    sta::with_output_to_variable text {
        report_checks -path_delay $side -format end -group_path_count 10 -endpoint_path_count 1 \
            -sort_by_slack -digits 1
    }
    puts $out $text
    sta::with_output_to_variable text {
        report_checks -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
            -sort_by_slack -fields {net capacitance slew fanout} -digits 1
    }
    puts $out $text
}

# ------------------------------------------------------------------------------
# Clock arrival
# ------------------------------------------------------------------------------

# Each sink's arrival is taken midway between its early and late arrival, as
# the port budgets take it, so the 5% derates do not widen the spread. The
# latest late arrival is given beside it.
if {[info exists ::env(FLAT_CLOCK)] && $::env(FLAT_CLOCK) ne ""} {
    section insertion
    set groups {}
    set unclocked 0
    foreach sink [all_registers -rise_clock [get_clocks $::env(FLAT_CLOCK)] -clock_pins] {
        set early [get_property $sink arrival_min_rise]
        set late  [get_property $sink arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
            incr unclocked
            continue
        }
        set arrival [expr {($early + $late) / 2.0}]
        set name [get_full_name $sink]
        set level [lindex [split $name /] 0]
        if {$level ni $copies} {
            set level top
        }
        set kind [expr {[get_property [$sink instance] is_memory] ? "memories" : "registers"}]
        if {![dict exists $groups $level]} {
            dict set groups $level [dict create registers 0 memories 0 \
                earliest $arrival earliest_pin $name latest $arrival latest_pin $name latest_late $late]
        }
        dict with groups $level {
            incr $kind
            set latest_late [expr {max($latest_late, $late)}]
            if {$arrival < $earliest} {
                set earliest $arrival
                set earliest_pin $name
            }
            if {$arrival > $latest} {
                set latest $arrival
                set latest_pin $name
            }
        }
    }
    puts $out "insertion unclocked $unclocked"
    dict for {level group} $groups {
        dict with group {
            puts $out [format "insertion group %s registers %d memories %d earliest %.1f %s latest %.1f %s late %.1f" \
                $level $registers $memories $earliest $earliest_pin $latest $latest_pin $latest_late]
        }
    }
}

section end
close $out

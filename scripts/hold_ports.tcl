# ==============================================================================
# hold_ports.tcl  Hold of a level's port inputs at one stage, with its padding
# ==============================================================================
#
# Loads a stage as the flow's repairs see it (both corners, both modes, the
# port budgets taken on that stage's tree) and writes, for every data input
# port that matches HOLD_PORTS, the worst hold path from the port in the
# scenes FF, SS and shift_FF: its slack and the hold buffers (hold<N>) on it,
# with the delay that they add. The summary gives the spread of the slack
# and, for the padded ports, how many buffers of the worst path could go
# with every scene still at HOLD_KEEP ps or more, each buffer taken at the
# mean delay of the path's own buffers in that scene.
#
# Environment: STAGE, PARASITICS (placement, global or extracted),
# HOLD_PORTS (a regular expression), HOLD_KEEP (ps), and the flow's own.

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/backend.tcl

set stage   $::env(STAGE)
set pattern $::env(HOLD_PORTS)
set keep    $::env(HOLD_KEEP)
foreach file [list $results/$stage.odb] {
    if {![file readable $file]} {
        error "missing $file"
    }
}
if {$::env(PARASITICS) eq "extracted" && ![file readable $results/$stage.spef]} {
    error "missing $results/$stage.spef"
}

load_with_tree $stage $::env(PARASITICS)
set scenes {FF SS shift_FF}
foreach scene $scenes {
    if {$scene ni [lmap s [get_scenes] { $s name }]} {
        error "no scene $scene in the loaded design"
    }
}
set reference [expr {[llength $core_outside] == 4 ? [get_full_name [lindex $core_outside 3]] : "none"}]

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

set table [open $reports/${stage}_hold_ports.tsv w]
puts $table "port\t[join [lmap s $scenes { string cat "$s slack\t$s buffers\t$s buffer delay" }] \t]\tendpoint"
set rows {}
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {![regexp $pattern $name]} continue
    set row [list $name]
    set endpoint ""
    foreach scene $scenes {
        set ends [find_timing_paths -from $port -path_delay min -group_path_count 1 -scenes $scene]
        if {![llength $ends]} {
            error "no hold path from $name in $scene"
        }
        set end [lindex $ends 0]
        set buffers 0
        set added 0.0
        set last 0.0
        foreach point [get_property $end points] {
            set arrival [get_property $point arrival]
            if {[regexp {^hold\d+/Y$} [get_full_name [get_property $point pin]]]} {
                incr buffers
                set added [expr {$added + $arrival - $last}]
            }
            set last $arrival
        }
        lappend row [get_property $end slack] $buffers $added
        set endpoint [get_full_name [get_property $end endpoint]]
    }
    lappend rows $row
    puts $table "[join $row \t]\t$endpoint"
}
close $table
if {![llength $rows]} {
    error "no input port matches $pattern"
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

proc spread {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    format "%.1f / %.1f / %.1f" [lindex $sorted 0] [lindex $sorted [expr {$count / 2}]] [lindex $sorted end]
}

set padded 0
set buffers 0
set removable 0
foreach row $rows {
    lassign [lrange $row 1 3] slack count added
    if {$count == 0} continue
    incr padded
    incr buffers $count
    set spare $count
    foreach {slack count added} [lrange $row 1 end] {
        if {$count == 0} continue
        set each [expr {$added / $count}]
        set spare [expr {min($spare, int(floor(($slack - $keep) / $each)))}]
    }
    incr removable [expr {max($spare, 0)}]
}

set summary [open $reports/${stage}_hold_ports.txt w]
foreach channel [list stdout $summary] {
    puts $channel "$design $stage ($::env(PARASITICS) parasitics), ports matching $pattern: [llength $rows]"
    puts $channel "port budgets refer to $reference"
    set index 1
    foreach scene $scenes {
        puts $channel [format "%-9s hold slack min / median / max %s ps" $scene [spread [lmap row $rows { lindex $row $index }]]]
        incr index 3
    }
    puts $channel "padded ports $padded, hold buffers on their worst paths $buffers"
    puts $channel "buffers that could go with every scene at $keep ps or more: $removable"
}
close $summary

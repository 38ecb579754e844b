# ==============================================================================
# port_window.tcl  Setup slack of a routed level's port paths
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl

set database $::env(PORT_DATABASE)
set spef     $::env(PORT_SPEF)
set corner   $::env(PORT_CORNER)
set count    $::env(PORT_PATHS)

foreach file [list $database $spef] {
    if {![file readable $file]} {
        error "missing $file"
    }
}

set out [open $::env(PORT_REPORT) w]
set detail [open $::env(PORT_DETAIL) w]
proc section {title} {
    puts $::out "== $title"
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

load_libraries [list $corner]
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "no design in $database"
}

section design
puts $out "design [$block getName] cells [llength [$block getInsts]]"
puts $out "database $database"
puts $out "parasitics $spef"

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------

# The SPEF is read before the constraints, because the port budgets count
# from the mean clock arrival, which is taken when the constraints are read.
# It is read again afterwards for the output loads that they set.
set ::clock_tree_built 1
read_spef $spef
read_sdc $::env(CONSTRAINTS_DIR)/$design.func.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# A driver without parasitics counts only where its net has loads, because
# an SRAM output left open has no wire.
section parasitics
sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set missing 0
set partial 0
set kind ""
foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (unannotated|partially)} $line -> found what]} {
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
}
puts $out "unannotated $missing partial $partial"

# ------------------------------------------------------------------------------
# Port paths
# ------------------------------------------------------------------------------

# One path per end, so the narrowest paths name different registers or
# ports. The clock port starts no data path and is left out.
foreach {side option ports} [list inputs -from [all_inputs -no_clocks] outputs -to [all_outputs]] {
    section $side
    set ends [find_timing_paths $option $ports -path_delay max -group_path_count 1000000 \
        -endpoint_path_count 1 -sort_by_slack]
    puts $out "ends [llength $ends]"
    foreach end [lrange $ends 0 [expr {$count - 1}]] {
        sta::with_output_to_variable text { sta::report_path_ends [list $end] }
        puts $detail $text
        set budget none
        regexp -line {^\s*(-?[\d.]+)\s+-?[\d.]+\s+[v^]?\s*(input|output) external delay} $text -> budget
        puts $out [format "path %.2f %s %s %s" [get_property $end slack] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] $budget]
    }
}

section end
close $detail
close $out

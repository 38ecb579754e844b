# ==============================================================================
# kit_swap.tcl  Banned cells swapped to their replacements for timing
# ==============================================================================

# Sourced into a timing session after its design is linked. Each banned
# instance takes the replacement master on its own place and wires, so the
# session times the swaps' own delay and pin load.
source $::env(KIT_DONT_USE)

set swapped 0
foreach {banned target} $kit(replacement) {
    set instances [get_cells -quiet -hierarchical -filter "ref_name == $banned"]
    if {![llength $instances]} continue
    set master [get_lib_cells -quiet */$target]
    if {![llength $master]} {
        error "replacement $target of $banned is not loaded"
    }
    foreach instance $instances {
        replace_cell $instance [lindex $master 0]
        incr swapped
    }
    puts [format "swap %-28s %-28s %7d" $banned $target [llength $instances]]
}
puts "swap total $swapped"

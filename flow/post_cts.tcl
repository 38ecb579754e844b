# ==============================================================================
# post_cts.tcl  Setup and hold repair on the built tree
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/backend.tcl
load_with_tree 8_cts placement

# ------------------------------------------------------------------------------
# Scan order
# ------------------------------------------------------------------------------

if {[info exists scan(order_by_leaf)] && $scan(order_by_leaf)} {
    source $::env(FLOW_DIR)/scan_order.tcl
    read_parasitics 8_cts placement
}

# ------------------------------------------------------------------------------
# Dead buffers
# ------------------------------------------------------------------------------

# Scan stitching moved the scan outputs off their tie buffers, which still
# drive nets named after the ports. Such buffers drive nothing and go, so
# that no written netlist gives a port a second driver.
set block [ord::get_db_block]
proc single_input {master} {
    set inputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND CLOCK}} {
            incr inputs
        }
    }
    expr {$inputs == 1 && ![$master isSequential] && ![$master isBlock]}
}

set removed 0
foreach inst [$block getInsts] {
    if {![single_input [$inst getMaster]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            set used 1
        }
    }
    if {$used} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        $iterm disconnect
        if {[$iterm isOutputSignal] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
    incr removed
}
puts "Removed $removed buffers without loads"

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Sign-off wants a buffer or inverter between every switching port and the
# logic. Outputs that still come straight from a register or a gate, such as
# the ends of the scan chains, and inputs that reach a gate or a register, get
# a buffer of their own. Clock and case-analysis ports are left alone.
set held [list {*}$pins(clock) scan_en]
set buffered 0
set kept {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $held || [$net getSigType] in {POWER GROUND}} continue
    if {[$bterm getIoType] eq "OUTPUT"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        if {[single_input [[$driver getInst] getMaster]]} {
            lappend kept [$driver getInst]
            continue
        }
        insert_buffer -buffer_cell $post_cts(port_buffer) -load_pins [get_ports [$bterm getName]] \
            -buffer_name port_buffer -net_name port_net
        incr buffered
    } elseif {[$bterm getIoType] eq "INPUT"} {
        set logic 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![single_input $master]} {
                set logic 1
            }
        }
        if {!$logic} {
            foreach iterm [$net getITerms] {
                lappend kept [$iterm getInst]
            }
            continue
        }
        insert_buffer -buffer_cell $post_cts(port_buffer) -net [$net getName] \
            -buffer_name port_buffer -net_name port_net
        incr buffered
    }
}
puts "Buffered $buffered ports"

# The repairs after this one keep every port buffer, and the buffers and
# inverters that already stood alone at a port and so got no port buffer.
# Setup repair otherwise takes out those that no hold buffer follows, and the
# port then meets logic.
set port_buffers [get_cells -quiet port_buffer*]
if {[llength $port_buffers]} {
    set_dont_touch $port_buffers
}
foreach inst [lsort -unique $kept] {
    $inst setDoNotTouch 1
}
puts "Kept [llength [lsort -unique $kept]] buffers that stand alone at a port"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)

set setup_options [list -setup -setup_margin $post_cts(setup_margin)]
set hold_options  [list -hold -hold_margin $post_cts(hold_margin) -max_buffer_percent $post_cts(hold_buffers)]
run_hook post_cts
repair_timing {*}$setup_options
repair_timing {*}$hold_options

detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

estimate_parasitics -placement
write_summary 9_post_cts
save_stage 9_post_cts

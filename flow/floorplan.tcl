# ==============================================================================
# floorplan.tcl  Outline, rows, macros, taps and pins
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

load_libraries {SS FF}
foreach lef $lef_files {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $design
load_constraints {SS FF}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

proc snap {value step} {
    expr {round(ceil($value / $step - 1e-9)) * $step}
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "Cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]

set margin $floorplan(margin)
if {[llength $floorplan(die)]} {
    lassign $floorplan(die) die_width die_height
} elseif {$floorplan(style) eq "block"} {
    # Core from utilization and aspect
    set core_area [expr {($cell_area + $macro_area) / ($floorplan(utilization) / 100.0)}]
    set core_height [expr {sqrt($core_area / $floorplan(aspect))}]
    set core_width [expr {$core_area / $core_height}]
    set die_width  [snap [expr {$core_width + 2 * $margin}] $floorplan(x_step)]
    set die_height [snap [expr {$core_height + 2 * $margin}] $floorplan(y_step)]
} else {
    # Columns of blocks about the spine. Channels round down so that none is
    # wider than asked, and margins and the spine round up.
    set master [[ord::get_db] findMaster $floorplan(block_master)]
    set block_width  [expr {[$master getWidth] / double($dbu)}]
    set block_height [expr {[$master getHeight] / double($dbu)}]
    set columns $floorplan(columns)
    set margin_x  [expr {ceil($floorplan(edge_margin) / $floorplan(x_step) - 1e-9) * $floorplan(x_step)}]
    set channel_x [expr {floor($floorplan(channel) / $floorplan(x_step) + 1e-9) * $floorplan(x_step)}]
    set margin_y  [expr {ceil($floorplan(edge_margin) / $floorplan(y_step) - 1e-9) * $floorplan(y_step)}]
    set spine_y   [expr {ceil($floorplan(spine) / $floorplan(y_step) - 1e-9) * $floorplan(y_step)}]
    set die_width  [expr {2 * $margin_x + $columns * $block_width + ($columns - 1) * $channel_x}]
    set die_height [expr {2 * $margin_y + 2 * $block_height + $spine_y}]
}
puts [format "Die %.3f x %.3f um, aspect %.2f" $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
wire_values

set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/$floorplan(macro_script)

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Halos as hard blockages
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set llx [expr {max($core_llx, [$box xMin] / double($dbu) - $macro(halo))}]
    set lly [expr {max($core_lly, [$box yMin] / double($dbu) - $macro(halo))}]
    set urx [expr {min($core_urx, [$box xMax] / double($dbu) + $macro(halo))}]
    set ury [expr {min($core_ury, [$box yMax] / double($dbu) + $macro(halo))}]
    create_blockage -region [list $llx $lly $urx $ury] -inst [$inst getName]
}

if {[info exists floorplan(region_script)]} {
    source $::env(FLOW_DIR)/$floorplan(region_script)
}

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------

# Rows cut a halo short of macros
tapcell \
    -distance 25 \
    -tapcell_master $cells(tap) \
    -endcap_master $cells(tap) \
    -halo_width_x $macro(halo) \
    -halo_width_y $macro(halo)

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc port_sort_key {name} {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
        return [list $base $index]
    }
    return [list $name -1]
}

# Patterns take * and ?, and brackets stand for themselves.
proc ports_of_group {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[$bterm getSigType] in {POWER GROUND}} continue
            if {[string match [string map {[ \\[ ] \\]} $pattern] $name] && $name ni $names} {
                lappend matched [list {*}[port_sort_key $name] $name]
            }
        }
        foreach entry [lsort -integer -index 1 [lsort -index 0 $matched]] {
            lappend names [lindex $entry 2]
        }
    }
    return $names
}

# Pins of one stretch of an edge, group after group, on every second track at
# least and spread over the stretch where there is room. With several layers
# the pins take them in turn. A hole {from to} is left free for a pin placed
# by hand.
proc place_pin_row {edge layers from to groups gap {hole {}}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set track 0
    foreach layer $layers {
        set track [expr {max($track, [[[ord::get_db_tech] findLayer $layer] getPitch] / double($dbu) / [llength $layers])}]
    }
    set hole_width [expr {[llength $hole] ? [lindex $hole 1] - [lindex $hole 0] : 0}]
    set count 0
    foreach {group patterns} $groups {
        incr count [llength [ports_of_group $patterns]]
    }
    set gaps [expr {([llength $groups] / 2 - 1) * $gap + $hole_width}]
    set pitch [expr {max(2, floor((abs($to - $from) - $gaps) / $count / $track)) * $track}]
    set span [expr {$count * $pitch + $gaps}]
    set direction [expr {$to >= $from ? 1 : -1}]
    set position [expr {round((($from + $to) / 2.0 - $direction * $span / 2.0) / $track) * $track}]
    set die_x [expr {[[$block getDieArea] xMax] / double($dbu)}]
    set die_y [expr {[[$block getDieArea] yMax] / double($dbu)}]
    set placed 0
    foreach {group patterns} $groups {
        foreach name [ports_of_group $patterns] {
            if {$hole_width > 0 && $position >= [lindex $hole 0] && $position <= [lindex $hole 1]} {
                set position [expr {round([lindex $hole [expr {$direction > 0}]] / $track) * $track + $direction * $pitch}]
            }
            switch $edge {
                bottom { set location [list $position 0] }
                top    { set location [list $position $die_y] }
                left   { set location [list 0 $position] }
                right  { set location [list $die_x $position] }
            }
            set layer [lindex $layers [expr {$placed % [llength $layers]}]]
            place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
            set position [expr {$position + $direction * $pitch}]
            incr placed
        }
        set position [expr {round(($position + $direction * $gap) / $track) * $track}]
    }
    puts [format "Pins on %s %s: %d at %.3f um, span %.1f um" $edge $layers $count $pitch $span]
}

source $::env(FLOW_DIR)/$floorplan(pin_script)

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

report_design_area
run_hook floorplan
save_stage 1_floorplan

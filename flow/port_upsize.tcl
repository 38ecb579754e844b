# ==============================================================================
# port_upsize.tcl  Stronger buffers on output ports short of setup
# ==============================================================================

# Port buffers are dont_touch from the post-tree stage, so that no repair
# takes one out, and so no repair can size one either. An output whose setup
# at the slow corner the repairs leave under the level's margin gets the
# level's stronger output buffer in place of its port buffer. The caller
# legalizes it and routes the nets returned again.

proc upsize_slow_output_buffers {scene margin_ps master_name} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set changed [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {![string match port_buffer* [$inst getName]]} continue
        if {[[$inst getMaster] getName] eq $master_name} continue
        sta::with_output_to_variable text {
            report_checks -path_delay max -scenes $scene -to [get_ports [$bterm getName]] -format slack_only -digits 2
        }
        set values [regexp -all -inline {\-?[0-9]+\.[0-9]+} $text]
        if {![llength $values]} continue
        set slack [tcl::mathfunc::min {*}$values]
        if {$slack >= $margin_ps} continue
        set old [[$inst getMaster] getName]
        $inst setDoNotTouch 0
        if {![replace_cell [$inst getName] $master_name]} {
            error "[$inst getName] could not take $master_name"
        }
        $inst setDoNotTouch 1
        puts [format "Output %s: setup %.1f ps at %s, port buffer %s from %s to %s" \
            [$bterm getName] $slack $scene [$inst getName] $old $master_name]
        dict set changed [$inst getName] $inst
    }
    return $changed
}

# Nets of the given cells, for the router
proc cell_nets {cells} {
    set nets {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets $net
            }
        }
    }
    return $nets
}

# ==============================================================================
# wire_values.tcl  laypnr wire estimates from the extraction rules
# ==============================================================================

# Once laypnr has read the extraction rules, its estimates foretell its
# extraction. A later set_wire_rc drops them, so the tree stage calls this
# hook again after its own clock wire values.
if {[info exists ::wires(rules)] && $::wires(rules)} {
    set_extraction_rules_file $::platform/rcx_patterns.rules
}

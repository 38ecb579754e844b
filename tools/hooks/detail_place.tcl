# ==============================================================================
# detail_place.tcl  laypnr options for electrical repair
# ==============================================================================

# scan_en is under case analysis in both modes, and laypnr leaves such a
# port's loads unbuffered unless told. -case_ports gives it its tree.
lappend repair_options -case_ports

# ==============================================================================
# picture.tcl  Small picture of a routed level
# ==============================================================================

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
save_image -width 800 $::env(IMAGE)

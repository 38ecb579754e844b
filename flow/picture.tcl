# ==============================================================================
# picture.tcl  Small picture of a routed level
# ==============================================================================

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
# The M9 supply straps cover the whole top, so the picture leaves them out
# to show the cells, the spine and the wiring below.
save_image -width 800 -display_option {Layers/M9 false} $::env(IMAGE)

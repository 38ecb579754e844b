# ==============================================================================
# layout_picture.tcl  Picture of a placed or routed level for the documents
# ==============================================================================

# Run in OpenROAD with QT_QPA_PLATFORM=offscreen:
#   openroad -no_splash -exit scripts/layout_picture.tcl
# with DEF (the layout), IMAGE (the PNG to write), optional LEFS (extra
# abstracts, such as the slice's at the top) and RESOLUTION (um per pixel).

set platform $::env(FLOW_HOME)/platforms/asap7/lef
set resolution 0.25
if {[info exists ::env(RESOLUTION)]} {
    set resolution $::env(RESOLUTION)
}

# Technology, cells and macros
read_lef $platform/asap7_tech_1x_201209.lef
read_lef $platform/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/fakeram_256x128.lef
read_lef $platform/fakeram7_64x256.lef
if {[info exists ::env(LEFS)]} {
    foreach lef $::env(LEFS) {
        read_lef $lef
    }
}

# Picture
read_def $::env(DEF)
save_image -resolution $resolution $::env(IMAGE)

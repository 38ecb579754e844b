# ==============================================================================
# setup.tcl  Libraries, modes, corners and wires for every stage
# ==============================================================================

set design   $::env(DESIGN)
set results  $::env(RESULTS_DIR)
set reports  $::env(REPORTS_DIR)
set platform $::env(PLATFORM_DIR)
file mkdir $results $reports

source $::env(FLOW_DIR)/$design.tcl
set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Hooks and saves
# ------------------------------------------------------------------------------

# A hook holds the commands that only one router knows. The stage runs
# without it where none is given.
proc run_hook {name} {
    if {![info exists ::env(FLOW_HOOKS)]} { return }
    set hook [file join $::env(FLOW_HOOKS) $name.tcl]
    if {[file exists $hook]} {
        puts "Hook $name"
        uplevel #0 [list source $hook]
    }
}

# Database and DEF, since OpenROAD can't read every router's database
proc save_stage {name} {
    write_db  $::results/$name.odb
    write_def $::results/$name.def
    puts "Saved $name"
}

# ------------------------------------------------------------------------------
# Libraries by corner
# ------------------------------------------------------------------------------

# The SRAMs have one typical view, which every corner reads.
set lib_dir $platform/lib/NLDM
set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x256.lib]

# LVT first, then SLVT for combinational cells. SLVT sequential cells are not
# read at all, so no step can choose one.
proc corner_libs {corner} {
    set files {}
    foreach {family date} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        set name asap7sc7p5t_${family}_LVT_${corner}_nldm_$date.lib
        lappend files [lindex [glob $::lib_dir/$name $::lib_dir/$name.gz] 0]
    }
    foreach {family date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        lappend files $::lib_dir/asap7sc7p5t_${family}_SLVT_${corner}_nldm_$date.lib.gz
    }
    lappend files {*}$::macro_libs
    if {[info exists ::env(BLOCK_VIEWS)]} {
        lappend files {*}[glob $::env(BLOCK_VIEWS)/*_$corner.lib]
    }
    return $files
}

set lef_files [list \
    $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram_256x128.lef \
    $platform/lef/fakeram7_64x256.lef]
if {[info exists ::env(BLOCK_VIEWS)]} {
    lappend lef_files {*}[glob $::env(BLOCK_VIEWS)/*.lef]
}

# ------------------------------------------------------------------------------
# Loading
# ------------------------------------------------------------------------------

proc load_libraries {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [corner_libs $corner] {
            read_liberty -corner $corner $file
        }
    }
}

# Modes func and shift each get every corner loaded, so repairs see
# functional setup and the hold of the shift paths together. Messages of the
# constraints are kept for the checks.
proc load_constraints {corners} {
    utl::redirectStringBegin
    read_sdc -mode func  $::env(CONSTRAINTS_DIR)/$::design.func.sdc
    read_sdc -mode shift $::env(CONSTRAINTS_DIR)/$::design.shift.sdc
    set ::sdc_messages [utl::redirectStringEnd]
    puts -nonewline $::sdc_messages
    foreach corner $corners {
        define_scene shift_$corner -mode shift -liberty [corner_libs $corner]
    }
    set_mode func
}

proc load_design {stage {corners {SS FF}}} {
    load_libraries $corners
    read_db $::results/$stage.odb
    load_constraints $corners
    wire_values
}

# ------------------------------------------------------------------------------
# Wires and cells
# ------------------------------------------------------------------------------

proc wire_values {} {
    source $::platform/setRC.tcl
    # M8 and M9 carry power only, and get the extraction rules' resistance so
    # that grid analysis can run.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_routing_layers -signal $::route(signal_layers) -clock $::route(clock_layers)
    set_dont_use $::cells(dont_use)
    run_hook wire_values
}

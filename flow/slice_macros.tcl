# ==============================================================================
# slice_macros.tcl  Data banks and directory SRAM of the slice
# ==============================================================================

# Each SRAM keeps its pins on its west edge in R0. The lower SRAM of a stack
# is flipped so that the read data of both meet at the middle of the stack.

# Flipped SRAMs move up by half an M4 track, so that their pins stay on the
# tracks as those of upright ones do.
proc place_sram {inst x y orientation} {
    set x [expr {floor($x / 0.054 + 1e-6) * 0.054}]
    set y [expr {round($y / 2.16) * 2.16}]
    if {$orientation in {MX R180}} {
        set y [expr {$y + 0.024}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    puts [format "  %-50s %-6s %8.3f %8.3f" [$inst getName] $orientation $x $y]
}

set directory {}
set data {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] \
        $macro(dir_master)  { lappend directory $inst } \
        $macro(data_master) { lappend data $inst }
}
if {[llength $directory] != 1 || [llength $data] != 4} {
    error "expected one directory SRAM and four data SRAMs, found [llength $directory] and [llength $data]"
}

# Banks by instance name, two SRAMs each, the first by name at the bottom.
foreach bank {0 1} {
    set banks($bank) {}
    foreach inst $data {
        if {[string match $macro(bank$bank) [string map {\\ {}} [$inst getName]]]} {
            lappend banks($bank) [$inst getName]
        }
    }
    set banks($bank) [lsort -dictionary $banks($bank)]
    if {[llength $banks($bank)] != 2} {
        error "bank $bank pattern $macro(bank$bank) matches [llength $banks($bank)] SRAMs"
    }
}

set data_width  [expr {[[[lindex $data 0] getMaster] getWidth] / double($dbu)}]
set data_height [expr {[[[lindex $data 0] getMaster] getHeight] / double($dbu)}]
set lower_y [expr {$core_lly + $macro(port_band)}]
set upper_y [expr {$lower_y + $data_height + $macro(stack_gap)}]

puts "Macro placement"
place_sram [[ord::get_db_block] findInst [lindex $banks(0) 0]] $core_llx $lower_y R180
place_sram [[ord::get_db_block] findInst [lindex $banks(0) 1]] $core_llx $upper_y MY
place_sram [[ord::get_db_block] findInst [lindex $banks(1) 0]] [expr {$core_urx - $data_width}] $lower_y MX
place_sram [[ord::get_db_block] findInst [lindex $banks(1) 1]] [expr {$core_urx - $data_width}] $upper_y R0

set directory [lindex $directory 0]
set dir_width [expr {[[$directory getMaster] getWidth] / double($dbu)}]
set dir_x [expr {($core_llx + $core_urx - $dir_width) / 2.0 + $macro(dir_offset)}]
place_sram $directory $dir_x $lower_y MX

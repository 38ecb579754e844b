# ==============================================================================
# ir_estimate.tcl  Static IR drop of the top's grid before routing
# ==============================================================================

# An estimate for comparing grids, run in OpenROAD on a DEF: each slice draws
# its share of power on its M6 supply pins, and the grid is fed at the bump
# points that flow/bump_sources.tcl wrote for the same M9 straps. On a placed
# DEF, IR_POWER may name a table of instance powers (a header line, then
# instance and cell names first and the total in watts last, tab separated)
# for the top's own cells; without it they draw nothing. Sign-off's ir check
# remains the judge.
#
# Environment: IR_DEF, IR_LEFS, IR_SOURCES (bump_sources.toml), IR_NET,
# IR_SLICE_MW (power of one slice), IR_OUT (folder for the reports), and
# IR_POWER where given.

foreach var {IR_DEF IR_LEFS IR_SOURCES IR_NET IR_SLICE_MW IR_OUT} {
    if {![info exists ::env($var)]} { error "ir_estimate: $var is not set" }
}
set net_name $::env(IR_NET)
file mkdir $::env(IR_OUT)

foreach lef $::env(IR_LEFS) { read_lef $lef }
read_def $::env(IR_DEF)

# Sheet resistance in ohm a square: the platform's per-micron wire values
# times each layer's minimum width, and M7's for M8 and M9, which the
# platform leaves without. Vias in ohm a cut.
set sheet {
    M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
    V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
}
set tech [ord::get_db_tech]
dict for {layer ohms} $sheet {
    set tl [$tech findLayer $layer]
    if {$tl eq "NULL"} { error "ir_estimate: no layer $layer" }
    $tl setResistance $ohms
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet $net_name]
if {$net eq "NULL"} { error "ir_estimate: no net $net_name" }
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

# Slices draw their power; nothing else does.
set slices 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "wcb_slice"} {
        psm::set_inst_power $inst [sta::cmd_scene] [expr {$::env(IR_SLICE_MW) * 1e-3}]
        incr slices
    }
}
if {$slices != 8} { error "ir_estimate: found $slices slices, expected 8" }
set loaded 0
if {[info exists ::env(IR_POWER)]} {
    set table [open $::env(IR_POWER)]
    gets $table
    while {[gets $table line] >= 0} {
        set fields [split $line "\t"]
        if {[llength $fields] < 3} { error "ir_estimate: cannot read '$line'" }
        set watts [lindex $fields end]
        if {![string is double -strict $watts]} { error "ir_estimate: cannot read '$line'" }
        if {$watts <= 0 || [lindex $fields 1] eq "wcb_slice"} continue
        set name [lindex $fields 0]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
        if {$inst eq "NULL"} { error "ir_estimate: no instance $name" }
        psm::set_inst_power $inst [sta::cmd_scene] $watts
        incr loaded
    }
    close $table
    if {$loaded == 0} { error "ir_estimate: no power read from $::env(IR_POWER)" }
}

# Bump points of the net, 1.6 um squares on M9.
set text [read [open $::env(IR_SOURCES)]]
if {![regexp "sources\\.$net_name = \\\[(.*?)\\\]\\s*\n" $text -> body]} {
    error "ir_estimate: no sources.$net_name in $::env(IR_SOURCES)"
}
set points [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $body]
if {[llength $points] < 3} { error "ir_estimate: no points for $net_name" }

# The solver feeds a net at its pins: the grid's own pins become wires and
# the bump points become the pins.
set wire [odb::dbSWire_create $net ROUTED]
foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $bpin
    }
}
set bterm [lindex [$net getBTerms] 0]
if {$bterm eq ""} { set bterm [odb::dbBTerm_create $net ir_bumps] }
set bpin [odb::dbBPin_create $bterm]
set m9 [$tech findLayer M9]
set half [expr {int(0.8 * $dbu)}]
set count 0
foreach {- x y} $points {
    set cx [expr {int(round($x * $dbu))}]
    set cy [expr {int(round($y * $dbu))}]
    odb::dbBox_create $bpin $m9 [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
    incr count
}
$bpin setPlacementStatus FIRM
puts "ir_estimate: $net_name fed at $count points, $slices slices at $::env(IR_SLICE_MW) mW, $loaded other instances"

analyze_power_grid -net $net_name -enable_em \
    -voltage_file $::env(IR_OUT)/$net_name.voltage.csv -em_outfile $::env(IR_OUT)/$net_name.current.csv

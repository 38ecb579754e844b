# ==============================================================================
# clock_trunk.tcl  laypnr layers of the clock trunk nets
# ==============================================================================

# laypnr keeps clock nets to the clock layers only where they reach no clock
# pin, and a clock gate's pin counts as one. set_net_routing holds the trunk
# nets that the tree stage found to the clock layers in every later router.
set_net_routing -layers $::route(clock_layers) $::trunk_nets
puts "Clock layers $::route(clock_layers) on [llength $::trunk_nets] trunk nets"

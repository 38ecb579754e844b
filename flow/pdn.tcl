# ==============================================================================
# pdn.tcl  Power grid
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_design 1_floorplan

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/$pdn(script)

pdngen
run_hook pdn
save_stage 2_pdn

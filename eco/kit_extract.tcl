# ==============================================================================
# kit_extract.tcl  Parasitics of a routed level from given rules
# ==============================================================================

foreach name {KIT_DATABASE KIT_RULES} {
    if {![file readable $::env($name)]} {
        error "missing $::env($name)"
    }
}
file mkdir [file dirname $::env(KIT_SPEF)]

read_db $::env(KIT_DATABASE)
extract_parasitics -ext_model_file $::env(KIT_RULES)
write_spef $::env(KIT_SPEF)

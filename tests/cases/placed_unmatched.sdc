# ==============================================================================
# placed_unmatched.sdc  An exception that names a port the slice lacks
# ==============================================================================

# No such port exists, so this false path matches nothing.
set_false_path -from [get_ports no_such_port]

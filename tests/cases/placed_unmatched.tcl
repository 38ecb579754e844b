# ==============================================================================
# placed_unmatched.tcl  Reads a constraint that matches nothing
# ==============================================================================

utl::redirectStringBegin
read_sdc -mode func [file join [file dirname [info script]] placed_unmatched.sdc]
append ::sdc_messages [utl::redirectStringEnd]

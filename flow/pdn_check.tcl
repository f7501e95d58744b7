# ==============================================================================
# pdn_check.tcl  Supply connections after the grid
# ==============================================================================

source [file join [file dirname [info script]] checks.tcl]

check_supplies pdn 0

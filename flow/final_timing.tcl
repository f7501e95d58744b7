# ==============================================================================
# final_timing.tcl  Routed timing with one corner loaded
# ==============================================================================

# With both corners in one session a forwarded or divided clock mixes their
# latencies, so each corner is read in a session of its own, as at sign-off.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] cts_report.tcl]
source [file join [file dirname [info script]] extract.tcl]

read_db $::env(RESULTS_DIR)/6_final.odb

# the sign-off's extraction, not the platform's nominal 6_final.spef
set corner $::env(CORNERS)
read_spef [write_corner_spefs $::env(RESULTS_DIR)/6_final_$corner $corner]

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

report_closure 6_final_$corner

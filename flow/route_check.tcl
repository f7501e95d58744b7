# ==============================================================================
# route_check.tcl  Violation count after detailed route
# ==============================================================================

set violations 0
set report_file $::env(REPORTS_DIR)/5_route_drc.rpt
if {[file exists $report_file]} {
    set report [open $report_file]
    set violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}
puts "route_check: $violations violations after detailed route"

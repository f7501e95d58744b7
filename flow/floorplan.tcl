# ==============================================================================
# floorplan.tcl  Constraint checks and scan flops after floorplan
# ==============================================================================

source [file join [file dirname [info script]] checks.tcl]

# ------------------------------------------------------------------------------
# Constraint checks
# ------------------------------------------------------------------------------

read_sdc_strict $::env(FLOW_SDC)
check_constrained floorplan

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

# scan_replace crashes once the power grid is built, so every flop is swapped
# for its scan twin here. The open scan pins count as unconstrained until the
# chains are stitched after global placement.
scan_replace

set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SCE] ne "NULL" && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
puts "floorplan: $scan_flops scan flops"

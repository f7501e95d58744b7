# ==============================================================================
# outline.tcl  Frozen core and die, utilization against them
# ==============================================================================

# synthesized area, SRAMs included
set report [open $::env(REPORTS_DIR)/synth_stat.txt]
set chip_area ""
foreach line [split [read $report] "\n"] {
    if {[regexp {Chip area for module '\\?([^']+)': ([0-9.eE+]+)} $line -> module area] && $module eq $::env(DESIGN_NAME)} {
        set chip_area $area
    }
}
close $report
if {$chip_area eq ""} {
    error "outline: no chip area in synth_stat.txt"
}

# SRAM area from their LEF
set block [ord::get_db_block]
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
set cell_area [expr {$chip_area - $macro_area}]

# The outline was frozen with the RTL at a 3:2 core sized for 52%
# utilization. Later RTL changes keep it and only move the utilization.
set site_width 0.48
set row_height 3.78
set core_width $::env(CORE_WIDTH_UM)
set core_height $::env(CORE_HEIGHT_UM)

# Margins of whole sites and rows keep the rows on the routing grid, since
# a row is nine Metal1 tracks tall. The margin along y is the smaller one,
# so the die keeps the 3:2 outline too.
set margin_x [expr {ceil($::env(DIE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(DIE_MARGIN) / $::env(CORE_ASPECT) / $row_height) * $row_height}]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [format "%.2f %.2f %.2f %.2f" 0 0 \
    [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]

puts [format "outline: cells %.0f um2, SRAMs %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ==============================================================================
# pin_place.tcl  Pin sides by interface, in the gaps between SRAM pairs
# ==============================================================================

set block [ord::get_db_block]
set die [$block getDieArea]
set halo [ord::microns_to_dbu $::env(SRAM_HALO)]

# ------------------------------------------------------------------------------
# Gaps between the SRAM pairs
# ------------------------------------------------------------------------------

set die_middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set die_middle_y [expr {([$die yMin] + [$die yMax]) / 2}]

set north_gap [list [$die xMin] [$die xMax]]
set south_gap [list [$die xMin] [$die xMax]]
set west_gap  [list [$die yMin] [$die yMax]]
set east_gap  [list [$die yMin] [$die yMax]]

proc narrow {gap_name low high} {
    upvar $gap_name gap
    set gap [list [expr {max([lindex $gap 0], $low)}] [expr {min([lindex $gap 1], $high)}]]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
        continue
    }
    set box [$inst getBBox]
    set north [expr {[$box yMin] > $die_middle_y}]
    set west  [expr {[$box xMax] < $die_middle_x}]
    set side [expr {$north ? "north_gap" : "south_gap"}]
    if {$west} {
        narrow $side [expr {[$box xMax] + $halo}] [lindex [set $side] 1]
    } else {
        narrow $side [lindex [set $side] 0] [expr {[$box xMin] - $halo}]
    }
    set side [expr {$west ? "west_gap" : "east_gap"}]
    if {$north} {
        narrow $side [lindex [set $side] 0] [expr {[$box yMin] - $halo}]
    } else {
        narrow $side [expr {[$box yMax] + $halo}] [lindex [set $side] 1]
    }
}

proc region {edge gap} {
    lassign $gap low high
    return [format "%s:%.2f-%.2f" $edge [ord::dbu_to_microns $low] [ord::dbu_to_microns $high]]
}

proc ports {args} {
    set names {}
    foreach pattern $args {
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
            }
        }
    }
    return $names
}

# ------------------------------------------------------------------------------
# Pin regions
# ------------------------------------------------------------------------------

set_io_pin_constraint -region [region left   $west_gap]  -pin_names [ports comp_*]
set_io_pin_constraint -region [region right  $east_gap]  -pin_names [ports ycc_*]
set_io_pin_constraint -region [region top    $north_gap] -pin_names [ports m_axi_*]
set_io_pin_constraint -region [region bottom $south_gap] -pin_names \
    [ports s_axil_* irq rst_n lite_rst_n scan_*]

# clock roots in the middle of the south edge
set clock_gap [list [expr {$die_middle_x - [ord::microns_to_dbu 20]}] [expr {$die_middle_x + [ord::microns_to_dbu 20]}]]
set_io_pin_constraint -region [region bottom $clock_gap] -pin_names [ports clk lite_clk]

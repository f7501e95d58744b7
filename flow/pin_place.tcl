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
            if {[string match $pattern [$bterm getName]] && ![dict exists $::reference [$bterm getName]]} {
                lappend names [$bterm getName]
            }
        }
    }
    return $names
}

# ------------------------------------------------------------------------------
# Pins of the reference views
# ------------------------------------------------------------------------------

# The outline and the pins are frozen: a release replaces the last one in
# the chip only if every pin keeps its layer and shape. Each signal pin of
# the reference LEF abstract is placed where that abstract has it, and
# place_pins then moves none of them. Run full-7, whose pins the regions
# below alone placed, moved 364 of them after the area recovery changed the
# cell placement. The regions below hold only a port that the reference
# lacks, since place_pins aborts on a region of fixed pins.
proc reference_pins {path} {
    set input [open $path rb]
    set text [zlib gunzip [read $input]]
    close $input
    set pins [dict create]
    set name ""
    foreach line [split $text \n] {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            PIN {
                set name [lindex $words 1]
                set layer ""
            }
            LAYER {
                set layer [lindex $words 1]
            }
            RECT {
                if {$name ne "" && $layer ne "" && ![dict exists $pins $name]} {
                    dict set pins $name [list $layer {*}[lrange $words 1 4]]
                }
            }
            END {
                if {[lindex $words 1] eq $name} {
                    set name ""
                }
            }
        }
    }
    return $pins
}

set placed 0
set ::reference [dict create]
dict for {name shape} [reference_pins $::env(PIN_REFERENCE_LEF)] {
    if {[$block findBTerm $name] eq "NULL" || $name in {VDD VSS}} {
        continue
    }
    dict set ::reference $name $shape
    lassign $shape layer x0 y0 x1 y1
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    incr placed
}
puts "pin_place: $placed pins placed as in $::env(PIN_REFERENCE_LEF)"

# ------------------------------------------------------------------------------
# Pin regions
# ------------------------------------------------------------------------------

proc constrain {region names} {
    if {[llength $names]} {
        set_io_pin_constraint -region $region -pin_names $names
    }
}

constrain [region left   $west_gap]  [ports comp_*]
constrain [region right  $east_gap]  [ports ycc_*]
constrain [region top    $north_gap] [ports m_axi_*]
constrain [region bottom $south_gap] [ports s_axil_* irq rst_n lite_rst_n scan_*]

# clock roots in the middle of the south edge
set clock_gap [list [expr {$die_middle_x - [ord::microns_to_dbu 20]}] [expr {$die_middle_x + [ord::microns_to_dbu 20]}]]
constrain [region bottom $clock_gap] [ports clk lite_clk]

# ==============================================================================
# checks.tcl  Stop-the-flow checks shared by the hooks
# ==============================================================================

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Reads the SDC again with object queries that fail on an empty match. Each
# pattern of a query is tried alone, because a list with one stale name
# still returns the others.
proc read_sdc_strict {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::loose_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set options {}
            set patterns {}
            for {set i 0} {$i < [llength $args]} {incr i} {
                set word [lindex $args $i]
                if {$word in {-filter -of_objects -hsc}} {
                    lappend options $word [lindex $args [incr i]]
                } elseif {[string match -* $word]} {
                    lappend options $word
                } else {
                    lappend patterns {*}$word
                }
            }
            if {"-quiet" ni $options} {
                if {[llength $patterns] == 0} {
                    set patterns [list {}]
                }
                foreach pattern $patterns {
                    set words [expr {$pattern eq "" ? $options : [concat $options [list $pattern]]}]
                    if {[llength [::loose_QUERY {*}$words]] == 0} {
                        error "SDC: QUERY $words matches nothing"
                    }
                }
            }
            return [::loose_QUERY {*}$args]
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::loose_$query ::$query
    }
    if {$failed} {
        utl::error FLW 901 $message
    }
}

# Fails on any finding of check_setup: unconstrained endpoints, unclocked
# registers, loops, clock conflicts.
proc check_constrained {stage} {
    utl::teeStringBegin
    check_setup -verbose
    set findings [string trim [utl::teeStringEnd]]
    if {$findings ne ""} {
        utl::error FLW 902 "$stage: check_setup is not clean"
    }
    puts "$stage: check_setup clean"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Every macro is placed and fixed, inside the core, on the site and row grid,
# and clear of the others.
proc check_macro_positions {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    set errors {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend errors "$name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend errors "$name lies outside the core"
        }
        set x [$box xMin]
        set y [$box yMin]
        if {($x - [$core xMin]) % $site_width != 0 || ($y - [$core yMin]) % $row_height != 0 ||
            $x % $grid != 0 || $y % $grid != 0} {
            lappend errors "$name is off the placement grid at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend errors "$name overlaps $other"
            }
        }
        lappend boxes $name $box
    }
    if {[llength $boxes] == 0} {
        lappend errors "no macro found"
    }
    foreach error $errors {
        puts "macro check: $error"
    }
    if {[llength $errors]} {
        utl::error FLW 903 "illegal macro positions"
    }
    puts "macro check: [expr {[llength $boxes] / 2}] macros legal"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

# Every supply pin of every instance is on a net, and each supply net is one
# connected grid that reaches its pins. Before placement only the macros
# are held to the grid.
proc check_supplies {stage {placed 1}} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                if {$open < 20} {
                    puts "$stage: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
                }
                incr open
            }
        }
    }
    if {$open} {
        utl::error FLW 904 "$stage: $open supply pins are not connected"
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            if {$placed} {
                check_power_grid -net [$net getName]
            } else {
                check_power_grid -net [$net getName] -floorplanning
            }
        }
    }
    puts "$stage: every supply pin connected"
}

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------

# Follows the clock net back through clock gates, buffers and inverters to
# its port. A built tree with the lite_clk trim is over 20 cells deep.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getInst] getMaster]
        if {[$master findMTerm GCLK] ne "NULL"} {
            set iterm [[$driver getInst] findITerm CLK]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
            set iterm [[$driver getInst] findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

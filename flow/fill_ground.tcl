# ==============================================================================
# fill_ground.tcl  Metal fill drawn as one grounded net
# ==============================================================================

# The extraction skips the kit's fill objects, so fill reaches it only as the
# special wires of a ground net. Grounded fill loads a route more than the
# floating fill of the GDS does, which makes its timing a bound.

set ::fill_ground_net FILL_GND

# Placed cells but the fillers, one line each: name master x y orientation.
proc write_cell_list {path} {
    set output [open $path w]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
            puts $output [cell_entry $inst]
        }
    }
    close $output
}

proc cell_entry {inst} {
    return "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}

# Signal wires of every layer, and on Metal1 the outline of every cell that
# is not in the cell list as it was placed there, one line each: layer x1 y1
# x2 y2 in database units. The fill kept its spacing from the listed cells.
proc write_route_boxes {path cell_list} {
    set placed {}
    set input [open $cell_list]
    while {[gets $input line] >= 0} {
        dict set placed $line 1
    }
    close $input

    set block  [ord::get_db_block]
    set output [open $path w]
    set iterator [odb::dbWirePathItr]
    set wire_path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set count 0

    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $iterator begin $wire
        while {[$iterator getNextPath $wire_path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia]} {
                    continue
                }
                set box [$shape getBox]
                puts $output "[[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                incr count
            }
        }
    }

    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            continue
        }
        if {[dict exists $placed [cell_entry $inst]]} {
            continue
        }
        set box [$inst getBBox]
        puts $output "Metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        incr count
    }
    close $output
    return $count
}

# Draws the rectangles of a file (layer x1 y1 x2 y2) as special wires of a
# new ground net and returns their count.
proc draw_ground_fill {path} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    if {[$block findNet $::fill_ground_net] ne "NULL"} {
        utl::error FLW 960 "fill: the net $::fill_ground_net exists already"
    }
    set net [odb::dbNet_create $block $::fill_ground_net]
    $net setSpecial
    $net setSigType GROUND
    set swire [odb::dbSWire_create $net ROUTED]

    set layers {}
    set count 0
    set input [open $path]
    while {[gets $input line] >= 0} {
        if {[scan $line "%s %d %d %d %d" name x1 y1 x2 y2] != 5 || $x1 >= $x2 || $y1 >= $y2} {
            utl::error FLW 961 "fill: unreadable line '$line' in $path"
        }
        if {![dict exists $layers $name]} {
            set layer [$tech findLayer $name]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                utl::error FLW 962 "fill: $name is no routing layer"
            }
            dict set layers $name $layer
        }

        # A special wire refuses a box that is odd in both directions, so
        # such a piece loses 1 nm of its height.
        if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
            incr y2 -1
        }
        if {[odb::dbSBox_create $swire [dict get $layers $name] $x1 $y1 $x2 $y2 FILLWIRE] eq "NULL"} {
            utl::error FLW 963 "fill: $name $x1 $y1 $x2 $y2 was refused"
        }
        incr count
    }
    close $input
    return $count
}

# Raises the wire capacitance of the placement estimate (every set_wire_rc
# line of the layer file, signal and clock, each corner) by a factor, so that
# nets which a repair changes are estimated with the fill's share that the
# extraction later draws. Returns the number of lines applied.
proc scale_wire_capacitance {path factor} {
    set count 0
    set input [open $path]
    while {[gets $input line] >= 0} {
        if {[regexp {^set_wire_rc -corner (\S+) -(signal|clock) +-resistance (\S+) -capacitance (\S+)$} \
                 $line -> corner kind resistance capacitance]} {
            set_wire_rc -corner $corner -$kind -resistance $resistance \
                -capacitance [expr {$capacitance * $factor}]
            incr count
        }
    }
    close $input
    if {$count == 0} {
        utl::error FLW 965 "fill: no set_wire_rc line in $path"
    }
    return $count
}

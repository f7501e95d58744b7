# ==============================================================================
# macro_diodes.tcl  Antenna diodes at the SRAM pins and at the SRAM outputs' loads
# ==============================================================================

# In the GDS an SRAM's own wire adds to the antenna ratio of each net that
# crosses its edge, and its output drivers join a net only through the
# SRAM's own metal. check_antennas takes the gate area that the SRAM's LEF
# gives each input but leaves out the ratio of the SRAM's own wire
# (macro_antennas.tcl scales the gate areas for the ECO's antenna passes).
# An sg13g2_antennanp therefore stands beside each SRAM input and beside
# each cell input that an SRAM output drives. A diode protects a gate only
# from the metal that joins them, and the router chooses that metal. The
# guide rests on the sign-off tool's closing notes for ihp-sg13g2
# (antennas of a hardened block).
#
# protect_macro_pins adds only what is missing: a net that already has a
# diode within ::macro_diode_reach of the place keeps it. It returns the
# number of diodes added and leaves them placed for detailed_placement to
# legalize; the caller runs global_connect and detailed_placement.

set ::macro_diode_master sg13g2_antennanp
set ::macro_diode_reach  30.0

proc macro_diode_cells {net} {
    set diodes {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
            lappend diodes [$iterm getInst]
        }
    }
    return $diodes
}

# A diode of the net within reach (microns, Manhattan) of x y (database units)
proc macro_diode_within {net x y reach} {
    set reach [ord::microns_to_dbu $reach]
    foreach diode [macro_diode_cells $net] {
        lassign [$diode getLocation] dx dy
        if {abs($dx - $x) + abs($dy - $y) <= $reach} {
            return 1
        }
    }
    return 0
}

proc macro_diode_near {net x y} {
    return [macro_diode_within $net $x $y $::macro_diode_reach]
}

# The cell inputs of a net, diodes and macros left out
proc macro_output_loads {net} {
    set loads {}
    foreach load [$net getITerms] {
        set master [[$load getInst] getMaster]
        if {[$load isInputSignal] && ![$master isBlock] && [$master getType] ne "CORE_ANTENNACELL"} {
            lappend loads $load
        }
    }
    return $loads
}

# The place just outside the macro's edge in front of the pin, beyond the
# pin-side halo, in database units
proc macro_pin_front {inst iterm} {
    lassign [$iterm getAvgXY] ok x y
    set box [$inst getBBox]
    set halo [ord::microns_to_dbu [expr {$::env(SRAM_HALO_PIN) + 1.0}]]
    set height [$::macro_diode_cell getHeight]
    set edges [list \
        [expr {$y - [$box yMin]}] bottom \
        [expr {[$box yMax] - $y}] top \
        [expr {$x - [$box xMin]}] left \
        [expr {[$box xMax] - $x}] right]
    set nearest [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
    switch $nearest {
        bottom { set y [expr {[$box yMin] - $halo - $height}] }
        top    { set y [expr {[$box yMax] + $halo}] }
        left   { set x [expr {[$box xMin] - $halo - [$::macro_diode_cell getWidth]}] }
        right  { set x [expr {[$box xMax] + $halo}] }
    }
    return [list $x $y]
}

proc macro_diode_add {block net x y} {
    set index [incr ::macro_diode_index]
    while {[$block findInst macro_diode_$index] ne "NULL"} {
        set index [incr ::macro_diode_index]
    }
    set diode [odb::dbInst_create $block $::macro_diode_cell macro_diode_$index]
    [$diode findITerm A] connect $net
    $diode setOrient R0
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    return $diode
}

proc protect_macro_pins {} {
    set block [ord::get_db_block]
    set ::macro_diode_cell [[ord::get_db] findMaster $::macro_diode_master]
    if {$::macro_diode_cell eq "NULL"} {
        utl::error FLW 970 "macro_diodes: no master $::macro_diode_master"
    }
    if {![info exists ::macro_diode_index]} {
        set ::macro_diode_index 0
    }
    set inputs 0
    set loads 0
    set macros 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        incr macros
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isInputSignal]} {
                lassign [macro_pin_front $inst $iterm] x y
                if {![macro_diode_near $net $x $y]} {
                    macro_diode_add $block $net $x $y
                    incr inputs
                }
            } elseif {[$iterm isOutputSignal]} {
                foreach load [macro_output_loads $net] {
                    set cell [$load getInst]
                    lassign [$cell getLocation] x y
                    if {![macro_diode_near $net $x $y]} {
                        macro_diode_add $block $net $x $y
                        incr loads
                    }
                }
            }
        }
    }
    if {$macros == 0} {
        utl::error FLW 971 "macro_diodes: the block has no macro"
    }
    puts "macro_diodes: $inputs diodes at macro inputs and $loads at loads of macro outputs added on $macros macros"
    return [expr {$inputs + $loads}]
}

# Every macro input and every load of a macro output has a diode of its net
# within reach. Returns the pins without one.
proc unprotected_macro_pins {} {
    set bare {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] ok x y
                # the front place lies the halo and a row away from the pin
                set reach [expr {$::macro_diode_reach + $::env(SRAM_HALO_PIN) + 5.0}]
                if {![macro_diode_within $net $x $y $reach]} {
                    lappend bare "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            } elseif {[$iterm isOutputSignal]} {
                foreach load [macro_output_loads $net] {
                    set cell [$load getInst]
                    lassign [$cell getLocation] x y
                    if {![macro_diode_within $net $x $y $::macro_diode_reach]} {
                        lappend bare "[$cell getName]/[[$load getMTerm] getName]"
                    }
                }
            }
        }
    }
    return $bare
}

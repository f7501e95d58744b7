# ==============================================================================
# route_prepare.tcl  Tie cells, SRAM diodes, clock rules and layer capacity
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Tie cells beside their loads
# ------------------------------------------------------------------------------

# The placer pushes the reset ties of the crowded channel registers out to
# the channel mouths, and those two-pin nets then fill the channels. Each
# tie that drives one cell is moved beside it and legalized.
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} {
        continue
    }
    set loads {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach load [$net getITerms] {
            if {[$load getInst] ne $inst} {
                lappend loads [$load getInst]
            }
        }
    }
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMaster] isBlock]} {
        continue
    }
    lassign [[lindex $loads 0] getLocation] x y
    lassign [$inst getLocation] tie_x tie_y
    if {abs($x - $tie_x) + abs($y - $tie_y) > [ord::microns_to_dbu 20]} {
        $inst setLocation $x $y
        incr moved
    }
}
puts "route_prepare: $moved tie cells moved beside their loads"

# ------------------------------------------------------------------------------
# Antenna diodes at the SRAMs
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] macro_diodes.tcl]
protect_macro_pins
global_connect

detailed_placement
check_placement -verbose
set bare [unprotected_macro_pins]
puts "route_prepare: [llength $bare] SRAM pins or SRAM output loads without a diode within reach[expr {[llength $bare] ? ": [join [lrange $bare 0 9] {, }]" : ""}]"

# ------------------------------------------------------------------------------
# Clock net rules
# ------------------------------------------------------------------------------

# The tree's non-default rules cost a gated root net 200 tracks a gcell at
# the SRAM pin edges, which global route reads as overflow.
set cleared 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
puts "route_prepare: non-default rules cleared on $cleared clock nets"

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] route_layers.tcl]

# ==============================================================================
# route_prepare.tcl  Tie cells, clock rules and layer capacity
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

detailed_placement
check_placement -verbose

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

# The SRAM channels are the crowded part, and they exit only through their
# mouths, mostly on the horizontal layers. A reduction of 0.65 on Metal2
# overflowed there, and 0.20 on Metal3 still left 188 gcells over after 20
# iterations, so every layer keeps most of its tracks. With the RTL changes
# after freeze, 0.10 on Metal3 and 0.05 on Metal5 left 59 edges over in the
# south-east pair channel, beside the grid's via stacks.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.20
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.00

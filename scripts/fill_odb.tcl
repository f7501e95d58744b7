# ==============================================================================
# fill_odb.tcl  GDS metal fill written into a routed database
# ==============================================================================

source [file join [file dirname [info script]] .. flow fill_ground.tcl]

# FILL_MODE fill gives the kit's fill objects, as a DEF FILLS section would.
# FILL_MODE ground draws every piece as a special wire of one ground net.
foreach name {FILL_ODB FILL_SHAPES FILL_MODE FILL_OUTPUT} {
    if {![info exists ::env($name)]} { error "fill_odb: $name is not set" }
}
if {$::env(FILL_MODE) ni {fill ground}} { error "fill_odb: FILL_MODE is fill or ground, not $::env(FILL_MODE)" }

read_db $::env(FILL_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

if {[llength [$block getFills]] > 0} { error "fill_odb: $::env(FILL_ODB) already holds fill" }

# ------------------------------------------------------------------------------
# Shapes
# ------------------------------------------------------------------------------

if {$::env(FILL_MODE) eq "ground"} {
    draw_ground_fill $::env(FILL_SHAPES)
    set shapes [[[$block findNet $::fill_ground_net] getFirstSWire] getWires]
} else {
    set layers {}
    set input [open $::env(FILL_SHAPES)]
    while {[gets $input line] >= 0} {
        if {[scan $line "%s %d %d %d %d" name x1 y1 x2 y2] != 5 || $x1 >= $x2 || $y1 >= $y2} {
            error "fill_odb: unreadable line '$line'"
        }
        if {![dict exists $layers $name]} {
            set layer [$tech findLayer $name]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} { error "fill_odb: $name is no routing layer" }
            dict set layers $name $layer
        }
        if {[odb::dbFill_create $block 0 0 [dict get $layers $name] $x1 $y1 $x2 $y2] eq "NULL"} {
            error "fill_odb: $name $x1 $y1 $x2 $y2 was refused"
        }
    }
    close $input
    set shapes [$block getFills]
}

# ------------------------------------------------------------------------------
# Count read back
# ------------------------------------------------------------------------------

set counts {}
foreach shape $shapes { dict incr counts [[$shape getTechLayer] getName] }
foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {[dict exists $counts $name]} { puts [format "fill_odb: %-10s %8d" $name [dict get $counts $name]] }
}
puts "fill_odb: mode $::env(FILL_MODE), [llength [$block getFills]] fill objects"
write_db $::env(FILL_OUTPUT)

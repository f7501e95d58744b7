# ==============================================================================
# fill_odb.tcl  GDS metal fill written into a routed database
# ==============================================================================

foreach name {FILL_ODB FILL_SHAPES FILL_MODE FILL_OUTPUT} {
    if {![info exists ::env($name)]} { error "fill_odb: $name is not set" }
}
if {$::env(FILL_MODE) ni {fill ground}} { error "fill_odb: FILL_MODE is fill or ground, not $::env(FILL_MODE)" }

read_db $::env(FILL_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

if {[llength [$block getFills]] > 0} { error "fill_odb: $::env(FILL_ODB) already holds fill" }

# ------------------------------------------------------------------------------
# Ground net
# ------------------------------------------------------------------------------

set fill_net_name FILL_GND
if {$::env(FILL_MODE) eq "ground"} {
    if {[$block findNet $fill_net_name] ne "NULL"} { error "fill_odb: $fill_net_name exists already" }
    set fill_net [odb::dbNet_create $block $fill_net_name]
    $fill_net setSpecial
    $fill_net setSigType GROUND
    set swire [odb::dbSWire_create $fill_net ROUTED]
}

# ------------------------------------------------------------------------------
# Shapes
# ------------------------------------------------------------------------------

# The kit's fill objects stand where a DEF FILLS section puts them.
set layers {}
set counts {}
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
    set layer [dict get $layers $name]
    if {$::env(FILL_MODE) eq "fill"} {
        set shape [odb::dbFill_create $block 0 0 $layer $x1 $y1 $x2 $y2]
    } else {
        # A special wire refuses a box that is odd in both directions, so
        # such a piece loses 1 nm of its height.
        if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} { incr y2 -1 }
        set shape [odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 FILLWIRE]
    }
    if {$shape eq "NULL"} { error "fill_odb: $name $x1 $y1 $x2 $y2 was refused" }
}
close $input

# ------------------------------------------------------------------------------
# Count read back
# ------------------------------------------------------------------------------

if {$::env(FILL_MODE) eq "fill"} {
    set shapes [$block getFills]
} else {
    set shapes [$swire getWires]
}
foreach shape $shapes { dict incr counts [[$shape getTechLayer] getName] }
foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {[dict exists $counts $name]} { puts [format "fill_odb: %-10s %8d" $name [dict get $counts $name]] }
}
puts "fill_odb: mode $::env(FILL_MODE), [llength [$block getFills]] fill objects"
write_db $::env(FILL_OUTPUT)

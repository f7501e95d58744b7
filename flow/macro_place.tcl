# ==============================================================================
# macro_place.tcl  SRAM pairs in the four corners
# ==============================================================================

source [file join [file dirname [info script]] checks.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set channel  [ord::microns_to_dbu $::env(SRAM_CHANNEL)]
set halo_pin [ord::microns_to_dbu $::env(SRAM_HALO_PIN)]
set halo     [ord::microns_to_dbu $::env(SRAM_HALO)]
set mouth    [ord::microns_to_dbu $::env(CHANNEL_MOUTH)]

proc snap_down {value origin step} {
    return [expr {$origin + (($value - $origin) / $step) * $step}]
}

proc snap_up {value origin step} {
    return [expr {$origin + (($value - $origin + $step - 1) / $step) * $step}]
}

# ------------------------------------------------------------------------------
# SRAMs by channel
# ------------------------------------------------------------------------------

# g_sram[2c] is the outer and g_sram[2c+1] the inner SRAM of channel c
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
        continue
    }
    if {![regexp {g_sram\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
        utl::error FLW 910 "no SRAM index in [$inst getName]"
    }
    dict set srams $index $inst
}
if {[dict size $srams] != 8} {
    utl::error FLW 911 "expected 8 SRAMs, found [dict size $srams]"
}

set width  [[[dict get $srams 0] getMaster] getWidth]
set height [[[dict get $srams 0] getMaster] getHeight]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Channel 0 north-west, 1 north-east, 2 south-west, 3 south-east. The pins
# of both SRAMs of a pair face their shared channel: R0 has its pins on the
# bottom edge and MX on the top.
set keepouts {}
set mouths {}
for {set c 0} {$c < 4} {incr c} {
    set north [expr {$c < 2}]
    set west  [expr {$c % 2 == 0}]

    if {$west} {
        set x [$core xMin]
    } else {
        set x [snap_down [expr {[$core xMax] - $width}] [$core xMin] $site_width]
    }

    if {$north} {
        set outer_y [snap_down [expr {[$core yMax] - $height}] [$core yMin] $row_height]
        set inner_y [snap_down [expr {$outer_y - $channel - $height}] [$core yMin] $row_height]
        set outer_orient R0
        set inner_orient MX
        set channel_bottom [expr {$inner_y + $height}]
        set channel_top    $outer_y
    } else {
        set outer_y [$core yMin]
        set inner_y [snap_up [expr {$outer_y + $height + $channel}] [$core yMin] $row_height]
        set outer_orient MX
        set inner_orient R0
        set channel_bottom [expr {$outer_y + $height}]
        set channel_top    $inner_y
    }

    foreach {index y orient} [list [expr {2 * $c}] $outer_y $outer_orient [expr {2 * $c + 1}] $inner_y $inner_orient] {
        set inst [dict get $srams $index]
        place_macro -macro_name [$inst getName] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -orientation $orient -exact

        # keep-out: the pin side faces the channel
        set pins_up [expr {$orient eq "MX"}]
        set bottom [expr {$pins_up ? $halo : $halo_pin}]
        set top    [expr {$pins_up ? $halo_pin : $halo}]
        lappend keepouts [list [expr {$x - $halo}] [expr {$y - $bottom}] \
                               [expr {$x + $width + $halo}] [expr {$y + $height + $top}]]
    }

    # channel mouth, towards the centre of the core
    if {$west} {
        set mouth_x0 [expr {$x + $width - $mouth}]
        set mouth_x1 [expr {$x + $width + $halo}]
    } else {
        set mouth_x0 [expr {$x - $halo}]
        set mouth_x1 [expr {$x + $mouth}]
    }
    lappend mouths [list $mouth_x0 [expr {$channel_bottom + $halo_pin}] $mouth_x1 [expr {$channel_top - $halo_pin}]]
}

# ------------------------------------------------------------------------------
# Keep-outs and channel mouths
# ------------------------------------------------------------------------------

proc clip_to_core {box core} {
    lassign $box x0 y0 x1 y1
    return [list [expr {max($x0, [$core xMin])}] [expr {max($y0, [$core yMin])}] \
                 [expr {min($x1, [$core xMax])}] [expr {min($y1, [$core yMax])}]]
}

foreach box $keepouts {
    odb::dbBlockage_create $block {*}[clip_to_core $box $core]
}

# The placer fills the channel mouths with logic, and global routing then
# overflows there. Soft blockages keep the placer out and let repair
# buffers in.
foreach box $mouths {
    set blockage [odb::dbBlockage_create $block {*}[clip_to_core $box $core]]
    $blockage setSoft
}

check_macro_positions

# The automatic macro placer runs after this script, and can stop with
# MPL-0065 on a full core although every macro is fixed. It has nothing to
# place, so it is replaced for this stage.
rename rtl_macro_placer {}
proc rtl_macro_placer {args} {
    puts "macro_place: every macro placed by script"
}

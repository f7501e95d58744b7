# ==============================================================================
# global_place.tcl  SRAM output cells beside their pins, constraint check
# ==============================================================================

source [file join [file dirname [info script]] checks.tcl]

# ------------------------------------------------------------------------------
# A_DOUT cells
# ------------------------------------------------------------------------------

# A_DOUT drives at most 64 fF, and the placer pulls its registers towards
# the logic they feed. Each cell on A_DOUT (the register, or a gate and the
# register behind it) is moved right beside its pin before legalization.
set block [ord::get_db_block]
set halo_pin [ord::microns_to_dbu $::env(SRAM_HALO_PIN)]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"}]
}

# Moves a cell to sit centred under (or over) a pin, the given number of
# rows beyond the keep-out along the pin edge.
proc place_beside {inst pin_x edge offset pins_up} {
    set master [$inst getMaster]
    set x [expr {$pin_x - [$master getWidth] / 2}]
    if {$pins_up} {
        set y [expr {$edge + $offset}]
    } else {
        set y [expr {$edge - $offset - [$master getHeight]}]
    }
    $inst setLocation $x $y
}

set moved 0
foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ne $::env(SRAM_MASTER)} {
        continue
    }
    set pins_up [expr {[$sram getOrient] eq "MX"}]
    set edge [expr {$pins_up ? [[$sram getBBox] yMax] : [[$sram getBBox] yMin]}]
    foreach iterm [$sram getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] ok pin_x pin_y
        foreach load [[$iterm getNet] getITerms] {
            set cell [$load getInst]
            if {![$load isInputSignal] || [[$cell getMaster] isBlock]} {
                continue
            }
            place_beside $cell $pin_x $edge $halo_pin $pins_up
            incr moved
            if {[is_register $cell]} {
                continue
            }
            foreach output [$cell getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                    continue
                }
                foreach next [[$output getNet] getITerms] {
                    if {[$next isInputSignal] && [is_register [$next getInst]]} {
                        place_beside [$next getInst] $pin_x $edge [expr {$halo_pin + $row_height}] $pins_up
                        incr moved
                    }
                }
            }
        }
    }
}
puts "global_place: $moved A_DOUT cells moved beside their pins"

# ------------------------------------------------------------------------------
# Constraint check
# ------------------------------------------------------------------------------

check_constrained global_place

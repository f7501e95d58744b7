# ==============================================================================
# views.tcl  Netlists, abstract and parasitics of the routed block
# ==============================================================================

read_db $::env(VIEWS_ODB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set name  [$block getName]
set views $::env(VIEWS_DIR)
set work  $::env(VIEWS_WORK)

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

# Fill and tap cells have no signal pin and stay out of both netlists.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
                break
            }
        }
        if {!$signal} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $views/$name.v
write_verilog -include_pwr_gnd -remove_cells $physical $views/$name.pg.v

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $work/$name.tool.lef

# ------------------------------------------------------------------------------
# Spacing, cell pins and routed areas for the abstract
# ------------------------------------------------------------------------------

proc area_um2 {dx dy} {
    return [expr {[ord::dbu_to_microns $dx] * [ord::dbu_to_microns $dy]}]
}

proc add_area {areas_name layer area} {
    upvar $areas_name areas
    if {[dict exists $areas $layer]} {
        set area [expr {[dict get $areas $layer] + $area}]
    }
    dict set areas $layer $area
}

# Metal and cut area of a net's routing by layer, via enclosures counted
# with their metal
proc routed_areas {net} {
    set areas {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $areas
    }
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set item  [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            set shape [$item cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                foreach box [$via getBoxes] {
                    add_area areas [[$box getTechLayer] getName] [area_um2 [$box getDX] [$box getDY]]
                }
            } else {
                add_area areas [[$shape getTechLayer] getName] [area_um2 [$shape getDX] [$shape getDY]]
            }
        }
    }
    return $areas
}

set data [open $work/$name.antenna w]

foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        puts $data "spacing [$layer getName] [ord::dbu_to_microns [$layer getSpacing]]"
    }
}

foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
        continue
    }
    set cell_pins {}
    foreach iterm [$net getITerms] {
        lappend cell_pins [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]
    }
    puts $data [list pin [$bterm getName] cell_pins $cell_pins areas [routed_areas $net]]
}
close $data

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Cut resistances as the technology LEF gives them, as at sign-off, whatever
# the flow's set_layer_rc left in the database
set lef [open $::env(VIEWS_TECH_LEF)]
regsub -all -line {#.*$} [read $lef] {} text
close $lef
foreach {- layer body} [regexp -all -inline -line {^\s*LAYER\s+(\w+)\s*\n((?:.*\n)*?)\s*END\s+\1\M} $text] {
    if {[regexp {TYPE\s+CUT} $body] && [regexp {RESISTANCE\s+([\d.eE+-]+)} $body -> ohms]} {
        [$tech findLayer $layer] setResistance $ohms
        puts "views: $layer $ohms ohm a cut"
    }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
write_spef $work/$name.spef

# write_spef only warns when nothing was extracted.
if {![file exists $work/$name.spef] || [file size $work/$name.spef] == 0} {
    error "views: no parasitics were written"
}

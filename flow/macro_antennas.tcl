# ==============================================================================
# macro_antennas.tcl  The SRAMs' own wire in the antenna ratios of their inputs
# ==============================================================================

# The SRAM's LEF gives each input pin the gate area behind it
# (ANTENNAGATEAREA) and the cumulative ratio that the SRAM's own wire
# already gives that gate (ANTENNAMAXAREACAR, up to 70 on Metal2).
# check_antennas divides the routed metal by the gate area and leaves the
# SRAM's own ratio out, so a net into an SRAM can pass it while the GDS,
# with the SRAM's wire, breaks the kit's limit by up to that ratio. With
# each gate area scaled by (limit - own ratio) / limit, the routed metal's
# ratio reaches the limit exactly where its sum with the SRAM's own ratio
# does, and check_antennas and repair_antennas judge the whole gate.
#
# macro_antenna_scale 1 sets the scaled gate areas on the masters of the
# macros that ADDITIONAL_LEFS describes; macro_antenna_scale 0 sets the
# LEF's own again. A database is written with the LEF's values, so the
# scaling holds only inside the process that sets it.

# The cumulative metal limit: ANTENNACUMAREARATIO, the same on every
# routing layer of the technology LEF
proc macro_antenna_limit {} {
    set limits {}
    set type ""
    set file [open $::env(TECH_LEF)]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*TYPE\s+(\w+)} $line -> word]} {
            set type $word
        } elseif {$type eq "ROUTING" && [regexp {^\s*ANTENNACUMAREARATIO\s+([\d.]+)} $line -> value]} {
            lappend limits $value
        }
    }
    close $file
    set limits [lsort -unique -real $limits]
    if {[llength $limits] != 1} {
        utl::error FLW 972 "macro_antennas: the routing layers' cumulative limits are not one value: $limits"
    }
    return [lindex $limits 0]
}

# master -> pin -> {gates cuts}, from the LEF text: gates is a list of
# {gate_area layer own_ratio}, cuts a list of {own_cut_ratio cut_layer}
proc macro_antenna_pins {} {
    set pins [dict create]
    foreach lef $::env(ADDITIONAL_LEFS) {
        set file [open $lef]
        set master ""
        set pin ""
        set gates {}
        set cuts {}
        set ratios [dict create]
        foreach line [split [read $file] "\n"] {
            if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} {
                continue
            }
            if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
                set gates {}
                set cuts {}
                set ratios [dict create]
            } elseif {[regexp {^\s*ANTENNAGATEAREA\s+([\d.]+)\s+LAYER\s+(\S+)} $line -> area layer]} {
                lappend gates [list $area $layer]
            } elseif {[regexp {^\s*ANTENNAMAXAREACAR\s+([\d.]+)\s+LAYER\s+(\S+)} $line -> ratio layer]} {
                dict set ratios $layer $ratio
            } elseif {[regexp {^\s*ANTENNAMAXCUTCAR\s+([\d.]+)\s+LAYER\s+(\S+)} $line -> ratio layer]} {
                lappend cuts [list $ratio $layer]
            } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
                set entries {}
                foreach gate $gates {
                    lassign $gate area layer
                    if {![dict exists $ratios $layer]} {
                        utl::error FLW 973 "macro_antennas: $master/$pin has a gate area on $layer without its own ratio"
                    }
                    lappend entries [list $area $layer [dict get $ratios $layer]]
                }
                if {[llength $entries]} {
                    dict set pins $master $pin [list $entries $cuts]
                }
                set pin ""
            }
        }
        close $file
    }
    return $pins
}

proc macro_antenna_scale {scaled} {
    set db [ord::get_db]
    set tech [$db getTech]
    set limit [macro_antenna_limit]
    set count 0
    dict for {name pins} [macro_antenna_pins] {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            continue
        }
        dict for {pin model_entries} $pins {
            lassign $model_entries entries cuts
            set mterm [$master findMTerm $pin]
            if {$mterm eq "NULL"} {
                utl::error FLW 974 "macro_antennas: $name has no pin $pin"
            }
            set model [$mterm createDefaultAntennaModel]
            foreach entry $entries {
                lassign $entry area layer_name ratio
                set layer [$tech findLayer $layer_name]
                if {$ratio >= $limit} {
                    utl::error FLW 975 "macro_antennas: $name/$pin has its own ratio $ratio on $layer_name, at the limit $limit"
                }
                if {$scaled} {
                    set area [expr {$area * ($limit - $ratio) / $limit}]
                }
                $model addGateAreaEntry $area $layer
                $model addMaxAreaCAREntry $ratio $layer
            }
            foreach cut $cuts {
                lassign $cut ratio layer_name
                $model addMaxCutCAREntry $ratio [$tech findLayer $layer_name]
            }
            incr count
        }
    }
    if {$count == 0} {
        utl::error FLW 976 "macro_antennas: no macro input with a gate area"
    }
    puts "macro_antennas: gate areas of $count macro inputs [expr {$scaled ? "scaled by their own ratios against $limit" : "set to the LEF's"}]"
    return $count
}

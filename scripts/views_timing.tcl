# ==============================================================================
# views_timing.tcl  Timing model of the block at one corner
# ==============================================================================

# One corner is loaded in each session. With several, the fast model gets
# the slow corner's clock arrivals.
set corner $::env(VIEWS_CORNER)
set work   $::env(VIEWS_WORK)

foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

set block [ord::get_db_block]
set name  [$block getName]

# ------------------------------------------------------------------------------
# Constraints without drivers and loads
# ------------------------------------------------------------------------------

# write_timing_model counts a port's driving cell into every arc from that
# port, the clock ports' too, and adds a port's load to every point of its
# tables, so the SDC's drivers and loads are left out.
proc set_driving_cell {args} {}
proc set_load {args} {}

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Each input takes the slew that its driver gives it at sign-off, without
# the driver's delay.
set file [open $work/$corner.ports]
foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "slew"} {
        lassign $line - port rise fall
        set_input_transition -rise $rise [get_ports $port]
        set_input_transition -fall $fall [get_ports $port]
    }
}
close $file

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

# scan_en is left free, so that the model holds the arcs of func and shift.
# The chip holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
write_timing_model -library_name ${name}_$corner -cell_name $name $work/${name}_$corner.model.lib

# write_timing_model leaves out the derates. The chip derates the model's
# delay arcs as its own cells, but no derate reaches a setup or hold arc, so
# each input's checks take the derates' share of its worst path. The share
# of the reference pin's clock arrival is left out, because the port delays
# of the macro's SDC hold that arrival derated.
write_sdc -no_timestamp $work/$corner.model.sdc
set file [open $work/$corner.model.sdc]
set references {}
foreach line [split [read $file] \n] {
    if {[regexp {^set_input_delay .* -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]} $line -> pin port]} {
        dict lappend references $port $pin
    }
}
close $file

proc timing_figures {references} {
    set figures {}
    foreach port [all_inputs] {
        set port_name [get_full_name $port]
        foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            dict set figures $port_name $property [get_property $port $property]
        }
        set late  {0.0}
        set early {0.0}
        if {[dict exists $references $port_name]} {
            set pins [get_pins [lsort -unique [dict get $references $port_name]]]
            set late  [lmap pin $pins {get_property $pin arrival_max_rise}]
            set early [lmap pin $pins {expr {-[get_property $pin arrival_min_rise]}}]
        }
        dict set figures $port_name late [tcl::mathfunc::max {*}$late]
        dict set figures $port_name early [tcl::mathfunc::max {*}$early]
    }
    return $figures
}

proc number {value} {
    return [regexp {^-?[0-9.]+(e[-+]?[0-9]+)?$} $value]
}

set derated [timing_figures $references]
unset_timing_derate
set underated [timing_figures $references]

set shares [open $work/$corner.derates w]
dict for {port with} $derated {
    set without [dict get $underated $port]
    set line [list $port]
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} \
            arrival {late late early early} {
        set slack_with    [dict get $with $property]
        set slack_without [dict get $without $property]
        if {[number $slack_with] && [number $slack_without] && abs($slack_with) < 1e20} {
            set reference [expr {[dict get $with $arrival] - [dict get $without $arrival]}]
            lappend line [format %.5f [expr {$slack_without - $slack_with - $reference}]]
        } else {
            lappend line 0
        }
    }
    puts $shares $line
}
close $shares
puts "views_timing: $corner model written"

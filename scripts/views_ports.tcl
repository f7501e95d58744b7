# ==============================================================================
# views_ports.tcl  Port figures of the block at one corner
# ==============================================================================

# The block as sign-off times it, in a session of its own for one corner:
# port slack, clock arrival at the budgets' reference pins, crossing slack
# and the slew of each input's driver.
set corner $::env(VIEWS_CORNER)
set work   $::env(VIEWS_WORK)

foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

set block [ord::get_db_block]

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $work/$corner.sdc

set die [$block getDieArea]
set outline [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]

set figures [open $work/$corner.ports w]
puts $figures [list outline $outline]

# Clock arrival at each reference pin of the port budgets
set file [open $work/$corner.sdc]
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $file]]]
close $file
foreach reference $references {
    regexp {\{([^\}]+)\}} $reference -> pin_name
    set pin [get_pins $pin_name]
    puts $figures [list reference $pin_name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# Worst setup and hold slack at each port
set clock_ports [lmap port [get_ports {clk lite_clk}] {get_full_name $port}]
foreach port [concat [all_inputs] [all_outputs]] {
    set port_name [get_full_name $port]
    if {$port_name in $clock_ports} {
        continue
    }
    set net [[$block findBTerm $port_name] getNet]
    set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]]}]
    puts $figures [list port $port_name [get_property $port direction] \
        [get_property $port slack_max] [get_property $port slack_min] $loads]
}

# Worst slack between the clocks, which bounds their skew at the pins
foreach from {core_clk lite_clk} to {lite_clk core_clk} {
    set line [list crossing $from $to]
    foreach side {max min} {
        set path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side -group_path_count 1]
        lappend line [expr {[llength $path] ? [get_property $path slack] : "INF"}]
    }
    puts $figures $line
}

# Slew of each input's driver at its pin, which the model session takes
foreach port [all_inputs] {
    set rise [get_property $port slew_max_rise]
    set fall [get_property $port slew_max_fall]
    if {[regexp {^[0-9.]+$} $rise] && [regexp {^[0-9.]+$} $fall]} {
        puts $figures [list slew [get_full_name $port] $rise $fall]
    }
}
close $figures

report_checks -path_delay max -format full_clock_expanded -digits 3 > $work/$corner.setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 3 > $work/$corner.hold.rpt
puts "views_ports: $corner figures of [llength [all_inputs]] inputs and [llength [all_outputs]] outputs written"

# ==============================================================================
# eco.tcl  One round of repair on the routed database
# ==============================================================================

# Round 0 extracts and measures ECO_INPUT and writes it with unique net
# names. A later round repairs ECO_INPUT against the parasitics that the
# previous round left in ECO_DIR, routes the changes, writes ECO_OUTPUT, and
# then extracts and measures it.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] extract.tcl]
source [file join [file dirname [info script]] eco_steps.tcl]
source [file join [file dirname [info script]] fill_ground.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]
source [file join [file dirname [info script]] macro_antennas.tcl]

set round    $::env(ECO_ROUND)
set work_dir $::env(ECO_DIR)
set stem     $work_dir/round_$round

read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
set ::eco_start [clock seconds]
rename_colliding_nets

# Timed in the sign-off's func mode. The flow's own mode leaves scan_en free
# at 8.7 ns, and its enable tree then misses setup by 1.8 ns on paths that
# no sign-off mode has.
set ::SIGNOFF_MODE func

if {$round > 0} {
    # Fillers go before any parasitics are read; removed later, they leave
    # the estimator inconsistent (EST-0104).
    remove_fillers
    source $::env(LAYER_PARASITICS_FILE)
    set_dont_use $::env(DONT_USE_CELLS)

    # Repair sizes new buffers on placement estimates of their nets, which
    # routing lengthens. A buf_1 that repair_timing added in full-3's round 1
    # drove 310 fF with a 1.57 ns slew, so new buffers start at buf_2.
    set_dont_use sg13g2_buf_1

    # Changed nets are estimated from placement, without the fill that the
    # extraction below draws as ground. In run eco-fill-1's round 1 the repair
    # reached +0.209 ns on such estimates and the filled extraction -0.092 ns.
    # The estimate's wire capacitance carries the fill's measured share.
    puts "eco: [scale_wire_capacitance $::env(LAYER_PARASITICS_FILE) $::env(ECO_FILL_CAP_FACTOR)] wire RC lines scaled by $::env(ECO_FILL_CAP_FACTOR)"

    # Nets that the repair changes fall back to placement estimates; every
    # other net keeps its extracted parasitics.
    estimate_parasitics -placement
    set previous $work_dir/round_[expr {$round - 1}]
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner ${previous}_$corner.spef
    }
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    eco_step input

    # --------------------------------------------------------------------------
    # Repair
    # --------------------------------------------------------------------------

    set before [eco_snapshot]
    set held [hold_sram_output_loads]
    puts "eco: [dict size $held] cells at SRAM outputs keep their cell and place"

    # The lite_clk chain is planned on the previous round's extraction
    # without fill, before any edit, and changed after the clock split.
    set chain_change [plan_lite_chain 0.05 ${previous}_free $previous]

    # Weak drivers on the paths that the fill makes critical are sized up on
    # their extracted loads first (run full-5, section 4).
    size_up_slow_drivers $::env(ECO_SIZE_MARGIN) $::env(ECO_SIZE_SLEW) $previous $held
    eco_step size_up

    # Global routing follows every edit from here on, so that it reroutes
    # exactly the changed nets.
    source [file join [file dirname [info script]] route_layers.tcl]
    global_route -start_incremental

    # The clock gates' root buffers were built with up to 32 sinks, and the
    # kit's fanout limit of 8 binds clocks too. Split first, since it moves
    # clock arrivals that setup and hold repair then see.
    merge_sram_taps 8
    split_clock_fanout 8
    buffer_far_clock_sinks sg13g2_buf_8
    eco_step clock_split

    apply_lite_chain $chain_change
    eco_step lite_trim

    buffer_macro_inputs $::env(ECO_SLEW_MARGIN) sg13g2_buf_2
    eco_step macro_inputs

    set footprint {}
    if {$::env(MATCH_CELL_FOOTPRINT)} {
        lappend footprint -match_cell_footprint
    }
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) {*}$footprint
    eco_step repair_design

    buffer_weak_drivers $::env(ECO_SLEW_MARGIN) sg13g2_buf_4
    eco_step weak_drivers

    # repair_timing gives up early at times. On full-3's database a first
    # pass reached +0.134 ns and a second +0.202 ns with one more resize.
    for {set pass 1} {$pass <= 3} {incr pass} {
        set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 {*}$footprint
        eco_step repair_setup
        set reached [sta::time_sta_ui [sta::worst_slack_cmd max]]
        if {$reached >= $::env(ECO_SETUP_MARGIN) || $reached <= $worst + 0.001} {
            break
        }
    }

    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$footprint
    eco_step repair_hold

    # --------------------------------------------------------------------------
    # Placement
    # --------------------------------------------------------------------------

    puts "eco: [restore_sram_output_loads $held] cells at SRAM outputs given back their cell, each output buffered"
    # A buffer that the repair put at an SRAM pin, or on an SRAM output, is
    # a new gate on a net that crosses the SRAM's edge. Such a net has no
    # diode yet. A net that has one anywhere keeps it: legalization before
    # routing left many diodes farther than the reach from the place that
    # they were put.
    set reach $::macro_diode_reach
    set ::macro_diode_reach 1e6
    puts "eco: [protect_macro_pins] antenna diodes added at SRAM pins and SRAM output loads"
    set ::macro_diode_reach $reach
    global_connect
    # Only new and resized cells may move.
    set locked [lock_unchanged $before]
    set_placement_padding -global \
        -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    set bare [unprotected_macro_pins]
    puts "eco: [llength $bare] SRAM pins or SRAM output loads without a diode within reach[expr {[llength $bare] ? ": [join [lrange $bare 0 9] {, }]" : ""}]"
    eco_step detailed_placement

    # --------------------------------------------------------------------------
    # Routing
    # --------------------------------------------------------------------------

    set touched [touched_nets $before]
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: wires of [llength $touched] touched nets removed"
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_${round}_congestion.rpt

    set route_args [list -output_drc $::env(REPORTS_DIR)/eco_${round}_drc.rpt -verbose 1]
    detailed_route {*}$route_args
    set ::route_violations [drt::detailed_route_num_drvs]
    eco_step detailed_route

    # Rerouted long nets can break the antenna rules again. Diodes go in with
    # the flow's ratio margin, since each further pass reroutes for minutes.
    # The SRAM inputs are judged with the SRAMs' own wire (macro_antennas.tcl).
    macro_antenna_scale 1
    for {set pass 1} {$pass <= 3} {incr pass} {
        set violations [check_antennas -report_file $::env(REPORTS_DIR)/eco_${round}_antennas_$pass.log]
        puts "eco: antenna pass $pass, $violations nets in violation"
        if {$violations == 0 || ![repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN)]} {
            break
        }
        detailed_route {*}$route_args
        set ::route_violations [drt::detailed_route_num_drvs]
    }
    macro_antenna_scale 0
    eco_step antennas

    filler_placement $::env(FILL_CELLS)
    check_placement -verbose
    global_connect
    if {![design_is_routed]} {
        utl::error FLW 951 "eco round $round: the design has unrouted nets"
    }

    write_db $::env(ECO_OUTPUT)
    write_sdc -no_timestamp [file rootname $::env(ECO_OUTPUT)].sdc
}

# Round 0 keeps the source with its nets renamed, so that the stage always
# writes a database of its own.
if {$round == 0} {
    write_db $::env(ECO_OUTPUT)
    write_sdc -no_timestamp [file rootname $::env(ECO_OUTPUT)].sdc
}

# ------------------------------------------------------------------------------
# Extraction and figures
# ------------------------------------------------------------------------------

# The extraction skips fill, which added up to 0.56 ns to full-4's setup
# paths when drawn as ground. The fill of the routed source's GDS is drawn
# so, less the pieces that a changed route or a new cell now takes, and
# every round repairs and is judged with it.
if {![file exists $::env(ECO_FILL_GDS)]} {
    utl::error FLW 964 "eco round $round: no filled GDS $::env(ECO_FILL_GDS)"
}
if {$round == 0} {
    write_cell_list $work_dir/cells.txt
}

# Every round is extracted without fill too, as check-clocks and the
# sign-off read it, and the next round matches the lite_clk chain on that.
# Trial area-9's ECO matched the trees with the fill grounded, and
# check-clocks then read lite_clk 0.198 ns early without it: the fill slowed
# lite_clk by 0.21 ns and core_clk by 0.06 ns there.
foreach spef [write_corner_spefs ${stem}_free $::env(CORNERS)] corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set free_gaps [lite_gaps]
puts "eco: [write_route_boxes $stem.routes $work_dir/cells.txt] route and cell boxes written"
exec python3 $::env(ECO_FILL_SCRIPT) $::env(ECO_FILL_GDS) $stem.fill --clear $stem.routes >@ stdout
puts "eco: [draw_ground_fill $stem.fill] fill rectangles drawn as $::fill_ground_net"

# The database is written, so the extraction may drop the router's patches.
foreach spef [write_corner_spefs $stem $::env(CORNERS)] corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set figures [eco_step extracted]
write_figures $stem.fig $figures

puts [format "eco: lite_clk %.3f ns slow, %.3f ns fast after core_clk without fill; %.3f and %.3f ns with it" \
    {*}$free_gaps {*}[lite_gaps]]

if {$round > 0} {
    # Judged against the last kept round, which is the previous one unless
    # that one only stepped.
    set verdict [converged [read_figures $work_dir/round_$::env(ECO_KEPT).fig] $figures]
    if {[string match "not converged*" $verdict] &&
        [stepped [read_figures $previous.fig] $figures]} {
        set verdict "stepped, $verdict"
    }
} else {
    set verdict [expr {[met [misses $figures]] ? "met" : "open"}]
}
puts "eco round $round: $verdict"
set output [open $stem.fig a]
puts $output "verdict $verdict"
close $output

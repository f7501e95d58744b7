# ==============================================================================
# check_flow_faults.tcl  Each stop-the-flow check fails on a planted fault
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source flow/checks.tcl

set missed 0
set faults [file join $::env(WORK_HOME) fault]
file mkdir $faults

proc expect_pass {name script} {
    global missed
    if {[catch {uplevel #0 $script} message]} {
        puts "FAIL  $name: the clean design fails ($message)"
        incr missed
    } else {
        puts "PASS  $name: clean design passes"
    }
}

proc expect_failure {name script} {
    global missed
    if {[catch {uplevel #0 $script} message]} {
        puts "PASS  $name: caught ($message)"
    } else {
        puts "FAIL  $name: not caught"
        incr missed
    }
}

proc write_variant {path text} {
    set file [open $path w]
    puts $file $text
    close $file
}

set sdc [open $::env(FLOW_SDC)]
set constraints [read $sdc]
close $sdc

# ------------------------------------------------------------------------------
# Constraints, on the synthesized netlist
# ------------------------------------------------------------------------------

if {$::env(FAULT_GROUP) eq "constraints"} {
    read_db $::env(RESULTS_DIR)/1_synth.odb

    # the session's first SDC, since a later read_sdc only adds to it
    regsub -all -line {^set_output_delay.*\$ycc_outputs$} $constraints {} unconstrained
    write_variant $faults/no_ycc_delay.sdc $unconstrained
    expect_failure "output without delay" {
        read_sdc $faults/no_ycc_delay.sdc
        check_constrained fault
    }

    expect_pass "constraints" {
        read_sdc_strict $::env(FLOW_SDC)
        check_constrained clean
    }

    write_variant $faults/stale_name.sdc \
        "$constraints\nset_input_delay -clock core_clk 1.0 \[get_ports {comp_data\[0\] comp_retired}\]"
    expect_failure "stale name in the SDC" {
        read_sdc_strict $faults/stale_name.sdc
    }
}

# ------------------------------------------------------------------------------
# Macros and supplies, on the floorplan
# ------------------------------------------------------------------------------

if {$::env(FAULT_GROUP) eq "layout"} {
    read_db $::env(RESULTS_DIR)/2_floorplan.odb
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        if {[string match {*g_sram?\[0?\]*} [$inst getName]]} {
            set first $inst
        }
        if {[string match {*g_sram?\[1?\]*} [$inst getName]]} {
            set second $inst
        }
    }
    lassign [$second getLocation] x y

    expect_pass "macros" { check_macro_positions }
    expect_pass "supplies" { check_supplies clean 0 }

    proc move_second {dx dy} {
        global second x y
        $second setPlacementStatus PLACED
        $second setLocation [expr {$x + $dx}] [expr {$y + $dy}]
        $second setPlacementStatus FIRM
    }

    lassign [$first getLocation] first_x first_y
    move_second [expr {$first_x - $x}] [expr {$first_y - $y + 50000}]
    expect_failure "overlapping SRAMs" { check_macro_positions }

    move_second 5 0
    expect_failure "SRAM off the site grid" { check_macro_positions }

    move_second -480 0
    expect_failure "SRAM outside the core" { check_macro_positions }

    move_second 0 0
    set supply [$second findITerm VDDARRAY!]
    set net [$supply getNet]
    $supply disconnect
    expect_failure "open SRAM supply pin" { check_supplies fault 0 }
    $supply connect $net
}

if {$missed} {
    puts "check_flow_faults: $missed cases wrong"
    exit 1
}
puts "check_flow_faults: every planted fault was caught"

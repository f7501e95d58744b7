# ==============================================================================
# sandspit_yc.sdc  Constraints of the Y/C separator by mode
# ==============================================================================

# Mode comes from SIGNOFF_MODE (func, shift, capture). Without it the flow
# times func clocks with scan_en free, so that shift paths get hold repair.
if {[info exists ::SIGNOFF_MODE]} {
    set timing_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set timing_mode $::env(SIGNOFF_MODE)
} else {
    set timing_mode flow
}
if {$timing_mode ni {func shift capture flow}} {
    error "sandspit_yc.sdc: unknown mode $timing_mode"
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

if {$timing_mode eq "shift"} {
    set core_period 40.00
    set lite_period 40.00
} else {
    set core_period 8.70
    set lite_period 17.40
}

# lite_clk is core_clk divided by two outside the block, with coinciding
# rising edges, so both start at 0 and every crossing is timed.
create_clock -name core_clk -period $core_period -waveform [list 0 [expr {$core_period / 2}]] [get_ports clk]
create_clock -name lite_clk -period $lite_period -waveform [list 0 [expr {$lite_period / 2}]] [get_ports lite_clk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ------------------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk lite_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# The SRAM Liberty gives the A_DOUT limit of 64 fF in farads under a
# picofarad unit. The limit is stated here in the session's unit.
set_max_capacitance 0.064 [get_pins */A_DOUT*]

# ------------------------------------------------------------------------------
# Test mode
# ------------------------------------------------------------------------------

# Scan enable held per mode: low for func and capture, high for shift.
if {$timing_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
} elseif {$timing_mode in {func capture}} {
    set_case_analysis 0 [get_ports scan_en]
}


# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set lite_outside [at_mean_arrival lite_clk]

# Every port takes half a period in shift, and the named interfaces keep their
# own budgets in func and capture.
set core_half [expr {$core_period / 2}]
set lite_half [expr {$lite_period / 2}]
if {$timing_mode eq "shift"} {
    set comp_in   $core_half
    set ycc_out   $core_half
    set axi_in    $core_half
    set axi_out   $core_half
    set axil_in   $lite_half
    set axil_out  $lite_half
} else {
    set comp_in   3.50
    set ycc_out   3.90
    set axi_in    4.70
    set axi_out   4.70
    set axil_in   8.70
    set axil_out  8.70
}

# composite input
set comp_inputs [get_ports comp_*]
set_input_delay {*}$core_outside -max $comp_in $comp_inputs
set_input_delay {*}$core_outside -min 0.00     $comp_inputs

# Y/CbCr output
set ycc_outputs [get_ports ycc_*]
set_output_delay {*}$core_outside -max $ycc_out $ycc_outputs
set_output_delay {*}$core_outside -min 0.00     $ycc_outputs

# AXI4 master, frame store
set axi_inputs  [get_ports -filter "direction == input"  m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay  {*}$core_outside -max $axi_in  $axi_inputs
set_input_delay  {*}$core_outside -min 0.00     $axi_inputs
set_output_delay {*}$core_outside -max $axi_out $axi_outputs
set_output_delay {*}$core_outside -min 0.00     $axi_outputs

# AXI4-Lite slave, registers
set axil_inputs  [get_ports -filter "direction == input"  s_axil_*]
set axil_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay  {*}$lite_outside -max $axil_in  $axil_inputs
set_input_delay  {*}$lite_outside -min 0.00      $axil_inputs
set_output_delay {*}$lite_outside -max $axil_out $axil_outputs
set_output_delay {*}$lite_outside -min 0.00      $axil_outputs

# resets and interrupt
set_input_delay  {*}$core_outside -max $core_half [get_ports rst_n]
set_input_delay  {*}$core_outside -min 0.00       [get_ports rst_n]
set_input_delay  {*}$lite_outside -max $lite_half [get_ports lite_rst_n]
set_input_delay  {*}$lite_outside -min 0.00       [get_ports lite_rst_n]
set_output_delay {*}$lite_outside -max $lite_half [get_ports irq]
set_output_delay {*}$lite_outside -min 0.00       [get_ports irq]

# scan: chains 0 to 6 on core_clk, chain 7 on lite_clk
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_outside -max $core_half $core_scan_in
set_input_delay  {*}$core_outside -min 0.00       $core_scan_in
set_output_delay {*}$core_outside -max $core_half $core_scan_out
set_output_delay {*}$core_outside -min 0.00       $core_scan_out
set_input_delay  {*}$lite_outside -max $lite_half [get_ports {scan_in[7]}]
set_input_delay  {*}$lite_outside -min 0.00       [get_ports {scan_in[7]}]
set_output_delay {*}$lite_outside -max $lite_half [get_ports {scan_out[7]}]
set_output_delay {*}$lite_outside -min 0.00       [get_ports {scan_out[7]}]

# scan_en reaches registers and clock gates of both clocks. The flow leaves
# it free, so that shift paths get hold repair, and gives its fan-out tree
# the whole cycle, since every sign-off mode holds it by case analysis.
if {$timing_mode eq "flow"} {
    set scan_en_core 0.00
    set scan_en_lite 0.00
} else {
    set scan_en_core $core_half
    set scan_en_lite $lite_half
}
set_input_delay {*}$core_outside -max $scan_en_core [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.00          [get_ports scan_en]
set_input_delay {*}$lite_outside -max $scan_en_lite [get_ports scan_en] -add_delay
set_input_delay {*}$lite_outside -min 0.00          [get_ports scan_en] -add_delay

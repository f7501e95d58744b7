#!/usr/bin/env bash
# ==============================================================================
# scan_shift.sh  Scan shift and capture through the placed netlist
# ==============================================================================

set -euo pipefail

fault=0
if [[ ${1:-} == --fault ]]; then
    fault=1
fi

odb=${SCAN_ODB:-build/flow/results/ihp-sg13g2/sandspit_yc/base/3_place.odb}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
pdk_root=${PDK_ROOT:-/opt/pdk}
liberty=$flow_home/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
out=build/own/$([[ $fault == 1 ]] && echo scan_fault || echo scan)
bench=tests/scan/scan_shift_tb.sv

if [[ ! -f $odb ]]; then
    echo "scan-shift: FAIL, $odb is missing (make place)"
    exit 1
fi

rm -rf "$out"
mkdir -p "$out"
started=$SECONDS

# ------------------------------------------------------------------------------
# Netlist and chains
# ------------------------------------------------------------------------------

cat > "$out/chains.tcl" <<'EOF'
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set out $::env(SCAN_OUT)

proc is_scan_flop {inst} {
    set master [$inst getMaster]
    return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

# Hold repair puts delay cells on the scan paths too.
proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Input port on a net, or empty
proc input_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    return ""
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# SCD pins and ports that a net reaches, through buffers
proc scan_loads {net} {
    set loads {}
    if {$net eq "NULL"} {
        return $loads
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
            lappend loads [list flop $inst]
        } elseif {[is_buffer $inst]} {
            lappend loads {*}[scan_loads [output_net $inst]]
        }
    }
    return $loads
}

# Clock port of a flop, through buffers and clock gates
proc clock_port {net} {
    if {[dict exists $::clock_roots $net]} {
        return [dict get $::clock_roots $net]
    }
    set root [trace_clock $net]
    dict set ::clock_roots $net $root
    return $root
}

# Input port behind a net, through cells whose master matches the pattern
# and, if asked, through the clock pin of clock gates
proc trace_to_port {net pattern gates} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set port [input_port $net]
        if {$port ne ""} {
            return $port
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        if {$gates && [$driver findITerm CLK] ne "NULL"} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp $pattern [[$driver getMaster] getName]]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc trace_clock {net} {
    return [trace_to_port $net {^sg13g2_(buf|inv|dlygate)} 1]
}

set clock_roots {}
set scan_flops 0
foreach inst [$block getInsts] {
    incr scan_flops [is_scan_flop $inst]
}

# ------------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------------

set lengths {}
set chain_file [open $out/chains.txt w]
set traced 0
set foreign 0
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while 1 {
        set loads [scan_loads $net]
        set next [lsearch -all -inline -index 0 $loads flop]
        if {[lsearch -exact $loads [list port "scan_out\[$chain\]"]] >= 0} {
            if {[llength $next] > 0} {
                puts stderr "chain $chain reaches scan_out and goes on after [llength $flops] flops"
                exit 1
            }
            break
        }
        if {[llength $next] != 1} {
            puts stderr "chain $chain branches to [llength $next] scan inputs after [llength $flops] flops"
            exit 1
        }
        set inst [lindex $next 0 1]
        lappend flops $inst
        if {[llength $flops] > $scan_flops} {
            puts stderr "chain $chain loops"
            exit 1
        }
        set net [[$inst findITerm Q] getNet]
    }
    lappend lengths [llength $flops]
    incr traced [llength $flops]

    set domain [expr {$chain == 7 ? "lite_clk" : "clk"}]
    set position 0
    foreach inst $flops {
        set clock_root [clock_port [[$inst findITerm CLK] getNet]]
        if {$clock_root ne $domain} {
            puts stderr "chain $chain position $position: [$inst getName] is clocked from '$clock_root'"
            incr ::foreign
        }
        puts $chain_file "$chain $position [$inst getName] $clock_root"
        incr position
    }
    dict set ::chain_flops $chain $flops
    puts "chain $chain: [llength $flops] flops"
}
close $chain_file

if {$traced != $scan_flops} {
    puts stderr "chains hold $traced of $scan_flops scan flops"
    exit 1
}
if {$::foreign > 0} {
    puts stderr "$::foreign flops sit in the chain of another clock"
    exit 1
}

# ------------------------------------------------------------------------------
# Bench includes
# ------------------------------------------------------------------------------

set include [open $out/chains.svh w]
puts $include "localparam int LONGEST_CHAIN = [tcl::mathfunc::max {*}$lengths];\n"
puts $include "function automatic int chain_length(int chain);"
puts $include "    case (chain)"
for {set chain 0} {$chain < 8} {incr chain} {
    puts $include "        $chain: return [lindex $lengths $chain];"
}
puts $include "        default: return 0;"
puts $include "    endcase"
puts $include "endfunction"
close $include

# ------------------------------------------------------------------------------
# Capture patterns
# ------------------------------------------------------------------------------

source scripts/scan_capture.tcl

# ------------------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------------------

# Chain 6 skips its flop at position 100, so the chain is one flop short.
# Chain 5 loses the scan input of its flop at position 200 to a tie-low.
# The lite_rst_n port register captures a tie-high in place of its port.
# The first port register behind a leaf gate outside chains 5 and 6 captures
# a tie-low. The first flop outside chains 5 and 6 whose cone went to the SAT
# solver captures a tie-high. Neither has values of its cone held on chains
# 5 and 6, whose checks the bench leaves out.
# First probed flop outside chains 5 and 6 that meets the condition, and its
# port
proc first_probe {condition what} {
    foreach probe $::capture_probes {
        lassign $probe number chain position port inverted name inst leaf_gates wide
        set held [held_chains $probe]
        if {$chain != 5 && $chain != 6 && 5 ni $held && 6 ni $held && [expr $condition]} {
            return [list $inst $port]
        }
    }
    puts stderr "no $what is probed"
    exit 1
}

proc buffered_port {net} {
    return [trace_to_port $net {^sg13g2_(buf|dlygate)} 0]
}

# Ties a pin to a new tie cell's output
proc tie_pin {iterm master output name} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block $name]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_tie]
    [$tie findITerm $output] connect $net
    $iterm disconnect
    $iterm connect $net
}

if {$::env(SCAN_FAULT)} {
    set flops [dict get $::chain_flops 6]
    set skipped [lindex $flops 100]
    set after   [lindex $flops 101]
    set scd [$after findITerm SCD]
    $scd disconnect
    $scd connect [[$skipped findITerm SCD] getNet]
    puts "fault: chain 6 bypasses [string map {\\ {}} [$skipped getName]]"

    set cut [lindex [dict get $::chain_flops 5] 200]
    tie_pin [$cut findITerm SCD] sg13g2_tielo L_LO scan_fault_low
    puts "fault: chain 5 cuts the scan input of [string map {\\ {}} [$cut getName]]"

    set register [$block findInst {lite_reset_n$_DFF_P_}]
    tie_pin [$register findITerm D] sg13g2_tiehi L_HI scan_fault_high
    puts "fault: [$register getName] captures a tie-high"

    lassign [first_probe {$leaf_gates > 0 && [buffered_port [[$inst findITerm D] getNet]] ne ""} \
        "port register behind a leaf gate"] register port
    tie_pin [$register findITerm D] sg13g2_tielo L_LO scan_fault_gated_low
    puts "fault: [string map {\\ {}} [$register getName]] captures a tie-low in place of [string map {\\ {}} $port]"

    set register [lindex [first_probe {$wide} "flop of a wide cone"] 0]
    tie_pin [$register findITerm D] sg13g2_tiehi L_HI scan_fault_wide_high
    puts "fault: [string map {\\ {}} [$register getName]] captures a tie-high behind a wide cone"
}

write_verilog $out/sandspit_yc.v
EOF

echo "== netlist and chains"
SCAN_ODB=$odb SCAN_OUT=$out SCAN_FAULT=$fault SCAN_LIBERTY=$liberty \
    openroad -no_init -no_splash -exit "$out/chains.tcl" > "$out/chains.log" 2>&1 || {
    cat "$out/chains.log"
    echo "scan-shift: FAIL, chain trace stopped"
    exit 1
}
grep -E '^(chain|capture|fault)' "$out/chains.log"

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# Liberty gives every cell but the clock gate, whose model is in the bench.
echo "== cell models"
yosys -q -p "read_liberty -ignore_miss_func $liberty; \
             write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1

sram=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

echo "== verilator"
# The model runs for under a second, so the C++ is compiled without
# optimization to save about a minute.
verilator --binary --timing -j "${NUM_CORES:-8}" -O1 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
    +define+FUNCTIONAL -I"$out" --top-module scan_shift_tb --Mdir "$out/obj" \
    "$out/cells.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$out/sandspit_yc.v" "$bench" \
    > "$out/verilator.log" 2>&1 || {
    tail -30 "$out/verilator.log"
    echo "scan-shift: FAIL, the netlist did not build"
    exit 1
}

echo "== shift"
"$out/obj/Vscan_shift_tb" | tee "$out/sim.log" || true
echo "elapsed $((SECONDS - started)) s"
grep -q '^scan-shift: PASS' "$out/sim.log"

# ==============================================================================
# scan_capture.tcl  Capture patterns for the input boundary flops
# ==============================================================================

# A boundary flop has an input port in the logic cone of its D pin. A probe
# sets scan flops and ports so that D follows one port and every clock gate
# on the flop's clock path is open, for both values of that port and of every
# input left free. Cones are solved exactly on truth tables, one bit for each
# combination of their inputs, so the cones are limited in width.

set leaf_limit    24
set pattern_limit 32
interp recursionlimit {} 5000

# ------------------------------------------------------------------------------
# Cell functions
# ------------------------------------------------------------------------------

# Each combinational output pin of the Liberty becomes a proc that evaluates
# its function on truth tables held as integers. Constants are all ones or
# zero, and inversions are masked only at the end.
set functions {}
set cell ""
set pin ""
set file [open $::env(SCAN_LIBERTY)]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
        set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
        set pin $name
    } elseif {$pin ne "" && [regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
        if {[regexp {IQ} $function]} {
            continue
        }
        set inputs [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
        set body [string map {! ~ * & + |} [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$&}]]
        if {$body eq "1"} {
            set body -1
        }
        proc fn:$cell:$pin $inputs "expr {$body}"
        dict set functions $cell $pin $inputs
    }
}
close $file

proc is_combinational {inst} {
    return [dict exists $::functions [[$inst getMaster] getName]]
}

# ------------------------------------------------------------------------------
# Boundary flops
# ------------------------------------------------------------------------------

# Clocks, scan_en and the scan inputs are set by the tester in capture, so
# they are no inputs of a pattern. The resets are, but their boundary flops
# are only the two reset registers, because rst_n also reaches the
# synchronous reset of every AXI4 master register.
set pattern_ports {}
set queue {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || [regexp {^(clk|lite_clk|scan_en|scan_in\[[0-9]+\])$} $name]} {
        continue
    }
    dict set pattern_ports $name 1
    lappend queue [list [$bterm getNet] [regexp {^(rst_n|lite_rst_n)$} $name]]
}

set boundary {}
set visited {}
while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net reset
    if {$net eq "NULL" || [dict exists $visited $net]} {
        continue
    }
    dict set visited $net 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_scan_flop $inst]} {
            if {[[$iterm getMTerm] getName] eq "D"} {
                dict set boundary $inst 1
            }
        } elseif {$reset ? [is_buffer $inst] : [is_combinational $inst]} {
            lappend queue [list [output_net $inst] $reset]
        }
    }
}

# ------------------------------------------------------------------------------
# Cones
# ------------------------------------------------------------------------------

# Inputs of a cone are ports, scan flops, and nets that no pattern sets
# (macro outputs, scan_in), which must not matter.
proc cone_start {} {
    set ::leaves {}
    set ::leaf_index {}
    set ::nodes {}
    set ::net_source {}
    set ::cone_cells 0
}

proc add_leaf {net key} {
    if {![dict exists $::leaf_index $key]} {
        if {[llength $::leaves] == $::leaf_limit} {
            error "more than $::leaf_limit inputs"
        }
        dict set ::leaf_index $key [llength $::leaves]
        lappend ::leaves $key
    }
    dict set ::net_source $net [list leaf [dict get $::leaf_index $key]]
}

proc trace_cone {net} {
    if {[dict exists $::net_source $net]} {
        return
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set name [$bterm getName]
            if {$name eq "scan_en"} {
                dict set ::net_source $net {const 0}
            } elseif {[dict exists $::pattern_ports $name]} {
                add_leaf $net [list port $name]
            } else {
                add_leaf $net [list free $name]
            }
            return
        }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL"} {
        add_leaf $net [list free [$net getName]]
        return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[is_scan_flop $inst] && $pin eq "Q"} {
        add_leaf $net [list flop $inst]
        return
    }
    if {![dict exists $::functions $master $pin]} {
        add_leaf $net [list free [$net getName]]
        return
    }
    if {[incr ::cone_cells] > 400} {
        error "more than 400 cells"
    }
    set inputs {}
    foreach name [dict get $::functions $master $pin] {
        set input [[$inst findITerm $name] getNet]
        if {$input eq "NULL"} {
            error "[$inst getName]/$name is unconnected"
        }
        trace_cone $input
        lappend inputs $input
    }
    lappend ::nodes [list $net fn:$master:$pin $inputs]
    dict set ::net_source $net node
}

# Clock gates between a flop and its clock port
proc clock_gates {inst} {
    set net [[$inst findITerm CLK] getNet]
    set gates {}
    set inverted 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set port [input_port $net]
        if {$port ne ""} {
            if {$inverted} {
                error "clocked by the falling edge of $port"
            }
            return $gates
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            error "clock net [$net getName] has no driver"
        }
        set master [[$driver getMaster] getName]
        if {[$driver findITerm GATE] ne "NULL"} {
            lappend gates [list $driver [[$driver findITerm GATE] getNet]]
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[regexp {^sg13g2_inv} $master]} {
            set inverted [expr {!$inverted}]
            set net [[$driver findITerm A] getNet]
        } else {
            error "clocked through $master [$driver getName]"
        }
    }
    error "clock path not traced"
}

# ------------------------------------------------------------------------------
# Truth tables
# ------------------------------------------------------------------------------

# Bit m of a table is the value for the input combination m, in which input
# i has the value of bit i of m.
proc input_mask {index size} {
    set width [expr {1 << $index}]
    set mask [expr {((1 << $width) - 1) << $width}]
    for {set period [expr {2 * $width}]} {$period < $size} {set period [expr {2 * $period}]} {
        set mask [expr {$mask | ($mask << $period)}]
    }
    return $mask
}

proc cone_tables {} {
    set size [expr {1 << [llength $::leaves]}]
    set ::all [expr {(1 << $size) - 1}]
    set ::masks {}
    for {set index 0} {$index < [llength $::leaves]} {incr index} {
        lappend ::masks [input_mask $index $size]
    }
    set ::table {}
    dict for {net source} $::net_source {
        switch [lindex $source 0] {
            leaf  { dict set ::table $net [lindex $::masks [lindex $source 1]] }
            const { dict set ::table $net [expr {[lindex $source 1] ? -1 : 0}] }
        }
    }
    foreach node $::nodes {
        lassign $node net function inputs
        dict set ::table $net [$function {*}[lmap input $inputs {dict get $::table $input}]]
    }
}

# Keeps the combinations for which the table holds at both values of input i
proc for_all {table index} {
    set mask [lindex $::masks $index]
    set step [expr {1 << $index}]
    set both [expr {($table & ~$mask) & (($table & $mask) >> $step)}]
    return [expr {$both | ($both << $step)}]
}

proc cube_of {assigned} {
    set cube $::all
    dict for {index value} $assigned {
        set mask [lindex $::masks $index]
        set cube [expr {$value ? $cube & $mask : $cube & ~$mask}]
    }
    return $cube
}

# ------------------------------------------------------------------------------
# Solver
# ------------------------------------------------------------------------------

# Finds values for the inputs of a cone that make the table 1 for every value
# of the inputs left free. The pattern's own values are kept, its probed
# ports and the free nets stay free, and of the new values only those that
# are needed are kept, ports first dropped. Returns a dict of input keys and
# values, or "none".
proc solve {table pattern free_index} {
    set held {}
    set quantified [list $free_index]
    foreach key $::leaves {
        set index [dict get $::leaf_index $key]
        lassign $key kind name
        if {[dict exists $pattern values $key]} {
            dict set held $index [dict get $pattern values $key]
        } elseif {$kind eq "free" || ($kind eq "port" && [dict exists $pattern probed $name])} {
            lappend quantified $index
        }
    }
    if {[dict exists $held $free_index]} {
        return none
    }
    set table [expr {$table & $::all}]
    set reachable $table
    foreach index $quantified {
        set reachable [for_all $reachable $index]
    }
    set reachable [expr {$reachable & [cube_of $held]}]
    if {$reachable == 0} {
        return none
    }
    set combination [expr {[string length [format %llb [expr {$reachable & -$reachable}]]] - 1}]

    set chosen {}
    foreach key $::leaves {
        set index [dict get $::leaf_index $key]
        if {![dict exists $held $index] && [lsearch -exact $quantified $index] < 0} {
            dict set chosen $index [expr {($combination >> $index) & 1}]
        }
    }
    set order {}
    foreach kind {port flop} {
        foreach index [dict keys $chosen] {
            if {[lindex $::leaves $index 0] eq $kind} {
                lappend order $index
            }
        }
    }
    foreach index $order {
        set trial [dict remove $chosen $index]
        set cube [cube_of [dict merge $held $trial]]
        if {($table & $cube) == $cube} {
            set chosen $trial
        }
    }

    set values {}
    dict for {index value} $chosen {
        dict set values [lindex $::leaves $index] $value
    }
    return $values
}

# ------------------------------------------------------------------------------
# Patterns
# ------------------------------------------------------------------------------

set place {}
dict for {chain flops} $::chain_flops {
    set position 0
    foreach inst $flops {
        dict set place $inst [list $chain $position]
        incr position
    }
}

# Flops in chain order, so that the patterns do not depend on the database's
# instance order
set targets {}
dict for {chain flops} $::chain_flops {
    foreach inst $flops {
        if {[dict exists $boundary $inst]} {
            lappend targets $inst
        }
    }
}

set patterns {}
set capture_probes {}
set unreached {}
foreach inst $targets {
    set name [string map {\\ {}} [$inst getName]]
    cone_start
    if {[catch {
        trace_cone [[$inst findITerm D] getNet]
        set gates [clock_gates $inst]
        foreach gate $gates {
            trace_cone [lindex $gate 1]
        }
    } message]} {
        lappend unreached [list $name $message]
        continue
    }
    cone_tables

    set open -1
    set leaf_gates 0
    foreach gate $gates {
        set open [expr {$open & [dict get $::table [lindex $gate 1]]}]
        incr leaf_gates [expr {![string match *u_root_gate* [[lindex $gate 0] getName]]}]
    }
    set data [dict get $::table [[$inst findITerm D] getNet]]

    # Each port of the cone, D equal to it or to its inverse. A data port is
    # tried ahead of the resets, which reach every AXI4 master register.
    set options {}
    foreach key [concat [lsearch -all -inline -not -regexp $::leaves {^port (rst_n|lite_rst_n)$}] \
                        [lsearch -all -inline -regexp $::leaves {^port (rst_n|lite_rst_n)$}]] {
        lassign $key kind port
        if {$kind ne "port"} {
            continue
        }
        set index [dict get $::leaf_index $key]
        set follows [expr {$data ^ [lindex $::masks $index]}]
        lappend options [list $port $index 0 [expr {$open & ~$follows}]]
        lappend options [list $port $index 1 [expr {$open & $follows}]]
    }

    # The first option that some pattern takes, in the first pattern that
    # takes it, or else in a new one
    set placed 0
    foreach option $options {
        lassign $option port index inverted table
        for {set number 0} {$number <= [llength $patterns]} {incr number} {
            set pattern [expr {$number < [llength $patterns] ? [lindex $patterns $number] : {values {} probed {}}}]
            set values [solve $table $pattern $index]
            if {$values ne "none"} {
                break
            }
        }
        if {$values eq "none"} {
            continue
        }
        dict set pattern values [dict merge [dict get $pattern values] $values]
        dict set pattern probed $port 1
        if {$number < [llength $patterns]} {
            lset patterns $number $pattern
        } else {
            lappend patterns $pattern
        }
        lassign [dict get $place $inst] chain position
        lappend capture_probes [list $number $chain $position $port $inverted $name $inst $leaf_gates]
        set placed 1
        break
    }
    if {!$placed} {
        lappend unreached [list $name "no port reaches D with its clock gates open"]
    }
    if {[llength $patterns] > $pattern_limit} {
        puts stderr "capture needs more than $pattern_limit patterns"
        exit 1
    }
}

# ------------------------------------------------------------------------------
# Bench include
# ------------------------------------------------------------------------------

set include [open $out/patterns.svh w]
puts $include "localparam int PATTERNS       = [llength $patterns];"
puts $include "localparam int PROBES         = [llength $capture_probes];"
puts $include "localparam int BOUNDARY_FLOPS = [dict size $boundary];\n"

# One case arm per pattern, with a line for each value of the given kind
proc pattern_task {include name patterns kind line {preamble ""}} {
    puts $include "task automatic ${name}(int pattern);"
    if {$preamble ne ""} {
        puts $include $preamble
    }
    puts $include "    case (pattern)"
    set number 0
    foreach pattern $patterns {
        puts $include "        $number: begin"
        dict for {key value} [dict get $pattern values] {
            lassign $key value_kind object
            if {$value_kind eq $kind} {
                puts $include "            [apply $line $object $value]"
            }
        }
        puts $include "        end"
        incr number
    }
    puts $include "        default: ;"
    puts $include "    endcase"
    puts $include "endtask\n"
}

pattern_task $include load_pattern $patterns flop {{inst value} {
    lassign [dict get $::place $inst] chain position
    return "force_bit($chain, $position, 1'b$value);"
}} {    foreach (forced[chain, position]) forced[chain][position] = 0;}

pattern_task $include hold_inputs $patterns port {{port value} {
    return "[string map {\\ {}} $port] = 1'b$value;"
}}

puts $include "task automatic check_capture(int pattern);"
puts $include "    case (pattern)"
for {set number 0} {$number < [llength $patterns]} {incr number} {
    puts $include "        $number: begin"
    foreach probe [lsearch -all -inline -index 0 $capture_probes $number] {
        lassign $probe number chain position port inverted name
        set port [string map {\\ {}} $port]
        puts $include "            expect_capture($chain, $position, [expr {$inverted ? "!" : ""}]$port, \"$name\");"
    }
    puts $include "        end"
}
puts $include "        default: ;"
puts $include "    endcase"
puts $include "endtask"
close $include

set listing [open $out/unreached.txt w]
foreach entry $unreached {
    puts $listing [join $entry "  "]
}
close $listing
puts "capture probes: [llength $capture_probes] of [dict size $boundary] boundary flops in [llength $patterns] patterns"

# ==============================================================================
# scan_capture.tcl  Capture patterns for the input boundary flops
# ==============================================================================

# A boundary flop has an input port in the logic cone of its D pin. A probe
# sets scan flops and ports so that D follows one port and every clock gate
# on the flop's clock path is open, for both values of that port and of every
# input left free. Cones are solved exactly on truth tables, one bit for each
# combination of their inputs, so a table takes at most 24 inputs. Wider
# cones go to yosys's SAT solver.

set leaf_limit      24
set wide_leaf_limit 1024
set wide_cell_limit 5000
set pattern_limit   32
interp recursionlimit {} 5000

# ------------------------------------------------------------------------------
# Cell functions
# ------------------------------------------------------------------------------

# Each combinational output pin of the Liberty becomes a proc that evaluates
# its function on truth tables held as integers. Constants are all ones or
# zero, and inversions are masked only at the end. The function is kept as a
# Verilog expression as well.
set functions {}
set expressions {}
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
        dict set expressions fn:$cell:$pin [expr {$body in {0 1} ? "1'b$body" : $body}]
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
        if {[llength $::leaves] == $::wide_leaf_limit} {
            error "more than $::wide_leaf_limit inputs"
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
    if {[incr ::cone_cells] > $::wide_cell_limit} {
        error "more than $::wide_cell_limit cells"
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

# Leaves that the pattern sets, by index, and the leaves left free: the
# probed input, free nets and the ports that the pattern probes
proc split_leaves {pattern first} {
    set held {}
    set free [list $first]
    foreach key $::leaves {
        set index [dict get $::leaf_index $key]
        lassign $key kind name
        if {[dict exists $pattern values $key]} {
            dict set held $index [dict get $pattern values $key]
        } elseif {$kind eq "free" || ($kind eq "port" && [dict exists $pattern probed $name])} {
            lappend free $index
        }
    }
    return [list $held $free]
}

# Finds values for the inputs of a cone that make the table 1 for every value
# of the inputs left free. The pattern's own values are kept, its probed
# ports and the free nets stay free, and of the new values only those that
# are needed are kept, ports first dropped. Returns a dict of input keys and
# values, or "none".
proc solve {table pattern free_index} {
    lassign [split_leaves $pattern $free_index] held quantified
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
# Wide cones
# ------------------------------------------------------------------------------

# A cone with more inputs than a table takes goes to yosys's SAT solver. The
# cone is written once for every combination of the inputs that must stay
# free (the port, ports that the pattern probes, free nets), with the other
# inputs shared, and the solver looks for values of these that open every
# clock gate and make D equal to the port, or to its inverse, in every copy.
# Its model is checked here on the cone's own cells, and then every value not
# needed for the goal is dropped, ports first. A value is kept when more than
# 16 inputs would then matter, so that each check's table stays small.

set sat_timeout  60
set copies_limit 64
set check_limit  16

# Masks of up to eight unknown inputs of one cell
set local_masks {}
for {set index 0} {$index < 8} {incr index} {
    lappend local_masks [input_mask $index 256]
}

# A cell on the values 0, 1 and x
proc ternary {function arguments} {
    set unknown 0
    set inputs {}
    foreach value $arguments {
        if {$value eq "x"} {
            lappend inputs [lindex $::local_masks $unknown]
            incr unknown
        } else {
            lappend inputs [expr {$value ? -1 : 0}]
        }
    }
    set all [expr {(1 << (1 << $unknown)) - 1}]
    set result [expr {[$function {*}$inputs] & $all}]
    if {$result == 0} {
        return 0
    } elseif {$result == $all} {
        return 1
    }
    return x
}

# Numbers every net of the cone
proc wide_start {data enables} {
    set ids {}
    set ::wide_initial {}
    set ::wide_leaf {}
    set ::wide_inputs {}
    dict for {net source} $::net_source {
        dict set ids $net [llength $::wide_initial]
        lappend ::wide_inputs {}
        switch [lindex $source 0] {
            leaf {
                lappend ::wide_initial x
                lappend ::wide_leaf [lindex $source 1]
            }
            const {
                lappend ::wide_initial [lindex $source 1]
                lappend ::wide_leaf -1
            }
            default {
                lappend ::wide_initial x
                lappend ::wide_leaf -1
            }
        }
    }
    set ::leaf_id [lrepeat [llength $::leaves] -1]
    for {set id 0} {$id < [llength $::wide_leaf]} {incr id} {
        if {[lindex $::wide_leaf $id] >= 0} {
            lset ::leaf_id [lindex $::wide_leaf $id] $id
        }
    }
    set ::wide_nodes {}
    foreach node $::nodes {
        lassign $node net function inputs
        set id [dict get $ids $net]
        set input_ids [lmap input $inputs {dict get $ids $input}]
        lset ::wide_inputs $id $input_ids
        lappend ::wide_nodes [list $id $function $input_ids]
    }
    set ::wide_data [dict get $ids $data]
    set ::wide_enables [lmap net $enables {dict get $ids $net}]
}

proc wide_values {fixed} {
    set values $::wide_initial
    dict for {index value} $fixed {
        lset values [lindex $::leaf_id $index] $value
    }
    foreach node $::wide_nodes {
        lassign $node id function inputs
        lset values $id [ternary $function [lmap input $inputs {lindex $values $input}]]
    }
    return $values
}

# Inputs with an unknown value that reach the given nets through unknown
# cells, and those cells
proc wide_live {values roots} {
    set leaves {}
    set seen {}
    set stack $roots
    while {[llength $stack] > 0} {
        set id [lindex $stack end]
        set stack [lreplace $stack end end]
        if {[dict exists $seen $id] || [lindex $values $id] ne "x"} {
            continue
        }
        dict set seen $id 1
        set leaf [lindex $::wide_leaf $id]
        if {$leaf >= 0} {
            lappend leaves $leaf
        } else {
            lappend stack {*}[lindex $::wide_inputs $id]
        }
    }
    return [list $leaves $seen]
}

# True when the clock gates are open and D follows the port, inverted or
# not, for every value of the inputs not set. Cells are evaluated with the
# port at 0 and at 1, and a table is built over the inputs that still matter.
proc wide_holds {fixed port inverted} {
    set low  [wide_values [dict merge $fixed [list $port 0]]]
    set high [wide_values [dict merge $fixed [list $port 1]]]
    if {[lindex $low $::wide_data] ne "x" && [lindex $low $::wide_data] eq [lindex $high $::wide_data]} {
        return 0
    }
    set values [lmap value_low $low value_high $high {
        expr {$value_low eq $value_high ? $value_low : "x"}
    }]
    lset values [lindex $::leaf_id $port] x
    lassign [wide_live $values [concat $::wide_data $::wide_enables]] live seen
    if {[llength $live] > $::check_limit || $port ni $live} {
        return 0
    }

    set size [expr {1 << [llength $live]}]
    set ::all [expr {(1 << $size) - 1}]
    set tables {}
    set index 0
    foreach leaf $live {
        dict set tables [lindex $::leaf_id $leaf] [input_mask $index $size]
        incr index
    }
    foreach node $::wide_nodes {
        lassign $node id function inputs
        if {[dict exists $seen $id]} {
            dict set tables $id [$function {*}[lmap input $inputs {
                set value [lindex $values $input]
                expr {$value eq "x" ? [dict get $tables $input] : ($value ? -1 : 0)}
            }]]
        }
    }
    set goal [expr {[dict get $tables $::wide_data] ^ [dict get $tables [lindex $::leaf_id $port]]}]
    if {!$inverted} {
        set goal [expr {~$goal}]
    }
    foreach enable $::wide_enables {
        set value [lindex $values $enable]
        if {$value eq "x"} {
            set goal [expr {$goal & [dict get $tables $enable]}]
        } elseif {!$value} {
            return 0
        }
    }
    return [expr {($goal & $::all) == $::all}]
}

# Writes the cone's copies as a Verilog module with the output ok
proc wide_verilog {file held free} {
    set channel [open $file w]
    set ports {}
    for {set index 0} {$index < [llength $::leaves]} {incr index} {
        if {![dict exists $held $index] && [lsearch -exact $free $index] < 0} {
            lappend ports "input leaf_$index"
        }
    }
    lappend ports "input inverted" "output ok"
    puts $channel "module cone ([join $ports {, }]);"

    set goals {}
    for {set copy 0} {$copy < (1 << [llength $free])} {incr copy} {
        for {set id 0} {$id < [llength $::wide_leaf]} {incr id} {
            set leaf [lindex $::wide_leaf $id]
            set position [lsearch -exact $free $leaf]
            if {$leaf < 0} {
                set value [lindex $::wide_initial $id]
                if {$value ne "x"} {
                    puts $channel "    wire w${id}_$copy = 1'b$value;"
                }
            } elseif {[dict exists $held $leaf]} {
                puts $channel "    wire w${id}_$copy = 1'b[dict get $held $leaf];"
            } elseif {$position >= 0} {
                puts $channel "    wire w${id}_$copy = 1'b[expr {($copy >> $position) & 1}];"
            } else {
                puts $channel "    wire w${id}_$copy = leaf_$leaf;"
            }
        }
        foreach node $::wide_nodes {
            lassign $node id function inputs
            set map {}
            foreach name [dict get $::functions {*}[lrange [split $function :] 1 2]] input $inputs {
                lappend map "\$$name" w${input}_$copy
            }
            set map [lsort -stride 2 -command {apply {{a b} {expr {[string length $b] - [string length $a]}}}} $map]
            puts $channel "    wire w${id}_$copy = [string map $map [dict get $::expressions $function]];"
        }
        set port_value [expr {$copy & 1}]
        set goal "(w${::wide_data}_$copy == (1'b$port_value ^ inverted))"
        foreach enable $::wide_enables {
            append goal " & w${enable}_$copy"
        }
        lappend goals "($goal)"
    }
    puts $channel "    assign ok = [join $goals { & }];"
    puts $channel "endmodule"
    close $channel
}

# Like solve, for a wide cone. Returns the new values and whether D follows
# the port inverted, or "none".
proc wide_solve {pattern port} {
    lassign [split_leaves $pattern $port] held free
    if {[dict exists $held $port]} {
        return none
    }
    if {(1 << [llength $free]) > $::copies_limit} {
        set ::sat_undecided 1
        return none
    }

    set file $::out/cone.v
    wide_verilog $file $held $free
    if {[catch {exec -ignorestderr yosys -q -l $::out/cone.log -p "read_verilog $file; sat -timeout $::sat_timeout -set ok 1 -show-inputs"} message]} {
        error "yosys sat: $message"
    }
    set log [read [set channel [open $::out/cone.log]]][close $channel]
    if {![regexp {TIMEOUT} $log] && [regexp {no model found} $log]} {
        return none
    }
    if {![regexp {\n\s*\\inverted\s+([01])\s} $log -> inverted]} {
        set ::sat_undecided 1
        return none
    }
    set found $held
    foreach {line index value} [regexp -all -inline -line {^\s*\\leaf_([0-9]+)\s+([01])\s} $log] {
        dict set found $index $value
    }
    if {![wide_holds $found $port $inverted]} {
        error "the SAT model of [lindex $::leaves $port 1] fails on the cone's cells"
    }

    set chosen [dict remove $found {*}[dict keys $held]]
    foreach kind {port flop} {
        foreach index [dict keys $chosen] {
            if {[lindex $::leaves $index 0] eq $kind} {
                set trial [dict remove $chosen $index]
                if {[wide_holds [dict merge $held $trial] $port $inverted]} {
                    set chosen $trial
                }
            }
        }
    }

    set values {}
    dict for {index value} $chosen {
        dict set values [lindex $::leaves $index] $value
    }
    return [list $values $inverted]
}

# A solution found alone fits a pattern that sets none of its inputs
# otherwise, probes none of them and does not set the port.
proc fits {pattern values port} {
    if {[dict exists $pattern values [list port $port]]} {
        return 0
    }
    dict for {key value} $values {
        lassign $key kind name
        if {[dict exists $pattern values $key] && [dict get $pattern values $key] != $value} {
            return 0
        }
        if {$kind eq "port" && [dict exists $pattern probed $name]} {
            return 0
        }
    }
    return 1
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
    set wide [expr {[llength $::leaves] > $::leaf_limit}]
    set leaf_gates 0
    foreach gate $gates {
        incr leaf_gates [expr {![string match *u_root_gate* [[lindex $gate 0] getName]]}]
    }
    if {$wide} {
        wide_start [[$inst findITerm D] getNet] [lmap gate $gates {lindex $gate 1}]
    } else {
        cone_tables
        set open -1
        foreach gate $gates {
            set open [expr {$open & [dict get $::table [lindex $gate 1]]}]
        }
        set data [dict get $::table [[$inst findITerm D] getNet]]
    }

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
        if {$wide} {
            lappend options [list $port $index]
        } else {
            set follows [expr {$data ^ [lindex $::masks $index]}]
            lappend options [list $port $index 0 [expr {$open & ~$follows}]]
            lappend options [list $port $index 1 [expr {$open & $follows}]]
        }
    }

    # The first option that some pattern takes, in the first pattern that
    # takes it, or else in a new one. A wide cone is solved alone first, and
    # a pattern that its solution fits takes it without another search.
    set placed 0
    set undecided 0
    foreach option $options {
        if {$wide} {
            lassign $option port index
            set ::sat_undecided 0
            set alone [wide_solve {values {} probed {}} $index]
            if {$alone eq "none"} {
                incr undecided $::sat_undecided
                continue
            }
            for {set number 0} {$number < [llength $patterns]} {incr number} {
                set pattern [lindex $patterns $number]
                if {[fits $pattern [lindex $alone 0] $port]} {
                    set found $alone
                } else {
                    set found [wide_solve $pattern $index]
                }
                if {$found ne "none"} {
                    break
                }
            }
            if {$number == [llength $patterns]} {
                set pattern {values {} probed {}}
                set found $alone
            }
            lassign $found values inverted
        } else {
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
        }
        dict set pattern values [dict merge [dict get $pattern values] $values]
        dict set pattern probed $port 1
        if {$number < [llength $patterns]} {
            lset patterns $number $pattern
        } else {
            lappend patterns $pattern
        }
        lassign [dict get $place $inst] chain position
        set cone_flops {}
        foreach key $::leaves {
            if {[lindex $key 0] eq "flop"} {
                lappend cone_flops [lindex $key 1]
            }
        }
        lappend capture_probes [list $number $chain $position $port $inverted $name $inst $leaf_gates $wide $cone_flops]
        set placed 1
        break
    }
    if {!$placed && $undecided > 0} {
        puts stderr "$name: the SAT solver did not decide $undecided of its ports"
        exit 1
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

# Chains that hold a value of a probe's cone in its pattern. A check is
# judged only when these chains and its own shift, since a chain that does
# not shift loads other values than the pattern's.
proc held_chains {probe} {
    lassign $probe number chain position port inverted name inst leaf_gates wide cone_flops
    set values [dict get [lindex $::patterns $number] values]
    set chains {}
    foreach flop $cone_flops {
        if {[dict exists $values [list flop $flop]]} {
            dict set chains [lindex [dict get $::place $flop] 0] 1
        }
    }
    return [lsort -integer [dict keys $chains]]
}

puts $include "task automatic check_capture(int pattern);"
puts $include "    case (pattern)"
for {set number 0} {$number < [llength $patterns]} {incr number} {
    puts $include "        $number: begin"
    foreach probe [lsearch -all -inline -index 0 $capture_probes $number] {
        lassign $probe number chain position port inverted name
        set port [string map {\\ {}} $port]
        set mask 0
        foreach held [held_chains $probe] {
            set mask [expr {$mask | (1 << $held)}]
        }
        puts $include "            expect_capture($chain, $position, [expr {$inverted ? "!" : ""}]$port, \"$name\", 8'd$mask);"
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

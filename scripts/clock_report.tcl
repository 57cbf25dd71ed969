# Clock tree and SRAM hold report

# Check the environment
foreach name {FLOW_DIR DB CORNER THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FLOW FAIL: clock report: environment variable $name is not set"
        exit 1
    }
}
source [file join [file dirname [info script]] .. flow setup.tcl]

# Check the corner and the files
set corner $::env(CORNER)
if {![dict exists $corner_views $corner]} {
    fail "clock report: corner $corner is not one of [dict keys $corner_views]"
}
set corners [list $corner]
set odb $::env(DB)
set spef ""
if {[info exists ::env(SPEF)]} {
    set spef $::env(SPEF)
}
foreach file [list $odb $spef $sdc_func] {
    if {$file ne "" && ![file readable $file]} {
        fail "clock report: cannot read $file"
    }
}
set report_file $flow_dir/reports/clock_$corner.txt
file mkdir [file dirname $report_file]
file delete $report_file

# Record a figure, refusing anything that is not a finite number
set report_lines {}
proc number {value what} {
    if {![string is double -strict $value] || [string match -nocase *inf* $value] || [string match -nocase *nan* $value]} {
        fail "clock report: $what has no value ($value)"
    }
    return $value
}
proc figure {name value unit {format %.3f}} {
    global report_lines
    set line [format "%s $format %s" $name [number $value $name] $unit]
    lappend report_lines $line
    puts "  $line"
}
proc note {text} {
    global report_lines
    lappend report_lines "# $text"
}

puts "clock report: $odb at the $corner corner"
read_libraries
read_db $odb
set_parasitics
set_routing_layers -signal $signal_layers -clock $signal_layers
set block [ord::get_db_block]

# Annotate parasitics from the SPEF, the global route or the placement
if {$spef ne ""} {
    set parasitics "SPEF $spef"
} elseif {[grt::have_routes]} {
    set parasitics "global route estimate"
} else {
    set parasitics "placement estimate"
}
proc annotate {} {
    global spef parasitics
    if {$spef ne ""} {
        read_spef $spef
    } elseif {$parasitics eq "global route estimate"} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
}
puts "clock report: parasitics from the $parasitics"
annotate

# Read the functional constraints with propagated clocks.
# Parasitics are annotated again afterwards, because OpenSTA times a port load set after them wrongly.
set ::clock_tree_built 1
read_constraints $sdc_func
annotate
foreach clock {clk_core clk_tref} {
    if {![get_property [get_clocks $clock] is_propagated]} {
        fail "clock report: $clock is not propagated"
    }
}
note "$odb, $corner corner, parasitics from the $parasitics"
note "arrivals are the latest rising clock arrivals, with the constraints' derates"

# Find the net on the clock's source port
proc port_net {clock} {
    set port [get_full_name [get_property [get_clocks $clock] sources]]
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "clock report: the source port $port of $clock is on no net"
    }
    return [get_nets [[$bterm getNet] getName]]
}

# Refuse a database whose clock ports still drive registers directly
foreach clock {clk_core clk_tref} {
    set direct 0
    set loads 0
    foreach pin [get_pins -of_objects [port_net $clock]] {
        if {[get_property $pin direction] ne "input"} continue
        incr loads
        if {[get_property $pin is_register_clock]} {
            incr direct
        }
    }
    if {!$loads} {
        fail "clock report: the port of $clock drives nothing"
    }
    if {$direct} {
        fail "clock report: $clock drives $direct register clock pins straight from its port, so $odb has no clock tree"
    }
}

# Measure register leaves by clock, leaving out the SRAMs
puts "clock report: register leaves"
foreach clock {clk_core clk_tref} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_property [get_cells -of_objects $pin] liberty_cell] is_memory]} continue
        lappend arrivals [number [get_property $pin arrival_max_rise] "arrival at [get_full_name $pin]"]
    }
    if {![llength $arrivals]} {
        fail "clock report: $clock reaches no register"
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean($clock) [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    figure ${clock}_leaves [llength $arrivals] pins %d
    figure ${clock}_insertion_min $low ns
    figure ${clock}_insertion_mean $mean($clock) ns
    figure ${clock}_insertion_max $high ns
    figure ${clock}_skew [expr {$high - $low}] ns
}

# Sort the SRAM pins into clocks, tied inputs and timed inputs
set srams {}
set sram_clock_pins {}
set tied 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set cell [get_cells [$inst getName]]
    lappend srams $cell
    set inputs($cell) {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[sta::pin_sim_logic_value $pin] ne "X"} {
            incr tied
        } elseif {[get_property $pin is_clock]} {
            lappend sram_clock_pins $pin
        } else {
            lappend inputs($cell) $pin
        }
    }
}
if {![llength $srams] || ![llength $sram_clock_pins]} {
    fail "clock report: found [llength $srams] SRAMs with [llength $sram_clock_pins] clock pins"
}

# Measure each SRAM clock pin against the clk_core register mean
puts "clock report: SRAM clock pins"
figure sram_clock_pins [llength $sram_clock_pins] pins %d
set leads {}
foreach pin $sram_clock_pins {
    set name [get_full_name $pin]
    if {"clk_core" ni [lmap clock [get_property $pin clocks] {get_property $clock name}]} {
        fail "clock report: clk_core does not reach $name"
    }
    set arrival [number [get_property $pin arrival_max_rise] "arrival at $name"]
    set lead [expr {$mean(clk_core) - $arrival}]
    lappend leads $lead
    figure sram_insertion/$name $arrival ns
    figure sram_lead/$name $lead ns
}
figure sram_lead_mean [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}] ns
figure sram_lead_min [tcl::mathfunc::min {*}$leads] ns
figure sram_lead_max [tcl::mathfunc::max {*}$leads] ns

# Time the setup of the paths that the SRAM lead trades against each other
puts "clock report: SRAM read and write setup"
set read_worst ""
set write_worst ""
foreach cell $srams {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || $slack > 1e10} continue
        if {$read_worst eq "" || $slack < $read_worst} {
            set read_worst $slack
            set read_pin [get_full_name $pin]
        }
    }
    foreach pin $inputs($cell) {
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || $slack > 1e10} continue
        if {$write_worst eq "" || $slack < $write_worst} {
            set write_worst $slack
            set write_pin [get_full_name $pin]
        }
    }
}
if {$read_worst eq "" || $write_worst eq ""} {
    fail "clock report: no timed SRAM read or write path"
}
figure sram_read_setup_slack $read_worst ns
note "worst SRAM read path starts at $read_pin"
figure sram_write_setup_slack $write_worst ns
note "worst SRAM write path ends at $write_pin"

# Split the register skew by clock gate and by quarter of the core width
puts "clock report: register skew by branch"
proc clock_gate_of {pin} {
    set seen 0
    while {$seen < 40} {
        incr seen
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} { return "" }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} { return "" }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match sg13g2_*lgcp* $master]} { return [get_full_name $cell] }
        set pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
        if {$pin eq ""} { return "" }
    }
    return ""
}
set core [$block getCoreArea]
set quarter [expr {([$core xMax] - [$core xMin]) / 4.0}]
foreach group {gated free q1 q2 q3 q4} {
    set group_arrivals($group) {}
}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_property $cell liberty_cell] is_memory]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[clock_gate_of $pin] ne ""} {
        lappend group_arrivals(gated) $arrival
    } else {
        lappend group_arrivals(free) $arrival
    }
    set x [lindex [[sta::sta_to_db_inst $cell] getLocation] 0]
    set index [expr {min(4, 1 + int(($x - [$core xMin]) / $quarter))}]
    lappend group_arrivals(q$index) $arrival
}
foreach group {gated free q1 q2 q3 q4} {
    set values $group_arrivals($group)
    if {![llength $values]} {
        note "no clk_core register leaves in group $group"
        continue
    }
    figure clk_core_${group}_leaves [llength $values] pins %d
    figure clk_core_${group}_insertion_min [tcl::mathfunc::min {*}$values] ns
    figure clk_core_${group}_insertion_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] ns
    figure clk_core_${group}_insertion_max [tcl::mathfunc::max {*}$values] ns
}
note "gated leaves sit behind a clock gate; q1 to q4 are quarters of the core width, west to east"

# Walk both trees from their ports through buffers, inverters and clock gates
puts "clock report: clock nets"
set pending {}
foreach clock {clk_core clk_tref} {
    lappend pending [port_net $clock]
}
set clock_nets 0
set tree_cells {}
set worst_fanout 0
set worst_slew 0.0
set sinks 0
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    incr clock_nets
    set loads 0
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] ne "input"} continue
        incr loads
        set cell [get_cells -of_objects $pin]
        set library_cell [get_property $cell liberty_cell]
        set clock_pin [get_property $pin is_clock]
        if {$clock_pin} {
            incr sinks
            set slew [number [get_property $pin slew_max] "slew at [get_full_name $pin]"]
            if {$slew > $worst_slew} {
                set worst_slew $slew
                set worst_slew_pin [get_full_name $pin]
            }
        }
        if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter] ||
            ($clock_pin && ![get_property $pin is_register_clock])} {
            dict set tree_cells [get_full_name $cell] [get_property $cell ref_name]
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                set next [get_nets -quiet -of_objects $output]
                if {$next ni {"" NULL}} {
                    lappend pending $next
                }
            }
        }
    }
    if {$loads > $worst_fanout} {
        set worst_fanout $loads
        set worst_fanout_net [get_full_name $net]
    }
}
if {!$sinks} {
    fail "clock report: the clock nets reach no clock pin"
}
figure clock_nets $clock_nets nets %d
figure clock_pins $sinks pins %d
figure clock_pin_slew_max [expr {$worst_slew * 1000.0}] ps %.1f
note "slowest clock pin: $worst_slew_pin"
figure clock_net_fanout_max $worst_fanout loads %d
note "widest clock net: $worst_fanout_net"

# Count the tree's cells by master
set masters {}
foreach master [dict values $tree_cells] {
    dict incr masters $master
}
if {![dict size $masters]} {
    fail "clock report: the clock nets pass through no buffer, inverter or clock gate"
}
foreach master [lsort [dict keys $masters]] {
    figure clock_cells/$master [dict get $masters $master] cells %d
}
figure clock_cells [dict size $tree_cells] cells %d
note "clock cells are the buffers, inverters and clock gates on the clock nets, delay cells ahead of the SRAM branch included"

# Measure the hold buffers against the standard cells.
# Fill and decap cells are left out, since routing adds them after every repair.
puts "clock report: hold buffers"
set hold_area 0.0
set hold_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
note "hold buffers are the instances named hold<N> by repair_timing -hold"
figure hold_buffers $hold_count cells %d
figure hold_buffer_area $hold_area um2 %.1f
figure cell_area $cell_area um2 %.1f
figure hold_buffer_share [expr {100.0 * $hold_area / $cell_area}] % %.2f
figure hold_buffer_share_limit 8 % %.2f

# Time hold at every SRAM signal input with 40 ps, then 60 ps, of hold uncertainty
figure sram_inputs_tied $tied pins %d
figure sram_inputs_timed [tcl::mathop::+ {*}[lmap cell $srams {llength $inputs($cell)}]] pins %d
foreach uncertainty {0.04 0.06} {
    set label [format %.0fps [expr {$uncertainty * 1000}]]
    puts "clock report: SRAM input hold at $label of uncertainty"
    set_clock_uncertainty -hold $uncertainty [all_clocks]
    set worst_all ""
    set failing_all 0
    foreach cell $srams {
        set worst ""
        set failing 0
        foreach pin $inputs($cell) {
            set slack [number [get_property $pin slack_min] "hold slack at [get_full_name $pin]"]
            if {$slack < 0} {
                incr failing
            }
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set worst_pin [get_full_name $pin]
            }
        }
        if {$worst eq ""} {
            fail "clock report: [get_full_name $cell] has no timed input"
        }
        figure sram_hold_slack_$label/[get_full_name $cell] $worst ns
        figure sram_hold_failing_$label/[get_full_name $cell] $failing pins %d
        incr failing_all $failing
        if {$worst_all eq "" || $worst < $worst_all} {
            set worst_all $worst
            set worst_all_pin $worst_pin
        }
    }
    figure sram_hold_slack_$label $worst_all ns
    figure sram_hold_failing_$label $failing_all pins %d
    note "worst SRAM hold at $label: $worst_all_pin"
}

# Write the report
set file [open $report_file w]
puts $file [join $report_lines \n]
close $file
puts "clock report: wrote $report_file"

# Reset cones of the pilot SRAMs and the station time

set netlist $::env(NETLIST)
set top mesa_bpd
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set failures 0

# Stop on anything that the check cannot do
proc fail_now {message} {
    puts "check_reset_cones: $message"
    puts "FAIL"
    exit 1
}

# Print and count an offending path
proc offend {message {flop ""}} {
    global failures offenders
    puts "  offender: $message"
    incr failures
    if {$flop ne ""} {
        dict set offenders $flop 1
    }
}

# Read the kit views and the synthesized netlist
if {![file exists $netlist]} {
    fail_now "no netlist $netlist"
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
read_verilog $netlist
link_design $top
puts "check_reset_cones: read $netlist"

# Index the asynchronous set and reset pins by flop
set async_pins [dict create]
foreach pin [all_registers -async_pins] {
    dict lappend async_pins [get_full_name [get_cells -of_objects $pin]] $pin
}
puts "check_reset_cones: [llength [all_registers -cells]] flops, [dict size $async_pins] with an asynchronous set or reset pin"

# Return the startpoints of a pin's combinational fan-in as full names, with
# a pin that has no fan-in of its own listed as itself
proc startpoints {pin} {
    set names {}
    foreach object [get_fanin -to $pin -flat -startpoints_only -trace_arcs all] {
        lappend names [get_full_name $object]
    }
    return [lsort -unique $names]
}

# Tell whether a pin is tied, which is when its net is driven by a cell without
# inputs (a tie cell)
proc tied {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return 0
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
        return 0
    }
    set driver_cell [get_cells -of_objects $drivers]
    return [expr {[llength [get_pins -quiet -of_objects $driver_cell -filter "direction == input"]] == 0}]
}

# List the sources of a flop's asynchronous pins that are not tied, empty when
# the flop has none. Each source is a port or a startpoint flop.
set reset_cache [dict create]
proc reset_sources {flop} {
    global async_pins reset_cache
    if {[dict exists $reset_cache $flop]} {
        return [dict get $reset_cache $flop]
    }
    set sources {}
    if {[dict exists $async_pins $flop]} {
        foreach pin [dict get $async_pins $flop] {
            if {[tied $pin]} {
                continue
            }
            set pin_name [get_full_name $pin]
            set found 0
            foreach start [startpoints $pin] {
                if {$start eq $pin_name} {
                    continue
                }
                lappend sources [source_name $start]
                set found 1
            }
            if {!$found} {
                lappend sources "undriven [get_name $pin]"
            }
        }
    }
    set sources [lsort -unique $sources]
    dict set reset_cache $flop $sources
    return $sources
}

# Name a startpoint by its port or by its flop
proc source_name {start} {
    set slash [string last / $start]
    if {$slash < 0} {
        return $start
    }
    return [string range $start 0 [expr {$slash - 1}]]
}

# Find the startpoints of a sink pin, failing on an empty fan-in
proc sink_startpoints {pin} {
    set pin_name [get_full_name $pin]
    set starts {}
    foreach start [startpoints $pin] {
        if {$start ne $pin_name} {
            lappend starts $start
        }
    }
    if {[llength $starts] == 0} {
        offend "$pin_name has an empty fan-in and no tie"
    }
    return $starts
}

# Check the pilot SRAM inputs against every asynchronous reset
puts "part 1: pilot SRAM inputs"
set rams [get_cells * -filter "ref_name =~ RM_IHPSG13_1P_64x64*"]
if {[llength $rams] != 4} {
    fail_now "found [llength $rams] pilot SRAM instances, expected 4"
}
set pin_count 0
set tied_count 0
set start_flops [dict create]
set part1_failures $failures
set offenders [dict create]
foreach ram $rams {
    foreach pin [get_pins -of_objects $ram -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} {
            continue
        }
        incr pin_count
        if {[tied $pin]} {
            incr tied_count
            continue
        }
        foreach start [sink_startpoints $pin] {
            set source [source_name $start]
            if {$source in {rst_core_n rst_tref_n}} {
                offend "[get_full_name $pin] <- reset port $source" "port $source"
                continue
            }
            if {$source eq $start} {
                continue
            }
            dict set start_flops $source 1
            set resets [reset_sources $source]
            if {[llength $resets] > 0} {
                offend "[get_full_name $pin] <- $source (reset from [join $resets {, }])" $source
            }
        }
    }
}
set part1_failures [expr {$failures - $part1_failures}]
puts "part 1: [llength $rams] instances [join [lsort [lmap ram $rams {get_full_name $ram}]] {, }]"
puts "part 1: $pin_count input pins other than the clock, $tied_count tied, [dict size $start_flops] startpoint flops"
if {$part1_failures > 0} {
    puts "part 1: FAIL, $part1_failures paths from asynchronous resets into pilot SRAM inputs, from [dict size $offenders] sources:"
    puts "  [join [lsort -dictionary [dict keys $offenders]] "\n  "]"
} else {
    puts "part 1: PASS"
}

# Tell whether rst_tref_n resets a flop, directly or through a synchronizer flop
# that rst_tref_n resets
proc reset_by_tref {flop} {
    set sources [reset_sources $flop]
    if {"rst_tref_n" in $sources} {
        return 1
    }
    foreach source $sources {
        if {"rst_tref_n" in [reset_sources $source]} {
            return 1
        }
    }
    return 0
}

# Check the station time register against the station time reset
puts "part 2: station time register"
set station_flops {}
foreach flop [all_registers -cells] {
    if {[regexp {(^|\.)station_time\[[0-9]+\]_reg$} [get_full_name $flop]]} {
        lappend station_flops $flop
    }
}
if {[llength $station_flops] != 32} {
    fail_now "found [llength $station_flops] station_time flops, expected 32"
}
set pin_count 0
set start_flops [dict create]
set part2_failures $failures
set offenders [dict create]
foreach flop $station_flops {
    set flop_name [get_full_name $flop]
    set async_names {}
    if {[dict exists $async_pins $flop_name]} {
        set async_names [lmap pin [dict get $async_pins $flop_name] {get_full_name $pin}]
    }
    foreach pin [get_pins -of_objects $flop -filter "direction == input"] {
        if {[get_property $pin is_register_clock] || [get_full_name $pin] in $async_names} {
            continue
        }
        incr pin_count
        foreach start [sink_startpoints $pin] {
            set source [source_name $start]
            if {$source eq "rst_tref_n"} {
                offend "[get_full_name $pin] <- reset port rst_tref_n" "port rst_tref_n"
                continue
            }
            if {$source eq $start} {
                continue
            }
            dict set start_flops $source 1
            if {[reset_by_tref $source]} {
                offend "[get_full_name $pin] <- $source (reset from [join [reset_sources $source] {, }])" $source
            }
        }
    }
}
set part2_failures [expr {$failures - $part2_failures}]
puts "part 2: [llength $station_flops] flops, $pin_count data and enable pins, [dict size $start_flops] startpoint flops"
if {$part2_failures > 0} {
    puts "part 2: FAIL, $part2_failures paths from rst_tref_n into the station time register, from [dict size $offenders] sources:"
    puts "  [join [lsort -dictionary [dict keys $offenders]] "\n  "]"
} else {
    puts "part 2: PASS"
}

# Report the verdict
if {$failures > 0} {
    puts "FAIL"
    exit 1
}
puts "PASS"

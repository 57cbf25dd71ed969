# Clock tree balancing procedures, shared by the tree stage's balancing pass (flow/tree_balance.tcl)
# and the global-route stage's (flow/groute_balance.tcl). The caller has read the constraints with
# propagated clocks and annotated parasitics.

# Sort a cell on a clock net into buffer, gate or other, by its master
set library_cells {}
proc clock_cell_kind {inst} {
    global library_cells
    set master [[$inst getMaster] getName]
    if {![dict exists $library_cells $master]} {
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        set kind other
        if {[string match *lgcp* $master]} {
            set kind gate
        } elseif {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
            set kind buffer
        }
        dict set library_cells $master $kind
    }
    return [dict get $library_cells $master]
}

# Find the timing pin of a database pin
proc sta_pin {iterm} {
    return [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Put a cell of its own ahead of a set of loads on a clock net, at a location. Each stage that adds
# cells names them with a prefix of its own.
set clock_delays 0
set clock_delay_prefix clock_delay
proc cell_ahead {iterms master x y} {
    global clock_delays clock_delay_prefix
    set block [ord::get_db_block]
    set net [[lindex $iterms 0] getNet]
    set name ${clock_delay_prefix}_$clock_delays
    incr clock_delays
    if {[$block findInst $name] ne "NULL" || [$block findNet ${name}_out] ne "NULL"} {
        fail "clock balance: $name is taken"
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Clock pins that hang on a net of the tree above the leaves, grouped by net
proc upper_sinks {} {
    set groups {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set tree_loads 0
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set kind [clock_cell_kind [$iterm getInst]]
            if {$kind ne "other"} {
                incr tree_loads
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [sta_pin $iterm] ne ""} {
                lappend sinks $iterm
            }
        }
        if {$tree_loads && [llength $sinks]} {
            dict set groups [$net getName] $sinks
        }
    }
    return $groups
}

# Give clock pins on the upper nets a leaf buffer at their centre. Left there, they lack the
# leaf stage and arrive first, and far ones got slow edges after global routing. Returns the count.
proc buffer_upper_sinks {} {
    set upper [upper_sinks]
    foreach name [dict keys $upper] {
        set group [dict get $upper $name]
        set x 0
        set y 0
        foreach iterm $group {
            lassign [[$iterm getInst] getLocation] sink_x sink_y
            incr x $sink_x
            incr y $sink_y
        }
        set count [llength $group]
        cell_ahead $group sg13g2_buf_4 [expr {$x / $count}] [expr {$y / $count}]
    }
    return [dict size $upper]
}

# Walk the clk_core trees from the port, recording each cell's clock input, cells below and clock pins
proc walk_tree {port} {
    global tree_children tree_sinks tree_input tree_nodes
    array unset tree_children
    array unset tree_sinks
    array unset tree_input
    set tree_nodes {}
    set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set driver [$net getFirstOutput]
        set parent [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set pin [sta_pin $iterm]
            if {[clock_cell_kind $inst] ne "other"} {
                set output ""
                foreach candidate [$inst getITerms] {
                    if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
                        set output [$candidate getNet]
                    }
                }
                if {$output eq ""} continue
                set name [$inst getName]
                lappend tree_nodes $name
                set tree_input($name) $iterm
                lappend tree_children($parent) $name
                lappend pending $output
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && $pin ne ""} {
                lappend tree_sinks($parent) $pin
            }
        }
    }
}

# Latest register clock arrival below each cell, and the worst clock pin slew on each leaf net.
# A cell with no register clock pin below it, such as one of the SRAM branch, gets -1.
proc latest_arrivals {} {
    global tree_nodes tree_children tree_sinks tree_latest tree_leaf_slew
    array unset tree_latest
    array unset tree_leaf_slew
    foreach name [lreverse $tree_nodes] {
        set value -1.0
        set slew 0.0
        if {[info exists tree_sinks($name)]} {
            foreach pin $tree_sinks($name) {
                set value [expr {max($value, [get_property $pin arrival_max_rise])}]
                set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
            }
            set tree_leaf_slew($name) $slew
        }
        if {[info exists tree_children($name)]} {
            foreach child $tree_children($name) {
                set value [expr {max($value, $tree_latest($child))}]
            }
        }
        set tree_latest($name) $value
    }
}

# Rising delay of a buffer, from its input to its output, on the latest arrivals
proc cell_delay {name} {
    set input [get_pins $name/A]
    set output [get_pins $name/X]
    return [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]
}

# Skip the cells below one that was just changed
proc skip_below {name} {
    global tree_children tree_skipped
    if {![info exists tree_children($name)]} return
    foreach child $tree_children($name) {
        set tree_skipped($child) 1
        skip_below $child
    }
}

# Delay every early branch of a tree at the highest cell where all of it is early, so that the
# latest clock pin below each cell arrives with the latest one overall. Each round inserts a cell
# ahead of a branch from the delays below, measured at the slow corner, or steps a buffer down one
# size where less than a cell is needed, and then times the trees again. A buffer that drives more
# than 250 um keeps its size, because such nets often route around a macro: a buf_4 on one of them
# gave a 0.54 ns edge on global-route parasitics. The caller's scripts run before each round's
# changes (begin) and after them (annotate), and annotate must leave parasitics for the new cells.
# Resizing takes in every buffer (resize all) or only the leaf buffers (resize leaves), since a
# smaller buffer above the leaves also slows the edges, and so the delays, of the buffers below it.
set balance_delay_cells {
    sg13g2_dlygate4sd3_1 0.65
    sg13g2_dlygate4sd2_1 0.34
    sg13g2_dlygate4sd1_1 0.25
    sg13g2_buf_1 0.13
}
set balance_smaller {sg13g2_buf_16 {sg13g2_buf_8 0.06} sg13g2_buf_8 {sg13g2_buf_4 0.08} sg13g2_buf_4 {sg13g2_buf_2 0.04}}
proc balance_branches {port step rounds begin annotate resize} {
    global tree_nodes tree_children tree_sinks tree_input tree_latest tree_leaf_slew tree_skipped clock_delays
    global balance_delay_cells balance_smaller
    set resized 0
    set added $clock_delays
    walk_tree $port
    for {set round 1} {$round <= $rounds} {incr round} {
        latest_arrivals
        set latest_all [tcl::mathfunc::max {*}[lmap name $tree_nodes {set tree_latest($name)}]]
        if {$round == 1} {
            set target $latest_all
        }
        set earliest $latest_all
        set latest_leaf ""
        foreach name $tree_nodes {
            if {[info exists tree_sinks($name)] && $tree_latest($name) >= 0} {
                set earliest [expr {min($earliest, $tree_latest($name))}]
                if {$tree_latest($name) == $latest_all} {
                    set latest_leaf $name
                }
            }
        }
        puts [format "balance: round %d, latest leaf nets from %.3f to %.3f ns (%s)" $round $earliest $latest_all $latest_leaf]
        array unset tree_skipped
        set changes 0
        set round_cells {}
        set round_resized {}
        uplevel #0 $begin
        foreach name $tree_nodes {
            if {[info exists tree_skipped($name)] || $tree_latest($name) < 0} continue
            set need [expr {$target - $tree_latest($name)}]
            if {$need < $step} continue
            set inst [[ord::get_db_block] findInst $name]
            set master [[$inst getMaster] getName]
            set changed 0
            foreach {cell delay} $balance_delay_cells {
                if {$delay <= $need} {
                    set iterm $tree_input($name)
                    lassign [$inst getLocation] x y
                    set added_cell [cell_ahead [list $iterm] $cell $x $y]
                    set tree_input($name) [$added_cell findITerm A]
                    lappend round_cells [list [$added_cell getName] $cell $delay $need]
                    set changed 1
                    break
                }
            }
            set leaf [expr {![info exists tree_children($name)]}]
            if {!$changed && [dict exists $balance_smaller $master] && ($leaf || $resize eq "all")} {
                lassign [dict get $balance_smaller $master] next delay
                set output [[$inst findITerm X] getNet]
                set box [$output getTermBBox]
                set span [expr {[$box dx] + [$box dy]}]
                if {$delay <= $need && $span < [ord::microns_to_dbu 250] && ($next ne "sg13g2_buf_2" || ($leaf && $tree_leaf_slew($name) < 0.055))} {
                    set before [cell_delay $name]
                    $inst swapMaster [[ord::get_db] findMaster $next]
                    lappend round_resized [list $name $next $delay $need $before]
                    incr resized
                    set changed 1
                }
            }
            if {$changed} {
                incr changes
                skip_below $name
            }
        }
        uplevel #0 $annotate
        foreach entry $round_cells {
            lassign $entry cell master delay need
            puts [format "balance: %s %s, %.3f ns for %.3f ns needed (%.2f assumed)" $cell $master [cell_delay $cell] $need $delay]
        }
        foreach entry $round_resized {
            lassign $entry cell master delay need before
            puts [format "balance: %s to %s, %.3f ns against %.3f ns, for %.3f ns needed (%.2f assumed)" $cell $master [cell_delay $cell] $before $need $delay]
        }
        puts "balance: round $round, $changes branches delayed"
        if {!$changes} break
    }
    puts "balance: [expr {$clock_delays - $added}] cells added and $resized buffers made smaller on $port"
}

# Stop where the SRAMs' lead ends more than 0.1 ns from where it was before balancing
proc check_sram_lead {lead target} {
    if {abs($lead - $target) > 0.1} {
        fail [format "clock balance: SRAM lead %.3f ns, more than 0.1 ns from %.3f ns" $lead $target]
    }
}

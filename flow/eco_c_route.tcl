# Stepping C routing

source [file join [file dirname [info script]] setup.tcl]

# Read a list of net names, one a line
proc read_names {file} {
    if {![file readable $file]} {
        fail "no net list $file"
    }
    set channel [open $file]
    set names {}
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line ne ""} {
            lappend names $line
        }
    }
    close $channel
    if {[llength $names] == 0} {
        fail "$file names no net"
    }
    return $names
}

# Route the patch's nets and hold every other net
set patch_names [read_names $flow_dir/16_c_nets.txt]
set rerouted {}
foreach name $patch_names {
    dict set rerouted $name 1
}

set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set path_iterator [odb::dbWirePathItr]

# Read the patch rectangles of a wire (the codec's RECT opcode, 14, followed by three operands).
# The decoder's getRect takes references that Tcl cannot pass, and the path iterator skips them.
proc rect_deltas {wire} {
    set deltas {}
    set count [$wire length]
    for {set index 0} {$index < $count} {incr index} {
        if {([$wire getOpcode $index] & 31) == 14} {
            set rect {}
            for {set operand 0} {$operand < 4} {incr operand} {
                lappend rect [$wire getData [expr {$index + $operand}]]
            }
            lappend deltas $rect
        }
    }
    return $deltas
}

# List a wire's patch rectangles with their layer and absolute box
proc wire_rects {wire} {
    set anchors {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} {
            break
        } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set layer [$decoder getLayer]
        } elseif {$opcode == $odb::dbWireDecoder_POINT} {
            set point [$decoder getPoint]
        } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint_ext] 0 1]
        } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            set layer [expr {[$layer getName] eq [[$via getBottomLayer] getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            lappend anchors [list [$layer getName] {*}$point]
        }
    }
    set rects {}
    if {[llength $anchors]} {
        foreach anchor $anchors delta [rect_deltas $wire] {
            lassign $anchor layer x y
            lassign $delta x1 y1 x2 y2
            lappend rects [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        }
    }
    return $rects
}

# List a wire's shapes, each with its layer or via and its box
proc wire_shapes {wire} {
    global wire_path path_shape path_iterator
    set shapes {}
    if {$wire eq "NULL"} {
        return $shapes
    }
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $wire_path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set what "via [$via getName]"
            } else {
                set what [[$shape getTechLayer] getName]
            }
            lappend shapes [list $what [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    foreach rect [wire_rects $wire] {
        lappend shapes [linsert $rect 0 rect]
    }
    return $shapes
}

# The router runs in a scratch session of its own, read from the DEF. Routing a database read from an
# .odb crashes, and after routing the session cannot load another database (ord::clear ends in a
# double free), so the patched design is assembled in the parent session below.
if {[info exists ::env(ECO_C_SESSION)] && $::env(ECO_C_SESSION) eq "scratch"} {
    stage_begin eco_c_scratch
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lefs {
        read_lef $lef
    }
    read_def $flow_dir/16_c_connect.def
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    foreach name [dict keys $rerouted] {
        if {[$block findNet $name] eq "NULL"} {
            fail "net $name is not in 16_c_connect.def"
        }
    }

    step "hold"

    # Turn every other net into a special net whose shapes are special wires, so that the router
    # treats them as fixed obstructions and never rips them up
    set held 0
    set held_shapes 0
    foreach net [$block getNets] {
        if {[dict exists $rerouted [$net getName]] || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set swire [odb::dbSWire_create $net ROUTED]
            $path_iterator begin $wire
            while {[$path_iterator getNextPath $wire_path]} {
                while {[$path_iterator getNextShape $path_shape]} {
                    set shape [$path_shape cget -shape]
                    if {[$shape isVia]} {
                        set via [$shape getTechVia]
                        if {$via eq "NULL"} {
                            set via [$shape getVia]
                        }
                        set point [$path_shape cget -point]
                        set box [odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE]
                        if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne
                            [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                            fail "via of [$net getName] at [$point getX] [$point getY] moved in the copy"
                        }
                    } else {
                        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                            [$shape xMax] [$shape yMax] NONE
                    }
                    incr held_shapes
                }
            }
            foreach rect [wire_rects $wire] {
                lassign $rect layer x1 y1 x2 y2
                odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
                incr held_shapes
            }
            odb::dbWire_destroy $wire
        }
        $net setSpecial
        incr held
    }
    puts "eco_c_scratch: $held nets held as special wiring, $held_shapes shapes"

    # Remove the old wiring of the nets to route
    foreach name [dict keys $rerouted] {
        set net [$block findNet $name]
        if {[$net getNonDefaultRule] ne "NULL"} {
            fail "net $name has a non-default rule, which the splice does not carry"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }

    step "global route"

    # Route on Metal1 to Metal5, with Metal5 mostly reserved so that long runs stay on Metal2 to Metal4
    set_routing_layers -signal $signal_layers -clock $signal_layers
    set_global_routing_layer_adjustment Metal5 0.9
    global_route -congestion_report_file $flow_dir/reports/16_c_congestion.rpt -verbose

    step "detailed route"

    # Cap the iterations: a pin that held wires cover stays in violation through every stubborn pass,
    # at about a minute each
    detailed_route -output_drc $flow_dir/reports/16_c_route_drc.rpt -droute_end_iter 16 -verbose 1
    set violations [detailed_route_num_drvs]
    puts "eco_c_scratch: $violations routing violations"

    set channel [open $flow_dir/16_c_scratch.txt w]
    puts $channel "violations $violations"
    puts $channel "held $held"
    close $channel
    write_db $flow_dir/16_c_scratch.odb
    stage_end
    exit 0
}

stage_begin eco_c_route
file delete $flow_dir/16_c_scratch.odb $flow_dir/16_c_scratch.txt

step "scratch session"

# Route in the scratch session
set scratch_log $flow_dir/logs/16_c_scratch.log
set code [catch {
    exec env ECO_C_SESSION=scratch openroad -exit -no_init -threads $::env(THREADS) \
        -log $scratch_log [info script] >@ stdout 2>@ stderr
} message]
if {$code || ![file exists $flow_dir/16_c_scratch.txt]} {
    fail "scratch session failed ($message), log in $scratch_log"
}
set channel [open $flow_dir/16_c_scratch.txt]
set scratch_result [read $channel]
close $channel
if {![regexp {violations ([0-9]+)} $scratch_result -> violations] ||
    ![regexp {held ([0-9]+)} $scratch_result -> held]} {
    fail "unreadable scratch result $flow_dir/16_c_scratch.txt"
}

step "splice"

# Load the patched design, the scratch routing and stepping B's release
read_libraries
read_db $flow_dir/16_c_connect.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set scratch_db [odb::dbDatabase_create]
odb::read_db $scratch_db $flow_dir/16_c_scratch.odb
set scratch_block [[$scratch_db getChip] getBlock]
set reference_db [odb::dbDatabase_create]
odb::read_db $reference_db $flow_dir/15_eco.odb
set reference_block [[$reference_db getChip] getBlock]

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc special_shapes {net} {
    set shapes {}
    foreach swire [$net getSWires] {
        lappend shapes "swire [$swire getWireType]"
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set what "via [$via getName]"
            } else {
                set what "[[$box getTechLayer] getName] [$box getDirection]"
            }
            lappend shapes [list $what [$box getWireShapeType] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $shapes
}

# Copy a wire from the scratch database, opcode by opcode, with layers and vias found by name
proc copy_wire {source target_net} {
    global tech block
    if {[$target_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$target_net getWire]
    }
    if {$source eq "NULL"} {
        return
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $target_net]
    set rects [rect_deltas $source]
    set rect_index 0
    set decoder [odb::dbWireDecoder]
    $decoder begin $source
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} {
            break
        } elseif {$opcode == $odb::dbWireDecoder_PATH} {
            $encoder newPath [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
        } elseif {$opcode == $odb::dbWireDecoder_POINT} {
            lassign [$decoder getPoint] x y
            $encoder addPoint $x $y
        } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint_ext] x y extension
            $encoder addPoint $x $y $extension
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            set name [[$decoder getTechVia] getName]
            set via [$tech findVia $name]
            if {$via eq "NULL"} {
                fail "no technology via $name for [$target_net getName]"
            }
            $encoder addTechVia $via
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
            set name [[$decoder getVia] getName]
            set via [$block findVia $name]
            if {$via eq "NULL"} {
                fail "no via $name in the design for [$target_net getName]"
            }
            $encoder addVia $via
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            $encoder addRect {*}[lindex $rects $rect_index]
            incr rect_index
        } elseif {$opcode in [list $odb::dbWireDecoder_ITERM $odb::dbWireDecoder_BTERM $odb::dbWireDecoder_RULE]} {
            continue
        } else {
            fail "wire of [$target_net getName] has opcode $opcode, which the splice does not copy"
        }
    }
    $encoder end
}

# Splice the new wiring of the routed nets, and check that it landed shape for shape
set problems {}
foreach name [dict keys $rerouted] {
    set net [$block findNet $name]
    set scratch_net [$scratch_block findNet $name]
    if {$net eq "NULL" || $scratch_net eq "NULL"} {
        fail "net $name missing from 16_c_connect.odb or the scratch routing"
    }
    if {[net_pins $net] ne [net_pins $scratch_net]} {
        fail "net $name has other pins in 16_c_connect.def than in 16_c_connect.odb"
    }
    copy_wire [$scratch_net getWire] $net
    if {[wire_shapes [$net getWire]] ne [wire_shapes [$scratch_net getWire]]} {
        fail "net $name changed in the splice"
    }
}
odb::dbDatabase_destroy $scratch_db

step "compare"

# Compare every other net, special nets too, with stepping B shape by shape
set compared 0
set differing {}
foreach reference_net [$reference_block getNets] {
    set name [$reference_net getName]
    if {[dict exists $rerouted $name]} continue
    set net [$block findNet $name]
    incr compared
    if {$net eq "NULL"} {
        lappend differing "$name: missing"
        continue
    }
    set before [wire_shapes [$reference_net getWire]]
    set after [wire_shapes [$net getWire]]
    if {$before ne $after} {
        set first ""
        foreach old $before new $after {
            if {$old ne $new} {
                set first "[expr {$old eq {} ? {none} : $old}] became [expr {$new eq {} ? {none} : $new}]"
                break
            }
        }
        lappend differing "$name: wiring, [llength $before] shapes before and [llength $after] after, $first"
    }
    if {[special_shapes $reference_net] ne [special_shapes $net]} {
        lappend differing "$name: special wiring"
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $rerouted $name] && [$reference_block findNet $name] eq "NULL"} {
        lappend differing "$name: not in stepping B"
    }
}
foreach line [lrange $differing 0 19] {
    puts "eco_c_route: differs from stepping B: $line"
}
puts "eco_c_route: $compared nets compared with stepping B, [llength $differing] differ"
if {[llength $differing]} {
    lappend problems "[llength $differing] held nets differ from stepping B"
}

# Compare every cell, fillers included, and the ports
set cells 0
set changed_cells {}
foreach reference_inst [$reference_block getInsts] {
    set inst [$block findInst [$reference_inst getName]]
    incr cells
    if {$inst eq "NULL"} {
        lappend changed_cells "[$reference_inst getName] removed"
        continue
    }
    foreach property {getMaster getOrient getPlacementStatus} {
        set before [$reference_inst $property]
        set after [$inst $property]
        if {$property eq "getMaster"} {
            set before [$before getName]
            set after [$after getName]
        }
        if {$before ne $after} {
            lappend changed_cells "[$inst getName] $before to $after"
        }
    }
    if {[$reference_inst getLocation] ne [$inst getLocation]} {
        lappend changed_cells "[$inst getName] moved"
    }
}
if {[llength [$block getInsts]] != $cells} {
    lappend changed_cells "[expr {[llength [$block getInsts]] - $cells}] cells added"
}
foreach reference_bterm [$reference_block getBTerms] {
    set bterm [$block findBTerm [$reference_bterm getName]]
    set before [$reference_bterm getBBox]
    if {$bterm ne "NULL"} {
        set after [$bterm getBBox]
    }
    if {$bterm eq "NULL" || [list [$before xMin] [$before yMin] [$before xMax] [$before yMax]] ne
        [list [$after xMin] [$after yMin] [$after xMax] [$after yMax]]} {
        lappend changed_cells "port [$reference_bterm getName] changed"
    }
}
foreach line [lrange $changed_cells 0 19] {
    puts "eco_c_route: cell change: $line"
}
puts "eco_c_route: $cells cells compared, [llength $changed_cells] changed"
if {[llength $changed_cells]} {
    lappend problems "[llength $changed_cells] cells or ports changed"
}

step "checks"

# Measure each routed net by layer, and check that it stays on Metal1 to Metal5
set top_level [[$tech findLayer Metal5] getRoutingLevel]
proc layer_lengths {net {check 1}} {
    global top_level problems
    set lengths {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} {
            break
        } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set layer [$decoder getLayer]
            set last {}
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $last]} {
                set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                dict incr lengths [$layer getName] $length
            }
            set last $point
        } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            if {$check && [[$via getTopLayer] getRoutingLevel] > $top_level} {
                lappend problems "[$net getName] has a via to [[$via getTopLayer] getName]"
            }
            set layer [expr {[$layer getName] eq [[$via getBottomLayer] getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
        }
        if {$check && $layer ne "" && ([$layer getRoutingLevel] == 0 || [$layer getRoutingLevel] > $top_level)} {
            lappend problems "[$net getName] has wiring on [$layer getName]"
        }
    }
    return $lengths
}

# Check that each routed net joins all its pins and has no floating piece. Boxes on one layer that
# touch are joined, and so are the boxes of one via and the shapes of one pin.
proc find_root {parents index} {
    upvar $parents parent
    while {$parent($index) != $index} {
        set parent($index) $parent($parent($index))
        set index $parent($index)
    }
    return $index
}
proc join_boxes {parents a b} {
    upvar $parents parent
    set parent([find_root parent $a]) [find_root parent $b]
}
proc net_pieces {net} {
    global wire_path path_shape path_iterator
    set boxes {}
    set groups {}
    set pins {}
    foreach iterm [$net getITerms] {
        set group {}
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            lappend group [llength $boxes]
            lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
        lappend groups $group
        lappend pins [lindex $group 0]
    }
    foreach bterm [$net getBTerms] {
        set group {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend group [llength $boxes]
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend groups $group
        lappend pins [lindex $group 0]
    }
    set first_wire [llength $boxes]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $path_iterator begin $wire
        while {[$path_iterator getNextPath $wire_path]} {
            while {[$path_iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set point [$path_shape cget -point]
                    set x [$point getX]
                    set y [$point getY]
                    set group {}
                    foreach box [$via getBoxes] {
                        lappend group [llength $boxes]
                        lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] \
                            [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
                    }
                    lappend groups $group
                } else {
                    lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
                        [$shape xMax] [$shape yMax]]
                }
            }
        }
        lappend boxes {*}[wire_rects $wire]
    }
    set count [llength $boxes]
    for {set index 0} {$index < $count} {incr index} {
        set parent($index) $index
    }
    foreach group $groups {
        foreach index [lrange $group 1 end] {
            join_boxes parent [lindex $group 0] $index
        }
    }
    for {set a 0} {$a < $count} {incr a} {
        lassign [lindex $boxes $a] layer x1 y1 x2 y2
        for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
            lassign [lindex $boxes $b] other_layer u1 v1 u2 v2
            if {$layer eq $other_layer && $x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2} {
                join_boxes parent $a $b
            }
        }
    }
    set roots {}
    foreach index $pins {
        if {$index ne ""} {
            dict set roots [find_root parent $index] 1
        }
    }
    for {set index $first_wire} {$index < $count} {incr index} {
        dict set roots [find_root parent $index] 1
    }
    return [list [llength $pins] [dict size $roots] [expr {$count - $first_wire}]]
}

proc format_lengths {lengths} {
    set total 0
    set by_layer {}
    foreach layer [lsort [dict keys $lengths]] {
        set microns [ord::dbu_to_microns [dict get $lengths $layer]]
        set total [expr {$total + $microns}]
        lappend by_layer [format "%s %.2f" $layer $microns]
    }
    return [format "%.2f um%s" $total [expr {[llength $by_layer] ? ": [join $by_layer {, }]" : ""}]]
}

set report_nets {}
set open_nets {}
set antenna_nets {}
foreach name [dict keys $rerouted] {
    set net [$block findNet $name]
    set lengths [layer_lengths $net]
    lassign [net_pieces $net] pins pieces wire_boxes
    if {$pins >= 2 && $wire_boxes == 0} {
        lappend open_nets "$name (unrouted)"
    } elseif {$pins >= 2 && $pieces != 1} {
        lappend open_nets "$name ($pieces pieces)"
    }
    set antenna [check_antennas -net $name]
    if {$antenna} {
        lappend antenna_nets $name
    }
    set reference_net [$reference_block findNet $name]
    set before {}
    if {$reference_net ne "NULL"} {
        set before [layer_lengths $reference_net 0]
    }
    set line [format "%-32s %4d pins  %s  (stepping B %s)" $name $pins [format_lengths $lengths] \
        [expr {$reference_net eq "NULL" ? "none" : [format_lengths $before]}]]
    puts "eco_c_route: $line"
    lappend report_nets $line
}
set antenna_all [check_antennas -report_file $flow_dir/reports/16_c_antenna.rpt]
puts "eco_c_route: [llength $antenna_nets] routed nets over the antenna rule, $antenna_all nets in the design"
odb::dbDatabase_destroy $reference_db
if {[llength $open_nets]} {
    lappend problems "[llength $open_nets] routed nets open or unrouted: [join $open_nets {, }]"
}
if {[llength $antenna_nets]} {
    lappend problems "[llength $antenna_nets] routed nets over the antenna rule: [join $antenna_nets {, }]"
}
if {$violations} {
    lappend problems "$violations detailed-routing violations (reports/16_c_route_drc.rpt)"
}

# Write the report
set channel [open $flow_dir/reports/16_c_route.txt w]
puts $channel "Stepping C routing of [dict size $rerouted] patch nets, every other net held"
puts $channel ""
puts $channel "Routed wire length by net and layer, against stepping B's wiring of the same net"
foreach line $report_nets {
    puts $channel "  $line"
}
puts $channel ""
puts $channel "Detailed-routing violations: $violations"
puts $channel "Open or unrouted nets: [llength $open_nets] [join $open_nets {, }]"
puts $channel "Antenna: [llength $antenna_nets] routed nets over the rule, $antenna_all nets over it in the design"
puts $channel "Held nets: $held made special in the scratch session"
puts $channel "Compared with stepping B: $compared nets, [llength $differing] differ"
foreach line [lrange $differing 0 19] {
    puts $channel "  $line"
}
puts $channel "Cells compared: $cells, [llength $changed_cells] changed"
foreach line [lrange $changed_cells 0 19] {
    puts $channel "  $line"
}
puts $channel "Result: [expr {[llength $problems] ? "FAIL, [join $problems {; }]" : "pass"}]"
close $channel

if {[llength $problems]} {
    fail [join $problems "; "]
}

write_db $flow_dir/16_c.odb
write_def $flow_dir/16_c.def
write_verilog $flow_dir/16_c.v
file delete $flow_dir/16_c_scratch.odb
stage_end

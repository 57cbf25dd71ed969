# Floorplan targets on the placed design

set flow_dir $::env(FLOW_DIR)
set odb $flow_dir/8_place.odb
if {[info exists ::env(FLOORPLAN_ODB)]} {
    set odb $::env(FLOORPLAN_ODB)
}
read_db $odb
set stage [file rootname [file tail $odb]]
puts "check_floorplan: $odb"

# Targets by checkpoint
# The final band is the specification's 52% within 2 points. Placement repair adds 2.7 to 3.0
# points after global placement, and the clock tree, routed repair and hold cells another 3.1 to 3.4
# after stitching (runs 06 and 07), so the earlier bands are the final one moved down by that growth
# and rounded to the nearest half point.
set stages {
    7_global {band {43.5 48.0} legal 0 stitched 0 spares 0}
    8_place  {band {46.5 51.0} legal 1 stitched 0 spares 0}
    9_stitch {band {46.5 51.0} legal 1 stitched 1 spares 0}
    9_spares {band {46.5 51.0} legal 1 stitched 1 spares 1}
    14_final {band {50.0 54.0} legal 1 stitched 1 spares 1}
}
if {![dict exists $stages $stage]} {
    puts "check_floorplan: no targets for checkpoint $stage ([join [dict keys $stages] {, }])"
    exit 1
}
set band [dict get $stages $stage band]
if {[info exists ::env(UTILIZATION_BAND)]} {
    set band $::env(UTILIZATION_BAND)
    puts "check_floorplan: utilization band $band from UTILIZATION_BAND"
}
if {[llength $band] != 2 || ![string is double -strict [lindex $band 0]] || ![string is double -strict [lindex $band 1]]} {
    puts "check_floorplan: utilization band '$band' is not two percentages"
    exit 1
}
set legal [dict get $stages $stage legal]
set stitched [dict get $stages $stage stitched]
set with_spares [dict get $stages $stage spares]

set block [ord::get_db_block]
set failures 0
proc result {ok message} {
    global failures
    if {$ok} {
        puts "  pass  $message"
    } else {
        puts "  FAIL  $message"
        incr failures
    }
}
proc um {value} {
    return [ord::dbu_to_microns $value]
}
proc plain {name} {
    return [string map {\\ {}} $name]
}
set ports {}
foreach bterm [$block getBTerms] {
    dict set ports [plain [$bterm getName]] $bterm
}

# Utilization of cells and macros without fillers, and aspect ratio
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
lassign $band low high
result [expr {$utilization >= $low && $utilization <= $high}] \
    [format "utilization %.1f%% (%s to %s at %s)" $utilization $low $high $stage]
set aspect [expr {double([$core dx]) / [$core dy]}]
result [expr {$aspect >= 1.5 && $aspect <= 1.7}] [format "aspect ratio %.3f (1.5 to 1.7)" $aspect]

# Macros by master, ordered by the index in their names
proc macros_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [[$inst getMaster] getName]]} continue
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp {.*\[(\d+)\]} $name -> index] && ![regexp {(\d+)\D*$} $name -> index]} {
            set index -1
        }
        lappend found [list $index $inst]
    }
    return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}
set pilots [macros_of RM_IHPSG13_1P_64x64*]
set banks [macros_of RM_IHPSG13_2P_256x32*]
set rings [macros_of RM_IHPSG13_1P_256x48*]
result [expr {[llength $pilots] == 4 && [llength $banks] == 4 && [llength $rings] == 2}] \
    "ten macros: [llength $pilots] pilots, [llength $banks] banks, [llength $rings] rings"

# Rows from south to north, each with its pins toward its channel
set plan [list \
    P0 [lindex $pilots 0] MX  P1 [lindex $pilots 1] MX \
    P2 [lindex $pilots 2] R0  P3 [lindex $pilots 3] R0 \
    B0 [lindex $banks 0] MX   B1 [lindex $banks 1] MX \
    B2 [lindex $banks 2] R0   B3 [lindex $banks 3] R0 \
    R0 [lindex $rings 0] MX   R1 [lindex $rings 1] MX]
set previous_top [$core yMin]
foreach {label inst orient} $plan {
    if {$inst eq ""} continue
    set box [$inst getBBox]
    result [expr {[$inst getOrient] eq $orient}] "$label [$inst getName] orientation [$inst getOrient] ($orient)"
    set row_index [expr {[lsearch -exact {P0 P1 P2 P3 B0 B1 B2 B3 R0 R1} $label] / 2}]
    set bottoms($row_index,[expr {[string index $label 1] % 2}]) [list [$box yMin] [$box xMin] [$box yMax]]
}
for {set row 0} {$row < 5} {incr row} {
    if {![info exists bottoms($row,0)] || ![info exists bottoms($row,1)]} continue
    lassign $bottoms($row,0) west_y west_x west_top
    lassign $bottoms($row,1) east_y east_x east_top
    result [expr {$west_y == $east_y && $west_x < $east_x && $west_y >= $previous_top}] \
        "row [lindex {P0/P1 P2/P3 B0/B1 B2/B3 R0/R1} $row] level, even index to the west, above the row below"
    set previous_top $west_top
}

# Keep-outs: a blockage tied to each macro, reaching past every side that faces the core
set keepout_min 10.0
set pin_keepout_min 20.0
foreach {label inst orient} $plan {
    if {$inst eq ""} continue
    set box [$inst getBBox]
    set found 0
    foreach blockage [$block getBlockages] {
        if {[$blockage getInstance] ne $inst} continue
        set area [$blockage getBBox]
        set margins [list \
            [expr {[$box xMin] - [$area xMin]}] [expr {[$box yMin] - [$area yMin]}] \
            [expr {[$area xMax] - [$box xMax]}] [expr {[$area yMax] - [$box yMax]}]]
        set limits [list \
            [expr {[$box xMin] - [$core xMin]}] [expr {[$box yMin] - [$core yMin]}] \
            [expr {[$core xMax] - [$box xMax]}] [expr {[$core yMax] - [$box yMax]}]]
        set pin_side [expr {[$inst getOrient] eq "R0" ? 1 : 3}]
        set found 1
        foreach margin $margins limit $limits side {0 1 2 3} {
            set need [ord::microns_to_dbu [expr {$side == $pin_side ? $pin_keepout_min : $keepout_min}]]
            if {$margin < min($need, $limit)} {
                set found 0
            }
        }
    }
    result $found "$label keep-out at least $keepout_min um, $pin_keepout_min um on the pin edge"
}

# No cell inside a keep-out
set intruders 0
foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
            incr intruders
        }
    }
}
if {$legal} {
    result [expr {$intruders == 0}] "no cell inside a keep-out ($intruders found)"
} else {
    puts "  note  $intruders cells overlap a keep-out before legalization, which moves them out."
    puts "        make check-floorplan holds the keep-outs clear on the legalized 9_stitch.odb."
}

# Pin sides and the north order
set die [$block getDieArea]
proc side_of {bterm} {
    global die
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}
proc bits {name width} {
    return [lmap bit [lsearch -all [lrepeat $width x] x] {string cat $name "\[" $bit "\]"}]
}
set north_order [concat [bits in_i0 12] [bits in_q0 12] [bits in_i1 12] [bits in_q1 12] in_tag in_valid [bits rpt_data 64] rpt_valid rpt_ready]
set south_pins [concat rst_core_n clk_tref rst_tref_n scan_en scan_mode [bits scan_in 8] [bits scan_out 8]]
set expected {}
foreach name $north_order { dict set expected $name north }
foreach name $south_pins { dict set expected $name south }
dict set expected clk_core west
set wrong {}
set layers_wrong {}
set north {}
foreach bterm [$block getBTerms] {
    set name [plain [$bterm getName]]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set side [side_of $bterm]
    if {![dict exists $expected $name] || [dict get $expected $name] ne $side} {
        lappend wrong "$name:$side"
    }
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    set want [expr {$side in {north south} ? "Metal4" : "Metal3"}]
    if {$layer ne $want} {
        lappend layers_wrong "$name:$layer"
    }
    if {$side eq "north"} {
        lappend north [list [[[lindex [$bterm getBPins] 0] getBBox] xMin] $name]
    }
}
set missing {}
foreach name [dict keys $expected] {
    if {![dict exists $ports $name]} {
        lappend missing $name
    }
}
result [expr {[llength $missing] == 0}] "every planned signal pin present [lrange $missing 0 5]"
result [expr {[llength $wrong] == 0}] "pin sides as planned [lrange $wrong 0 5]"
result [expr {[llength $layers_wrong] == 0}] "pin layers Metal4 north and south, Metal3 west [lrange $layers_wrong 0 5]"
set order [lmap pair [lsort -integer -index 0 $north] {lindex $pair 1}]
result [expr {$order eq $north_order}] "north pins in order, in_i0\[0\] westmost to rpt_ready"
set west_half [expr {[$die xMax] / 2}]
set sample_east [lindex [lsort -integer -index 0 $north] [lsearch -exact $order in_valid] 0]
result [expr {$sample_east < $west_half}] "sample stream within the west half"

# South pins in the east part, beyond the pilot row
set pilot_east [tcl::mathfunc::max {*}[lmap inst $pilots {[$inst getBBox] xMax}]]
set south_west [tcl::mathfunc::min {*}[lmap name $south_pins {
    if {![dict exists $ports $name]} continue
    [[lindex [[dict get $ports $name] getBPins] 0] getBBox] xMin
}]]
result [expr {$south_west > $pilot_east}] "south pins east of the pilot row"

# Supplies: every supply pin on a supply net once the global connections are applied. The tie cells
# that global placement adds are joined only by the placement stage.
global_connect
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
result [expr {$open_supplies == 0}] "every supply pin on a supply net ($open_supplies open)"

# Layers: signals up to Metal5, supply pins on TopMetal1
source [file join [file dirname [info script]] .. flow setup.tcl]
result [expr {$signal_layers eq "Metal1-Metal5"}] "flow signal layers $signal_layers (Metal1-Metal5)"
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            if {[[$pin_box getTechLayer] getRoutingLevel] > 5} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
result [expr {[llength $high_pins] == 0}] "signal pins on Metal5 or below [lrange $high_pins 0 5]"
set supply_layers {}
foreach net {VDD VSS} {
    if {![dict exists $ports $net]} continue
    foreach bpin [[dict get $ports $net] getBPins] {
        foreach pin_box [$bpin getBoxes] {
            lappend supply_layers [[$pin_box getTechLayer] getName]
        }
    }
}
result [expr {[lsort -unique $supply_layers] eq "TopMetal1"}] "supply pins on [lsort -unique $supply_layers] (TopMetal1)"

# Scan flops, their enable and their chains
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc source_of {net} {
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set master [[[$driver getInst] getMaster] getName]
        if {!([string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master])} {
            return $driver
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}
proc port_of {net} {
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [plain [[lindex $bterms 0] getName]]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set master [[[$driver getInst] getMaster] getName]
        if {!([string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master])} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# Check that every flop is a scan flop enabled from scan_en
set flops 0
set waiting 0
set plain_flops {}
set loose_enables {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match sg13g2_*lgcp* [$master getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    if {![string match sg13g2_sdf* [$master getName]]} {
        lappend plain_flops [plain [$inst getName]]
        continue
    }
    incr flops
    if {[port_of [[$inst findITerm SCE] getNet]] ne "scan_en"} {
        lappend loose_enables [plain [$inst getName]]
    }
    set driver [source_of [[$inst findITerm SCD] getNet]]
    if {$driver ne "" && [$driver getInst] eq $inst} {
        incr waiting
    }
}
result [expr {$flops > 0 && [llength $plain_flops] == 0}] \
    "every flop replaced by a scan flop ($flops scan flops, [llength $plain_flops] others) [lrange $plain_flops 0 3]"
result [expr {[llength $loose_enables] == 0}] \
    "every scan enable driven from scan_en ([llength $loose_enables] not) [lrange $loose_enables 0 3]"

# Trace each chain from its scan_out through buffers and scan flops back to the scan_in of its index.
# Chains are stitched only after detailed placement, and until then each scan input is on its own flop's output.
if {!$stitched} {
    result [expr {$waiting == $flops}] "scan inputs on their own outputs until stitching ($waiting of $flops)"
    puts "  note  $stage has no scan chains, because they are stitched after detailed placement."
    puts "        Chains are checked only by make check-floorplan (9_stitch.odb) and make check-final (14_final.odb)."
} else {
    set chained 0
    set lengths {}
    for {set chain 0} {$chain < 8} {incr chain} {
        set net [[dict get $ports "scan_out\[$chain\]"] getNet]
        set length 0
        set reached ""
        while {$net ne "NULL" && $length <= $flops} {
            set bterm_in [lsearch -inline -all -regexp [lmap bterm [$net getBTerms] {plain [$bterm getName]}] {^scan_in}]
            if {[llength $bterm_in]} {
                set reached [lindex $bterm_in 0]
                break
            }
            set driver [driver_of $net]
            if {$driver eq ""} break
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_sdf* $master]} {
                incr length
                set net [[$inst findITerm SCD] getNet]
            } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
                set net [[$inst findITerm A] getNet]
            } else {
                break
            }
        }
        result [expr {$reached eq "scan_in\[$chain\]" && $length > 0}] "chain $chain: $length flops from $reached"
        incr chained $length
        lappend lengths $length
    }
    result [expr {$chained == $flops}] "every scan flop on a chain ($chained of $flops)"
    set core_lengths [lrange $lengths 0 6]
    result [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 1}] \
        "clk_core chains balanced ([tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] flops)"
}

# Spare clusters: the mix, held and untouchable, inputs tied, outputs open, and in reach of every flop
if {$with_spares} {
    set mix {
        flop sg13g2_sdfrbpq_1 inv sg13g2_inv_2 buf sg13g2_buf_2 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1
        aoi21 sg13g2_a21oi_1 oai21 sg13g2_o21ai_1 xnor2 sg13g2_xnor2_1 mux2 sg13g2_mux2_1
        tie_high sg13g2_tiehi tie_low_0 sg13g2_tielo tie_low_1 sg13g2_tielo tie_low_2 sg13g2_tielo
    }
    set reach 200.0
    set clusters {}
    set misplaced {}
    set spare_area 0.0
    set base_area 0.0
    set base_count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$inst getName]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {![regexp {^spare_(\d+)_(.+)$} $name -> cluster kind]} {
            set base_area [expr {$base_area + $area}]
            incr base_count
            continue
        }
        set spare_area [expr {$spare_area + $area}]
        if {![dict exists $mix $kind] || [dict get $mix $kind] ne [$master getName]} {
            lappend misplaced "$name ([$master getName])"
            continue
        }
        dict set clusters $cluster $kind $inst
    }
    result [expr {[llength $misplaced] == 0}] "every spare of a kind and master in the mix ([llength $misplaced] not) [lrange $misplaced 0 3]"

    # Count by master over whole clusters
    set whole 0
    set by_master {}
    dict for {cluster members} $clusters {
        if {[dict size $members] == [dict size $mix]} {
            incr whole
        }
        dict for {kind inst} $members {
            dict incr by_master [[$inst getMaster] getName]
        }
    }
    set clusters_count [dict size $clusters]
    set counts_ok [expr {$clusters_count > 0 && $whole == $clusters_count}]
    set expected {}
    foreach {kind master} $mix {
        dict incr expected $master $clusters_count
    }
    foreach master [lsort -unique [concat [dict keys $expected] [dict keys $by_master]]] {
        set have [expr {[dict exists $by_master $master] ? [dict get $by_master $master] : 0}]
        set want [expr {[dict exists $expected $master] ? [dict get $expected $master] : 0}]
        if {$have != $want} {
            set counts_ok 0
            puts "        $master: $have spares, $want planned"
        }
    }
    result $counts_ok "spare count by master: $clusters_count clusters, $whole with the whole mix of [dict size $mix] cells"
    set gates [expr {$clusters_count * ([dict size $mix] - 4)}]
    set share [expr {$base_count ? 100.0 * $gates / $base_count : 0.0}]
    set area_share [expr {$base_area > 0 ? 100.0 * $spare_area / $base_area : 0.0}]
    result [expr {$share >= 0.8 && $share <= 1.3}] [format "spare gates and flops %.2f%% of %d instances (0.8 to 1.3%%)" $share $base_count]
    result [expr {$area_share <= 1.5}] [format "spare area %.0f um2, %.2f%% of the cell area (at most 1.5%%)" $spare_area $area_share]

    # Held in place, gates and ties dont_touch, inputs tied by their own cluster, outputs open
    set loose {}
    set touchable {}
    set untied {}
    set driven {}
    set unclocked {}
    dict for {cluster members} $clusters {
        dict for {kind inst} $members {
            set name [$inst getName]
            if {[$inst getPlacementStatus] ni {LOCKED FIRM FIXED}} {
                lappend loose $name
            }
            set sequential [[$inst getMaster] isSequential]
            if {!$sequential && ![$inst isDoNotTouch]} {
                lappend touchable $name
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                set pin [[$iterm getMTerm] getName]
                if {[$iterm isOutputSignal]} {
                    if {[string match tie_* $kind]} continue
                    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                        lappend driven $name/$pin
                    }
                    continue
                }
                if {![$iterm isInputSignal]} continue
                if {$pin eq "CLK"} {
                    if {$net eq "NULL" || ([$net getSigType] ne "CLOCK" && [$net getName] ne "clk_core")} {
                        lappend unclocked $name/$pin
                    }
                    continue
                }
                set want [expr {$pin eq "RESET_B" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
                set tie ""
                if {$net ne "NULL"} {
                    foreach other [$net getITerms] {
                        if {[$other isOutputSignal]} {
                            set tie [$other getInst]
                        }
                    }
                }
                if {$tie eq "" || [[$tie getMaster] getName] ne $want || ![string match spare_${cluster}_tie_* [$tie getName]]} {
                    lappend untied $name/$pin
                }
            }
        }
    }
    result [expr {[llength $loose] == 0}] "every spare held in place ([llength $loose] not) [lrange $loose 0 3]"
    result [expr {[llength $touchable] == 0}] "every spare gate and tie cell dont_touch ([llength $touchable] not) [lrange $touchable 0 3]"
    result [expr {[llength $untied] == 0}] "every spare input tied by its cluster, reset high, the rest low ([llength $untied] not) [lrange $untied 0 3]"
    result [expr {[llength $driven] == 0}] "every spare output open ([llength $driven] connected) [lrange $driven 0 3]"
    result [expr {[llength $unclocked] == 0}] "every spare flop on clk_core or its tree ([llength $unclocked] not) [lrange $unclocked 0 3]"

    # Reach from every flop of the design to the nearest cluster centre, route length
    set centers {}
    dict for {cluster members} $clusters {
        set sum_x 0.0
        set sum_y 0.0
        dict for {kind inst} $members {
            set box [$inst getBBox]
            set sum_x [expr {$sum_x + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
            set sum_y [expr {$sum_y + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
        }
        lappend centers [list [expr {$sum_x / [dict size $members]}] [expr {$sum_y / [dict size $members]}]]
    }
    set farthest 0.0
    set farthest_flop none
    set reached 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential] || [string match sg13g2_*lgcp* [$master getName]]} continue
        if {[string match spare_* [$inst getName]]} continue
        set box [$inst getBBox]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        set nearest 1e9
        foreach center $centers {
            set nearest [expr {min($nearest, abs([lindex $center 0] - $x) + abs([lindex $center 1] - $y))}]
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set farthest_flop [plain [$inst getName]]
        }
        incr reached
    }
    result [expr {[llength $centers] > 0 && $reached > 0 && $farthest <= $reach}] \
        [format "every flop within %.0f um of a spare cluster (%d flops, farthest %.1f um, %s)" $reach $reached $farthest $farthest_flop]
}

if {$failures} {
    puts "check_floorplan: $failures failure(s)"
    exit 1
}
puts "check_floorplan: all targets met"

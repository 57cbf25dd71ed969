# Spare cells

source [file join [file dirname [info script]] setup.tcl]
stage_begin spares
load_checkpoint $flow_dir/9_stitch.odb
set block [ord::get_db_block]

# Cluster mix
set spare_mix {
    flop    sg13g2_sdfrbpq_1
    inv     sg13g2_inv_2
    buf     sg13g2_buf_2
    nand2   sg13g2_nand2_1
    nor2    sg13g2_nor2_1
    aoi21   sg13g2_a21oi_1
    oai21   sg13g2_o21ai_1
    xnor2   sg13g2_xnor2_1
    mux2    sg13g2_mux2_1
}

# Reach from a flop to its cluster's centre, route length. The cover uses 10 um less, so that
# legalization and the cluster's own width stay inside the 200 um.
set reach 200.0
set cover_reach 190.0

# Candidate centres and the window judged around each
set pitch 20.0
set window 25.0
set margin_x 22.0
set margin_y 9.0
set max_cell_density 0.70

# Clusters are picked from the candidates up to the 90th percentile of routing usage first. Flops that
# none of them reaches take the next band (95th, 97th, 99th, then any), so that a cluster sits in a
# denser window only where no clearer one is in reach, as in the pilot channel.
set usage_bands {90 95 97 99 100}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# Read the congestion map of the stitched placement
set map_file $flow_dir/reports/9_congestion.csv
if {![file readable $map_file]} {
    fail "no congestion map $map_file"
}
set channel [open $map_file]
gets $channel header
if {![string match x0,y0,x1,y1,* $header]} {
    fail "$map_file: unexpected header '$header'"
}
set tile 7.2
set usage_sum {}
set usage_count {}
while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 4]]} {
        fail "$map_file: unreadable line '$line'"
    }
    lassign $fields x0 y0 x1 y1 value
    set key [expr {int(($x0 + $x1) / 2.0 / $tile)}],[expr {int(($y0 + $y1) / 2.0 / $tile)}]
    dict incr usage_count $key
    dict set usage_sum $key [expr {([dict exists $usage_sum $key] ? [dict get $usage_sum $key] : 0.0) + $value}]
}
close $channel
set usage [dict map {key sum} $usage_sum {expr {$sum / [dict get $usage_count $key]}}]
if {[dict size $usage] < 1000} {
    fail "$map_file holds only [dict size $usage] tiles"
}
puts [format "spares: congestion map in %d bins of %.1f um" [dict size $usage] $tile]

# Bin the placed cells' area by tile
set cell_area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set key [expr {int([um [expr {([$box xMin] + [$box xMax]) / 2}]] / $tile)}],[expr {int([um [expr {([$box yMin] + [$box yMax]) / 2}]] / $tile)}]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    dict set cell_area $key [expr {([dict exists $cell_area $key] ? [dict get $cell_area $key] : 0.0) + $area}]
}

# Mean of a tile figure over the window around a point
proc window_mean {figures x y} {
    global tile window
    set sum 0.0
    set count 0
    for {set i [expr {int(($x - $window) / $tile)}]} {$i <= int(($x + $window) / $tile)} {incr i} {
        for {set j [expr {int(($y - $window) / $tile)}]} {$j <= int(($y + $window) / $tile)} {incr j} {
            if {[dict exists $figures $i,$j]} {
                set sum [expr {$sum + [dict get $figures $i,$j]}]
            }
            incr count
        }
    }
    return [expr {$sum / $count}]
}

# Collect the macros and their keep-outs
set obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend obstacles [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend obstacles [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Find the candidate centres clear of macros, with room among the cells
set core [$block getCoreArea]
set candidates {}
for {set x [expr {[um [$core xMin]] + $margin_x}]} {$x <= [um [$core xMax]] - $margin_x} {set x [expr {$x + $pitch}]} {
    for {set y [expr {[um [$core yMin]] + $margin_y}]} {$y <= [um [$core yMax]] - $margin_y} {set y [expr {$y + $pitch}]} {
        set clear 1
        foreach box $obstacles {
            lassign $box x0 y0 x1 y1
            if {$x > $x0 - $margin_x && $x < $x1 + $margin_x && $y > $y0 - $margin_y && $y < $y1 + $margin_y} {
                set clear 0
                break
            }
        }
        if {!$clear} continue
        set density [expr {[window_mean $cell_area $x $y] / ($tile * $tile)}]
        if {$density > $max_cell_density} continue
        lappend candidates [list $x $y [window_mean $usage $x $y]]
    }
}
if {[llength $candidates] < 100} {
    fail "only [llength $candidates] candidate cluster centres"
}

# Rank the candidates' routing usage
set ranked [lsort -real [lmap candidate $candidates {lindex $candidate 2}]]
proc percentile {sorted value} {
    set below 0
    foreach item $sorted {
        if {$item >= $value} break
        incr below
    }
    return [expr {100.0 * $below / [llength $sorted]}]
}
set band_usage {}
foreach band $usage_bands {
    dict set band_usage $band [lindex $ranked [expr {min([llength $ranked] - 1, int([llength $ranked] * $band / 100.0))}]]
}
puts "spares: [llength $candidates] candidate centres, routing usage by percentile: [join [lmap {band value} $band_usage {format %d:%.1f%% $band $value}] {, }]"

# Collect the flops, cell centres binned by 20 um
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match sg13g2_*lgcp* [$master getName]]} continue
    set box [$inst getBBox]
    lappend flops [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set bin 20.0
set flop_bins {}
set index 0
foreach flop $flops {
    lassign $flop x y
    dict lappend flop_bins [expr {int($x / $bin)}],[expr {int($y / $bin)}] $index
    incr index
}
puts "spares: [llength $flops] flops to reach"

# List the flops within the cover's reach of each candidate
proc covered_by {x y} {
    global flops flop_bins bin cover_reach
    set covered {}
    set span [expr {int($cover_reach / $bin) + 1}]
    set bin_x [expr {int($x / $bin)}]
    set bin_y [expr {int($y / $bin)}]
    for {set i [expr {$bin_x - $span}]} {$i <= $bin_x + $span} {incr i} {
        for {set j [expr {$bin_y - $span}]} {$j <= $bin_y + $span} {incr j} {
            if {![dict exists $flop_bins $i,$j]} continue
            foreach index [dict get $flop_bins $i,$j] {
                lassign [lindex $flops $index] flop_x flop_y
                if {abs($flop_x - $x) + abs($flop_y - $y) <= $cover_reach} {
                    lappend covered $index
                }
            }
        }
    }
    return $covered
}

# Pick clusters greedily, each covering the most flops not yet reached. Ties go to the lower usage,
# then to the lower and more western place, so that a run repeats.
set uncovered {}
for {set index 0} {$index < [llength $flops]} {incr index} {
    dict set uncovered $index 1
}
proc pick_clusters {pool} {
    global uncovered
    set coverage {}
    set queue {}
    set index 0
    foreach candidate $pool {
        lassign $candidate x y load
        set covered [covered_by $x $y]
        dict set coverage $index $covered
        if {[llength $covered]} {
            lappend queue [list [llength $covered] $load $y $x $index]
        }
        incr index
    }
    set queue [lsort -integer -decreasing -index 0 [lsort -real -index 3 [lsort -real -index 2 [lsort -real -index 1 $queue]]]]
    set picked {}
    while {[llength $queue] && [dict size $uncovered]} {
        set entry [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set index [lindex $entry 4]
        set count 0
        foreach flop [dict get $coverage $index] {
            if {[dict exists $uncovered $flop]} {
                incr count
            }
        }
        if {$count == 0} continue

        # Take it if its fresh count still leads, otherwise queue it again behind the counts no lower
        if {[llength $queue] && $count < [lindex $queue 0 0]} {
            set position 0
            foreach other $queue {
                if {[lindex $other 0] < $count} break
                incr position
            }
            set queue [linsert $queue $position [lreplace $entry 0 0 $count]]
            continue
        }
        foreach flop [dict get $coverage $index] {
            dict unset uncovered $flop
        }
        lappend picked [lrange [lindex $pool $index] 0 2]
    }
    return $picked
}
set clusters {}
set floor -1.0
foreach band $usage_bands {
    set ceiling [dict get $band_usage $band]
    set pool [lmap candidate $candidates {expr {[lindex $candidate 2] > $floor && [lindex $candidate 2] <= $ceiling ? $candidate : [continue]}}]
    set picked [pick_clusters $pool]
    puts "spares: [llength $picked] clusters up to the ${band}th percentile, [dict size $uncovered] flops left"
    lappend clusters {*}$picked
    set floor $ceiling
}
if {[dict size $uncovered]} {
    fail "[dict size $uncovered] flops out of every candidate's reach, first at [lindex $flops [lindex [dict keys $uncovered] 0]]"
}

# Number the clusters from south-west to north-east
set clusters [lsort -real -index 1 [lsort -real -index 0 $clusters]]

step "insertion"

# Make a cell of the cluster at a place near its centre
proc add_spare {master_name name x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        fail "no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

# Make a tie cell driving a net of its own
proc add_tie {master_name name x y} {
    set inst [add_spare $master_name $name $x $y]
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] connect $net
    return $net
}

set clock_net [$block findNet clk_core]
if {$clock_net eq "NULL"} {
    fail "no net clk_core"
}
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set loads_per_tie 8
set cluster_index 0
set spares {}
foreach cluster $clusters {
    lassign $cluster center_x center_y
    set prefix spare_$cluster_index

    # Lay the cells out in rows of about 24 um around the centre
    set cursor_x [expr {$center_x - 12.0}]
    set cursor_y [expr {$center_y - $row_height}]
    set members {}
    foreach {kind master_name} [concat $spare_mix {tie_high sg13g2_tiehi} {tie_low_0 sg13g2_tielo} {tie_low_1 sg13g2_tielo} {tie_low_2 sg13g2_tielo}] {
        if {$cursor_x > $center_x + 12.0} {
            set cursor_x [expr {$center_x - 12.0}]
            set cursor_y [expr {$cursor_y + $row_height}]
        }
        if {[string match tie_* $kind]} {
            dict set tie_nets $kind [add_tie $master_name ${prefix}_$kind $cursor_x $cursor_y]
            set inst [$block findInst ${prefix}_$kind]
        } else {
            set inst [add_spare $master_name ${prefix}_$kind $cursor_x $cursor_y]
        }
        lappend members $inst
        set cursor_x [expr {$cursor_x + [um [[$inst getMaster] getWidth]]}]
    }

    # Tie the flop's reset high and every other input low, at most eight loads a tie cell
    set low_loads 0
    foreach inst $members {
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "CLK"} {
                $iterm connect $clock_net
            } elseif {$pin eq "RESET_B"} {
                $iterm connect [dict get $tie_nets tie_high]
            } else {
                set tie tie_low_[expr {$low_loads / $loads_per_tie}]
                if {![dict exists $tie_nets $tie]} {
                    fail "$prefix needs more than [expr {$low_loads / $loads_per_tie}] low tie cells"
                }
                $iterm connect [dict get $tie_nets $tie]
                incr low_loads
            }
        }
    }
    dict for {kind net} $tie_nets {
        $net setDoNotTouch 1
    }
    lappend spares {*}$members
    incr cluster_index
}

step "legalization"

# Legalize and connect the supplies, then hold the spares in place and keep gates and ties from every repair. The flops stay
# free of dont_touch, since the tree builder skips a dont_touch sink.
detailed_placement
check_placement -verbose
global_connect
foreach inst $spares {
    $inst setPlacementStatus LOCKED
    if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}
check_supplies
check_macros
if {![check_constraints]} {
    fail "check_setup found unconstrained or unclocked logic with the spares"
}

# Report each cluster, the reach of every flop and the spares' share
set report [open $flow_dir/reports/9_spares.txt w]
puts $report "# cluster, centre (um), routing usage of its window (%), its percentile among the candidates, flops within $reach um"
set centers {}
for {set index 0} {$index < [llength $clusters]} {incr index} {
    set sum_x 0.0
    set sum_y 0.0
    set members [lmap inst $spares {expr {[string match spare_${index}_* [$inst getName]] ? $inst : [continue]}}]
    foreach inst $members {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        set sum_y [expr {$sum_y + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    lappend centers [list $x $y]
    set load [lindex $clusters $index 2]
    set near 0
    foreach flop $flops {
        if {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y) <= $reach} {
            incr near
        }
    }
    puts $report [format "spare_%-3d %8.1f %8.1f %6.1f %5.1f %5d" $index $x $y $load [percentile $ranked $load] $near]
}
set farthest 0.0
set total 0.0
foreach flop $flops {
    lassign $flop flop_x flop_y
    set nearest 1e9
    foreach center $centers {
        set distance [expr {abs([lindex $center 0] - $flop_x) + abs([lindex $center 1] - $flop_y)}]
        if {$distance < $nearest} {
            set nearest $distance
        }
    }
    set farthest [expr {max($farthest, $nearest)}]
    set total [expr {$total + $nearest}]
}
set spare_area 0.0
set spare_cells 0
set by_master {}
foreach inst $spares {
    set master [$inst getMaster]
    dict incr by_master [$master getName]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {![string match sg13g2_tie* [$master getName]]} {
        incr spare_cells
    }
}
set base_area 0.0
set base_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
    set base_area [expr {$base_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr base_count
}
puts $report [format "clusters %d, reach to the nearest cluster %.1f um at most, %.1f um on average" \
    [llength $clusters] $farthest [expr {$total / [llength $flops]}]]
dict for {master count} $by_master {
    puts $report [format "%-18s %4d" $master $count]
}
puts $report [format "spare cells %d (%.2f%% of %d instances), with tie cells %d, area %.0f um2 (%.2f%% of %.0f um2)" \
    $spare_cells [expr {100.0 * $spare_cells / $base_count}] $base_count [llength $spares] \
    $spare_area [expr {100.0 * $spare_area / $base_area}] $base_area]
close $report
puts [read [set channel [open $flow_dir/reports/9_spares.txt]]][close $channel]
if {$farthest > $reach} {
    fail [format "a flop lies %.1f um from the nearest cluster, over %.0f um" $farthest $reach]
}
if {$spare_area > 0.015 * $base_area} {
    fail "spare area over 1.5% of the cell area"
}

write_db $flow_dir/9_spares.odb
stage_end

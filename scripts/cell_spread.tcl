# Cell spread and wire estimate of a placement

# Read the database and find the lane channel
source [file join [file dirname [info script]] layout_common.tcl]
set db_file [open_layout cell_spread]
set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set channel [lane_channel cell_spread]

# Cut the core into tiles, and the tiles into bins for the empty area
set columns 8
set rows 5
if {[info exists ::env(GRID)]} {
    lassign $::env(GRID) columns rows
}
set bin [expr {50 * $micron}]
set x0 [$core xMin]
set y0 [$core yMin]
set tile_width [expr {double([$core dx]) / $columns}]
set tile_height [expr {double([$core dy]) / $rows}]
set bin_columns [expr {int(ceil([$core dx] / double($bin)))}]
set bin_rows [expr {int(ceil([$core dy] / double($bin)))}]

# Overlap of two boxes, each as {x0 y0 x1 y1}
proc overlap {a b} {
    set dx [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
    set dy [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
    return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

# Take the keep-outs, which hold their macros, off the free area of every bin
set keepouts {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $keepouts] != 10} {
    puts "cell_spread: expected 10 macro keep-outs, found [llength $keepouts]"
    exit 1
}
set bin_free {}
set bin_area {}
for {set j 0} {$j < $bin_rows} {incr j} {
    for {set i 0} {$i < $bin_columns} {incr i} {
        set box [list [expr {$x0 + $i * $bin}] [expr {$y0 + $j * $bin}] \
            [expr {min($x0 + ($i + 1) * $bin, [$core xMax])}] [expr {min($y0 + ($j + 1) * $bin, [$core yMax])}]]
        set free [overlap $box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
        foreach keepout $keepouts {
            set free [expr {$free - [overlap $box $keepout]}]
        }
        dict set bin_free $i,$j $free
        dict set bin_area $i,$j 0.0
    }
}

# Sum the standard cell area of every bin, without fillers and spacers
set cells 0
set location {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    if {![$inst isPlaced]} {
        puts "cell_spread: [$inst getName] is not placed"
        exit 1
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set key [expr {max(0, min(($x - $x0) / $bin, $bin_columns - 1))}],[expr {max(0, min(($y - $y0) / $bin, $bin_rows - 1))}]
    dict set bin_area $key [expr {[dict get $bin_area $key] + double([$master getWidth]) * [$master getHeight]}]
    dict set location [$inst getName] [list $x $y]
    incr cells
}
if {!$cells} {
    puts "cell_spread: no standard cells in $db_file"
    exit 1
}

# Value at a fraction of a sorted list
proc percentile {values fraction} {
    return [lindex $values [expr {int($fraction * ([llength $values] - 1))}]]
}

# Gather bins into tiles, counting the free area of bins that hold no cell as empty
set tile_free {}
set tile_area {}
set tile_empty {}
for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        foreach table {tile_free tile_area tile_empty} {
            dict set $table $i,$j 0.0
        }
    }
}
dict for {key free} $bin_free {
    lassign [split $key ,] i j
    set tile [expr {min(int($i * $bin / $tile_width), $columns - 1)}],[expr {min(int($j * $bin / $tile_height), $rows - 1)}]
    set area [dict get $bin_area $key]
    dict set tile_free $tile [expr {[dict get $tile_free $tile] + $free}]
    dict set tile_area $tile [expr {[dict get $tile_area $tile] + $area}]
    if {$area == 0.0 && $free > 0} {
        dict set tile_empty $tile [expr {[dict get $tile_empty $tile] + $free}]
    }
}

# Print utilization and empty share by tile, north row first
puts "\nStandard cell area over free area by tile (%), and in brackets the free area in empty 50 um bins (%)"
puts "Columns run west to east, rows north to south, tiles [format %.0f [expr {$tile_width / $micron}]] x [format %.0f [expr {$tile_height / $micron}]] um"
set total_free 0.0
set total_area 0.0
set total_empty 0.0
for {set j [expr {$rows - 1}]} {$j >= 0} {incr j -1} {
    set line [format "row %d " $j]
    for {set i 0} {$i < $columns} {incr i} {
        set free [dict get $tile_free $i,$j]
        set area [dict get $tile_area $i,$j]
        set empty [dict get $tile_empty $i,$j]
        set total_free [expr {$total_free + $free}]
        set total_area [expr {$total_area + $area}]
        set total_empty [expr {$total_empty + $empty}]
        if {$free < 0.05 * $tile_width * $tile_height} {
            append line [format " %11s" macro]
        } else {
            append line [format " %4.0f (%3.0f) " [expr {100 * $area / $free}] [expr {100 * $empty / $free}]]
        }
    }
    puts $line
}
set square [expr {double($micron) * $micron}]

# Rank the bins that are at least half free by utilization
set densities {}
dict for {key free} $bin_free {
    if {$free >= 0.5 * $bin * $bin} {
        lappend densities [expr {100 * [dict get $bin_area $key] / $free}]
    }
}
set densities [lsort -real $densities]
puts [format "cell_spread: 50 um bins at least half free: median %.0f%%, 95th percentile %.0f%%, densest %.0f%%" \
    [percentile $densities 0.5] [percentile $densities 0.95] [lindex $densities end]]
puts [format "cell_spread: %d cells, %.0f um2 on %.0f um2 of free area (%.1f%%), %.0f um2 of it in empty bins (%.1f%%)" \
    $cells [expr {$total_area / $square}] [expr {$total_free / $square}] [expr {100 * $total_area / $total_free}] \
    [expr {$total_empty / $square}] [expr {100 * $total_empty / $total_free}]]

# Give every register the unit of its name. Clock tree cells carry their net's name after a prefix of
# their own, so only names that begin with a unit instance (u_ or g_) count.
set unit_of {}
foreach name [dict keys $location] {
    if {[regexp {^([ug]_[^.]+)\.} $name -> unit]} {
        dict set unit_of $name $unit
    }
}
set registers [dict size $unit_of]

# Give the logic the unit that most of its neighbours have. Synthesis flattened the netlist, so only
# the registers keep their unit in the name. Nets with over 16 pins (clocks, resets, enables) are skipped.
set neighbours {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength $iterms] > 16} continue
    set names [lmap iterm $iterms {$iterm getInst}]
    set names [lmap inst $names {$inst getName}]
    foreach name $names {
        if {![dict exists $unit_of $name] && [dict exists $location $name]} {
            dict lappend neighbours $name {*}$names
        }
    }
}
for {set pass 0} {$pass < 6} {incr pass} {
    set assigned {}
    dict for {name others} $neighbours {
        if {[dict exists $unit_of $name]} continue
        set votes {}
        foreach other $others {
            if {[dict exists $unit_of $other]} {
                dict incr votes [dict get $unit_of $other]
            }
        }
        if {[dict size $votes]} {
            dict set assigned $name [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        }
    }
    if {![dict size $assigned]} break
    set unit_of [dict merge $unit_of $assigned]
}
puts [format "cell_spread: %d registers named by unit, %d cells of logic given a unit by connection, %d left" \
    $registers [expr {[dict size $unit_of] - $registers}] [expr {$cells - [dict size $unit_of]}]]

# Print each unit's centroid and the box that holds 90% of its cells in each axis
set members {}
set register_points {}
dict for {name unit} $unit_of {
    dict lappend members $unit [dict get $location $name]
    if {[regexp {^[ug]_[^.]+\.} $name]} {
        dict lappend register_points $unit [dict get $location $name]
    }
}
puts "\nUnit cells (registers and the logic joined to them), um"
puts [format "%-16s %7s %17s %29s %9s %17s" Unit Cells Centroid "Box of 5% to 95%" Registers "Their centroid"]
foreach unit [lsort -dictionary [dict keys $members]] {
    set unit_registers [dict get $register_points $unit]
    set register_x [expr {[tcl::mathop::+ {*}[lmap point $unit_registers {lindex $point 0}]] / double([llength $unit_registers]) / $micron}]
    set register_y [expr {[tcl::mathop::+ {*}[lmap point $unit_registers {lindex $point 1}]] / double([llength $unit_registers]) / $micron}]
    set points [dict get $members $unit]
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set count [llength $points]
    set cx [expr {[tcl::mathop::+ {*}$xs] / double($count) / $micron}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / double($count) / $micron}]
    set box [lmap value [list [percentile $xs 0.05] [percentile $ys 0.05] [percentile $xs 0.95] [percentile $ys 0.95]] {expr {$value / double($micron)}}]
    puts [format "%-16s %7d %8.0f %8.0f %7.0f %7.0f %7.0f %7.0f %9d %8.0f %8.0f" [string map {\\ ""} $unit] $count $cx $cy {*}$box \
        [llength $unit_registers] $register_x $register_y]
}

# Sum half-perimeter wire length of signal and clock nets, and of the signal nets over the lane channel
set hpwl {SIGNAL 0 CLOCK 0}
set channel_hpwl 0
set channel_nets 0
set spanning_hpwl 0
set spanning_nets 0
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ni {SIGNAL CLOCK}} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {[llength $xs] < 2} continue
    set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    set length [expr {[lindex $box 2] - [lindex $box 0] + [lindex $box 3] - [lindex $box 1]}]
    dict incr hpwl $type $length
    if {$type ne "SIGNAL"} continue
    if {[lindex $box 0] < [lindex $channel 2] && [lindex $box 2] > [lindex $channel 0] &&
        [lindex $box 1] < [lindex $channel 3] && [lindex $box 3] > [lindex $channel 1]} {
        incr channel_nets
        incr channel_hpwl $length
        if {[lindex $box 1] <= [lindex $channel 1] && [lindex $box 3] >= [lindex $channel 3]} {
            incr spanning_nets
            incr spanning_hpwl $length
        }
    }
}
if {[dict get $hpwl SIGNAL] == 0} {
    puts "cell_spread: no signal wire length in $db_file"
    exit 1
}
puts "\nHalf-perimeter wire length, mm"
puts [format "signal nets          %9.1f" [expr {[dict get $hpwl SIGNAL] / 1000.0 / $micron}]]
puts [format "clock nets           %9.1f" [expr {[dict get $hpwl CLOCK] / 1000.0 / $micron}]]
puts [format "over the lane channel %8.1f on %d nets" [expr {$channel_hpwl / 1000.0 / $micron}] $channel_nets]
puts [format "spanning the channel %9.1f on %d nets" [expr {$spanning_hpwl / 1000.0 / $micron}] $spanning_nets]
puts "cell_spread: done"

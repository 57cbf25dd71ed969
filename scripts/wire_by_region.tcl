# Wire length by layer and region

# Read the database and find the lane channel
source [file join [file dirname [info script]] layout_common.tcl]
set db_file [open_layout wire_by_region]
set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set channel [lane_channel wire_by_region]

# Cut the core into tiles
set columns 8
set rows 5
if {[info exists ::env(GRID)]} {
    lassign $::env(GRID) columns rows
}
set x0 [$core xMin]
set y0 [$core yMin]
set tile_width [expr {double([$core dx]) / $columns}]
set tile_height [expr {double([$core dy]) / $rows}]

# Signal layers and their directions
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [string match Metal* [$layer getName]]} {
        dict set layers [$layer getName] [$layer getDirection]
    }
}

# Start every sum at zero
set totals {}
foreach name [dict keys $layers] {
    foreach type {SIGNAL CLOCK} {
        dict set totals $name,$type,all 0
        dict set totals $name,$type,channel 0
    }
}
for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        foreach type {SIGNAL CLOCK} {
            dict set totals tile,$i,$j,$type 0
        }
    }
}

# Add one straight run, from (xa, ya) to (xb, yb), to the sums of its layer, the channel and the tiles
proc add_run {layer type xa ya xb yb} {
    global totals channel x0 y0 tile_width tile_height columns rows
    if {$xa > $xb} {
        lassign [list $xb $xa] xa xb
    }
    if {$ya > $yb} {
        lassign [list $yb $ya] ya yb
    }
    set length [expr {$xb - $xa + $yb - $ya}]
    if {$length <= 0} return
    dict incr totals $layer,$type,all $length
    lassign $channel cx0 cy0 cx1 cy1
    if {$ya == $yb && $ya >= $cy0 && $ya <= $cy1} {
        dict incr totals $layer,$type,channel [expr {max(0, min($xb, $cx1) - max($xa, $cx0))}]
    } elseif {$xa == $xb && $xa >= $cx0 && $xa <= $cx1} {
        dict incr totals $layer,$type,channel [expr {max(0, min($yb, $cy1) - max($ya, $cy0))}]
    }
    set i0 [expr {max(0, min(int(($xa - $x0) / $tile_width), $columns - 1))}]
    set i1 [expr {max(0, min(int(($xb - $x0) / $tile_width), $columns - 1))}]
    set j0 [expr {max(0, min(int(($ya - $y0) / $tile_height), $rows - 1))}]
    set j1 [expr {max(0, min(int(($yb - $y0) / $tile_height), $rows - 1))}]
    for {set i $i0} {$i <= $i1} {incr i} {
        for {set j $j0} {$j <= $j1} {incr j} {
            set left [expr {$x0 + $i * $tile_width}]
            set bottom [expr {$y0 + $j * $tile_height}]
            set part [expr {$ya == $yb
                ? min($xb, $left + $tile_width) - max($xa, $left)
                : min($yb, $bottom + $tile_height) - max($ya, $bottom)}]
            if {$part > 0} {
                dict incr totals tile,$i,$j,$type [expr {round($part)}]
            }
        }
    }
}

# Take the routed wires when the database has them, else the global route guides
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set grid [$block getGCellGrid]
if {!$routed && $grid eq "NULL"} {
    puts "wire_by_region: $db_file has neither routed wires nor a global route"
    exit 1
}
if {!$routed} {
    set gcell [lindex [$grid getGridX] 1]
}
set source [expr {$routed ? "routed wires" : "global route guides"}]
puts "wire_by_region: measuring the $source"

# Walk every signal and clock net
set decoder [odb::dbWireDecoder]
set nets 0
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ni {SIGNAL CLOCK}} continue
    if {$routed} {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $decoder begin $wire
        set layer ""
        set last {}
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
                set layer [[$decoder getLayer] getName]
                set last {}
            } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
                set layer [[$decoder getLayer] getName]
            } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
                set point [lrange [$decoder getPoint] 0 1]
                if {[llength $last] && [dict exists $layers $layer]} {
                    add_run $layer $type {*}$last {*}$point
                }
                set last $point
            }
        }
    } else {
        # A guide runs from the centre of its first gcell to the centre of its last, in its layer's direction
        foreach guide [$net getGuides] {
            set layer [[$guide getLayer] getName]
            if {![dict exists $layers $layer]} continue
            set box [$guide getBox]
            set half [expr {$gcell / 2}]
            if {[dict get $layers $layer] eq "HORIZONTAL"} {
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                add_run $layer $type [expr {[$box xMin] + $half}] $y [expr {[$box xMax] - $half}] $y
            } else {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                add_run $layer $type $x [expr {[$box yMin] + $half}] $x [expr {[$box yMax] - $half}]
            }
        }
    }
    incr nets
}

# Fail on a database without wires
set signal_total 0
set clock_total 0
foreach name [dict keys $layers] {
    incr signal_total [dict get $totals $name,SIGNAL,all]
    incr clock_total [dict get $totals $name,CLOCK,all]
}
if {$signal_total == 0} {
    puts "wire_by_region: no signal wire found in $db_file"
    exit 1
}
if {$clock_total == 0} {
    puts "wire_by_region: no clock wire found in $db_file"
    exit 1
}

# Print the layers
set mm [expr {1000.0 * $micron}]
set channel_area [expr {([lindex $channel 2] - [lindex $channel 0]) * double([lindex $channel 3] - [lindex $channel 1]) / $micron / $micron}]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
puts "\nWire length from the $source of $nets nets, mm"
puts [format "%-8s %-10s %9s %9s %9s %9s" Layer Direction Signal Clock "Channel" "Channel %"]
set channel_total 0
set channel_clock 0
foreach name [dict keys $layers] {
    set signal [dict get $totals $name,SIGNAL,all]
    set clock [dict get $totals $name,CLOCK,all]
    set inside [expr {[dict get $totals $name,SIGNAL,channel] + [dict get $totals $name,CLOCK,channel]}]
    incr channel_total $inside
    incr channel_clock [dict get $totals $name,CLOCK,channel]
    puts [format "%-8s %-10s %9.1f %9.1f %9.1f %9.1f" $name [string tolower [dict get $layers $name]] \
        [expr {$signal / $mm}] [expr {$clock / $mm}] [expr {$inside / $mm}] \
        [expr {$signal + $clock ? 100.0 * $inside / ($signal + $clock) : 0.0}]]
}
set all [expr {$signal_total + $clock_total}]
puts [format "%-8s %-10s %9.1f %9.1f %9.1f %9.1f" Total "" [expr {$signal_total / $mm}] [expr {$clock_total / $mm}] \
    [expr {$channel_total / $mm}] [expr {100.0 * $channel_total / $all}]]
puts [format "wire_by_region: the lane channel holds %.1f%% of the wire (%.1f%% of the clock wire) on %.1f%% of the core area" \
    [expr {100.0 * $channel_total / $all}] [expr {100.0 * $channel_clock / $clock_total}] [expr {100.0 * $channel_area / $core_area}]]

# Print the tiles, north row first
puts "\nWire by tile in mm, signal and in brackets clock"
puts "Columns run west to east, rows north to south, tiles [format %.0f [expr {$tile_width / $micron}]] x [format %.0f [expr {$tile_height / $micron}]] um"
for {set j [expr {$rows - 1}]} {$j >= 0} {incr j -1} {
    set line [format "row %d " $j]
    for {set i 0} {$i < $columns} {incr i} {
        append line [format " %6.1f (%4.1f)" [expr {[dict get $totals tile,$i,$j,SIGNAL] / $mm}] [expr {[dict get $totals tile,$i,$j,CLOCK] / $mm}]]
    }
    puts $line
}
puts [format "wire_by_region: %.1f mm of signal and %.1f mm of clock wire" [expr {$signal_total / $mm}] [expr {$clock_total / $mm}]]

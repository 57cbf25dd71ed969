# Register tree nets across SRAM columns, sourced by the tree stage (flow/tree.tcl) after the tree
# builder. The builder clusters by distance and does not see the macros. The SRAMs block Metal1 to
# Metal4, and Metal4 is the only vertical layer of the clock wires, so a tree net with pins north and
# south of a column is routed round the column's end or through a corridor: in release 1.2, 16 of the
# 20 clock nets routed over 1.4 times their pins' box crossed a column so, and the builder had left
# such a net wherever the point of a branch fell on a column and its buffer was legalized on the
# wrong side. The pass first hands each load across a column to a driver of the same level of the
# same tree on the load's own side where one is nearer than its own driver, and takes out drivers
# left without loads. Each net that still crosses then gets a buffer at the far mouth of the nearest
# way past the column, which drives its far loads. It counts the nets across a column after each
# step, and fails if a tree net ends over the fanout limit or a column has no way past it.

step "columns"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_fanout_limit 8

# Columns: SRAMs of one side stacked back to back, with less than 30 um between them, as one box
proc sram_columns {} {
    global dbu
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set merged 1
    while {$merged} {
        set merged 0
        set count [llength $boxes]
        for {set i 0} {$i < $count && !$merged} {incr i} {
            for {set j [expr {$i + 1}]} {$j < $count && !$merged} {incr j} {
                lassign [lindex $boxes $i] ax0 ay0 ax1 ay1
                lassign [lindex $boxes $j] bx0 by0 bx1 by1
                set overlap [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
                set narrower [expr {min($ax1 - $ax0, $bx1 - $bx0)}]
                set gap [expr {max($ay0, $by0) - min($ay1, $by1)}]
                if {$overlap > 0.5 * $narrower && $gap < 30 * $dbu} {
                    set union [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] \
                        [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
                    set boxes [lreplace $boxes $j $j]
                    set boxes [lreplace $boxes $i $i $union]
                    set merged 1
                }
            }
        }
    }
    return $boxes
}
set columns [sram_columns]
foreach column $columns {
    puts [format "columns: column (%.1f %.1f) to (%.1f %.1f) um" {*}[lmap value $column {expr {$value / double($dbu)}}]]
}

# Location of a pin
proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

# Side of a point to a column: N or S where the point lies above or below it, else nothing
proc column_side {xy column} {
    lassign $xy x y
    lassign $column x0 y0 x1 y1
    if {$x < $x0 || $x > $x1} { return "" }
    if {$y >= $y1} { return N }
    if {$y <= $y0} { return S }
    return ""
}

# Columns that a set of points lies on both sides of
proc crossed_columns {points} {
    global columns
    set crossed {}
    foreach column $columns {
        set sides {}
        foreach xy $points {
            set side [column_side $xy $column]
            if {$side ne ""} {
                dict set sides $side 1
            }
        }
        if {[dict size $sides] == 2} {
            lappend crossed $column
        }
    }
    return $crossed
}

# Tree cells by master
proc tree_kind {inst} {
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master]} { return gate }
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} { return buffer }
    return sink
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

# Walk the trees from the clock ports. A buffer's level is its clock gate (or the port) above it and
# the number of buffers between; buffers of one level carry the same clock at the same depth.
proc walk_levels {} {
    global level_of net_level
    array unset level_of
    array unset net_level
    set pending {}
    foreach port {clk_core clk_tref} {
        set bterm [[ord::get_db_block] findBTerm $port]
        lappend pending [list [$bterm getNet] $port 0]
    }
    while {[llength $pending]} {
        lassign [lindex $pending 0] net root depth
        set pending [lrange $pending 1 end]
        set net_level([$net getName]) "$root/$depth"
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set kind [tree_kind $inst]
            if {$kind eq "sink"} continue
            set output [output_net $inst]
            if {$output eq ""} continue
            if {$kind eq "gate"} {
                set level_of([$inst getName]) "$root/$depth"
                lappend pending [list $output [$inst getName] 0]
            } else {
                set level_of([$inst getName]) "$root/[expr {$depth + 1}]"
                lappend pending [list $output $root [expr {$depth + 1}]]
            }
        }
    }
}

# Clock nets driven by a tree buffer, with their driver, loads and points
proc tree_nets {} {
    global net_level
    set nets {}
    foreach name [array names net_level] {
        set net [[ord::get_db_block] findNet $name]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [tree_kind [$driver getInst]] ne "buffer"} continue
        lappend nets $net
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $nets]
}

proc net_points {net} {
    return [lmap iterm [$net getITerms] {pin_xy $iterm}]
}

proc load_iterms {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc count_crossing {label} {
    set crossing 0
    foreach net [tree_nets] {
        if {[llength [crossed_columns [net_points $net]]]} {
            incr crossing
        }
    }
    puts "columns: $crossing tree nets across a column $label"
    return $crossing
}

walk_levels
set before [count_crossing "after the builder"]

# Hand each load across a column to the nearest driver of its level on its side with room for it.
# A load's side is the one away from its driver; where the driver lies beside the column, the loads
# on the side with fewer of them move.
set moved 0
set unmoved {}
foreach net [tree_nets] {
    set crossed [crossed_columns [net_points $net]]
    if {![llength $crossed]} continue
    set driver [$net getFirstOutput]
    set driver_xy [pin_xy $driver]
    set level $net_level([$net getName])
    foreach column $crossed {
        set side [column_side $driver_xy $column]
        if {$side eq ""} {
            set count {N 0 S 0}
            foreach iterm [load_iterms $net] {
                set load_side [column_side [pin_xy $iterm] $column]
                if {$load_side ne ""} {
                    dict incr count $load_side
                }
            }
            set side [expr {[dict get $count N] >= [dict get $count S] ? "N" : "S"}]
        }
        foreach iterm [load_iterms $net] {
            set xy [pin_xy $iterm]
            set load_side [column_side $xy $column]
            if {$load_side eq "" || $load_side eq $side} continue
            # The nearest driver of the same level whose net stays off every column with the load, and
            # nearer to it than its own driver is in a straight line. A farther one would trade the
            # detour for a wire as long, and the levels here sit 100 to 1,400 um apart across a column.
            set best ""
            set best_distance [distance $driver_xy $xy]
            foreach other [tree_nets] {
                if {$other eq $net || $net_level([$other getName]) ne $level} continue
                if {[llength [load_iterms $other]] >= $column_fanout_limit} continue
                set points [net_points $other]
                if {[llength [crossed_columns [concat $points [list $xy]]]]} continue
                set other_distance [distance [pin_xy [$other getFirstOutput]] $xy]
                if {$other_distance < $best_distance} {
                    set best $other
                    set best_distance $other_distance
                }
            }
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {$best eq ""} {
                lappend unmoved "$name on [$net getName] ([format %.0f [expr {$best_distance / double($dbu)}]] um from its driver)"
                continue
            }
            puts [format "columns: %s from %s to %s, %.1f um from its new driver" $name [$net getName] \
                [$best getName] [expr {$best_distance / double($dbu)}]]
            $iterm disconnect
            $iterm connect $best
            incr moved
        }
    }
}

# Take out buffers left without loads, up the tree
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {[tree_kind $inst] ne "buffer"} continue
        set output [output_net $inst]
        if {$output eq "" || [$output getSigType] ne "CLOCK" || [llength [load_iterms $output]]} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set again 1
    }
}
walk_levels
set after_moves [count_crossing "after the moves"]
puts "columns: $moved loads moved, $removed buffers without loads taken out"
foreach line $unmoved {
    puts "columns: no driver of its level on its side for $line"
}

# Ways past a column: the corridors between it and its neighbours in the row, and its ends where
# they leave at least 20 um to the core's edge. Each is an x coordinate.
set core [$block getCoreArea]
proc column_gaps {column} {
    global columns core dbu
    lassign $column x0 y0 x1 y1
    set gaps {}
    set west [$core xMin]
    set east [$core xMax]
    foreach other $columns {
        lassign $other ox0 oy0 ox1 oy1
        if {$oy1 <= $y0 || $oy0 >= $y1} continue
        if {$ox1 <= $x0 && $ox1 > $west} { set west $ox1 }
        if {$ox0 >= $x1 && $ox0 < $east} { set east $ox0 }
    }
    if {$x0 - $west >= 20 * $dbu} { lappend gaps [expr {($west + $x0) / 2}] }
    if {$east - $x1 >= 20 * $dbu} { lappend gaps [expr {$east == [$core xMax] ? $x1 + 20 * $dbu : ($x1 + $east) / 2}] }
    return $gaps
}

# Route each remaining net across a column through a buffer of its driver's master at the far mouth
# of the nearest way past it, which then drives the loads on the far side. The net to the buffer has
# two ends on either side of one gap, so routing takes the gap and its length is what the tree's
# estimate sees; the far loads' net stays on their side. The buffer stands clear of the keep-outs
# (40 um on a pin edge), and detailed placement below puts it on a legal site.
set mouth_clearance [expr {45 * $dbu}]
set gap_buffers 0
foreach net [tree_nets] {
    set crossed [crossed_columns [net_points $net]]
    if {![llength $crossed]} continue
    set column [lindex $crossed 0]
    lassign $column x0 y0 x1 y1
    set driver [$net getFirstOutput]
    set driver_xy [pin_xy $driver]
    set side [column_side $driver_xy $column]
    if {$side eq ""} {
        set count {N 0 S 0}
        foreach iterm [load_iterms $net] {
            set load_side [column_side [pin_xy $iterm] $column]
            if {$load_side ne ""} { dict incr count $load_side }
        }
        set side [expr {[dict get $count N] >= [dict get $count S] ? "N" : "S"}]
    }
    set far {}
    set far_x 0
    foreach iterm [load_iterms $net] {
        set load_side [column_side [pin_xy $iterm] $column]
        if {$load_side ne "" && $load_side ne $side} {
            lappend far $iterm
            incr far_x [lindex [pin_xy $iterm] 0]
        }
    }
    set far_x [expr {$far_x / [llength $far]}]
    set best_gap ""
    foreach gap [column_gaps $column] {
        set travel [expr {abs([lindex $driver_xy 0] - $gap) + abs($far_x - $gap)}]
        if {$best_gap eq "" || $travel < $best_travel} {
            set best_gap $gap
            set best_travel $travel
        }
    }
    if {$best_gap eq ""} {
        fail "columns: [$net getName] crosses a column with no way past it"
    }
    set mouth_y [expr {$side eq "N" ? $y0 - $mouth_clearance : $y1 + $mouth_clearance}]
    set master [[$driver getInst] getMaster]
    set name column_buffer_$gap_buffers
    incr gap_buffers
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    $inst setLocation $best_gap $mouth_y
    $inst setPlacementStatus PLACED
    puts [format "columns: %s drives %d loads of %s from (%.1f, %.1f) um, %.0f um across" $name [llength $far] \
        [$net getName] [expr {$best_gap / double($dbu)}] [expr {$mouth_y / double($dbu)}] [expr {$best_travel / double($dbu)}]]
}
detailed_placement
check_placement -verbose
walk_levels
set after [count_crossing "after the pass"]
puts "columns: $gap_buffers buffers at the ways past a column"

# Check the fanout limit on every tree net
foreach net [tree_nets] {
    if {[llength [load_iterms $net]] > $column_fanout_limit} {
        fail "columns: [$net getName] drives [llength [load_iterms $net]] loads, over $column_fanout_limit"
    }
}

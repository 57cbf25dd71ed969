# Buffering along a routed wire
#
# The resizer places its buffers on a Steiner tree of the pin places, which runs straight through the
# SRAMs. A net whose pins lie on both sides of an SRAM column is routed round the macro, and its routed
# length can be several times the tree's: on run 19b the pin of pilot SRAM 2 that drives A_DOUT[7] saw
# 1.5 mm of wire round the macro against 80 um estimated, and two rounds of repair left it at 204 fF.
# The procedures here read the routed wire of such a net as a graph, follow it from the driver, and
# put buffers on the wire itself: one beside the driver, then one every segment length.

# Read a net's routed wire as segments between points, with points shared across layers
proc wire_segments {net} {
    set segments {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION ||
            $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
            set previous {}
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$previous ne "" && $previous ne $point} {
                lappend segments [concat $previous $point]
            }
            set previous $point
        }
    }
    return $segments
}

# Build the wire's graph: a node at every segment end, segments split where another end lies on them
proc wire_graph {segments} {
    set nodes {}
    foreach segment $segments {
        lassign $segment x1 y1 x2 y2
        dict set nodes "$x1 $y1" 1
        dict set nodes "$x2 $y2" 1
    }
    set graph {}
    foreach node [dict keys $nodes] {
        dict set graph $node {}
    }
    foreach segment $segments {
        lassign $segment x1 y1 x2 y2
        # Ends that lie on the segment, ordered along it
        set on {}
        foreach node [dict keys $nodes] {
            lassign $node x y
            if {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2) &&
                ($x1 == $x2 || $y1 == $y2)} {
                lappend on [list [expr {abs($x - $x1) + abs($y - $y1)}] $node]
            }
        }
        if {$x1 != $x2 && $y1 != $y2} {
            set on [list [list 0 "$x1 $y1"] [list 1 "$x2 $y2"]]
        }
        set on [lsort -integer -index 0 $on]
        for {set i 1} {$i < [llength $on]} {incr i} {
            set a [lindex $on [expr {$i - 1}] 1]
            set b [lindex $on $i 1]
            lassign $a ax ay
            lassign $b bx by
            set length [expr {abs($ax - $bx) + abs($ay - $by)}]
            dict lappend graph $a [list $b $length]
            dict lappend graph $b [list $a $length]
        }
    }
    return $graph
}

# Join the nodes that lie on one pin's shape, since the router may run a net through a pin: on run 19b's
# repaired block the wire of pilot SRAM 2's A_DOUT[7] reached two of its loads only across a diode's pin
proc join_pin_nodes {graph boxes} {
    foreach box $boxes {
        lassign $box xl yl xh yh
        set inside {}
        foreach node [dict keys $graph] {
            lassign $node x y
            if {$x >= $xl && $x <= $xh && $y >= $yl && $y <= $yh} {
                lappend inside $node
            }
        }
        foreach a $inside {
            foreach b $inside {
                if {$a eq $b} continue
                lassign $a ax ay
                lassign $b bx by
                dict lappend graph $a [list $b [expr {abs($ax - $bx) + abs($ay - $by)}]]
            }
        }
    }
    return $graph
}

# The node nearest a rectangle
proc nearest_node {graph box} {
    lassign $box xl yl xh yh
    set best {}
    set best_distance -1
    foreach node [dict keys $graph] {
        lassign $node x y
        set dx [expr {$x < $xl ? $xl - $x : ($x > $xh ? $x - $xh : 0)}]
        set dy [expr {$y < $yl ? $yl - $y : ($y > $yh ? $y - $yh : 0)}]
        if {$best_distance < 0 || $dx + $dy < $best_distance} {
            set best $node
            set best_distance [expr {$dx + $dy}]
        }
    }
    return $best
}

# Shortest wire distance from a node to every node, with each node's predecessor
proc wire_distances {graph source} {
    set distance [dict create $source 0]
    set previous [dict create $source {}]
    set open [list $source]
    set done {}
    while {[llength $open]} {
        set best_index 0
        for {set i 1} {$i < [llength $open]} {incr i} {
            if {[dict get $distance [lindex $open $i]] < [dict get $distance [lindex $open $best_index]]} {
                set best_index $i
            }
        }
        set node [lindex $open $best_index]
        set open [lreplace $open $best_index $best_index]
        dict set done $node 1
        foreach edge [dict get $graph $node] {
            lassign $edge next length
            if {[dict exists $done $next]} continue
            set d [expr {[dict get $distance $node] + $length}]
            if {![dict exists $distance $next]} {
                lappend open $next
            } elseif {$d >= [dict get $distance $next]} {
                continue
            }
            dict set distance $next $d
            dict set previous $next $node
        }
    }
    return [list $distance $previous]
}

# A pin's box: an instance pin or a port
proc pin_box {pin} {
    set box [$pin getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Put buffers of the given master on a net's routed wire: the first at first_um from the driver along
# the wire, then one every spacing_um, the last no nearer the farthest load than tail_um. Each load goes
# to the last buffer before the point where its own wire leaves the path to the farthest load. The
# new buffers are placed where the wire runs, for the legalizer to move to the nearest free site, and
# their names, which start with the prefix, are returned. A net without a routed wire, or without one
# driver, is left alone.
set route_buffers 0
proc buffer_along_route {net master prefix first_um spacing_um tail_um} {
    set block [ord::get_db_block]
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend driver $bterm
        } else {
            lappend loads $bterm
        }
    }
    if {[llength $driver] != 1 || [llength $loads] == 0} {
        puts "route buffer: [$net getName] has [llength $driver] drivers and [llength $loads] loads, left alone"
        return {}
    }
    set graph [wire_graph [wire_segments $net]]
    if {[dict size $graph] == 0} {
        puts "route buffer: [$net getName] has no routed wire, left alone"
        return {}
    }
    set graph [join_pin_nodes $graph [lmap pin [concat $driver $loads] {pin_box $pin}]]
    set source [nearest_node $graph [pin_box $driver]]
    lassign [wire_distances $graph $source] distance previous

    # Each load's node and wire distance; the farthest load sets the path
    set load_nodes {}
    set far_node $source
    foreach load $loads {
        set node [nearest_node $graph [pin_box $load]]
        if {![dict exists $distance $node]} {
            puts "route buffer: [$net getName] wire does not reach a load, left alone"
            return {}
        }
        lappend load_nodes $load $node
        if {[dict get $distance $node] > [dict get $distance $far_node]} {
            set far_node $node
        }
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set far [dict get $distance $far_node]
    set path {}
    for {set node $far_node} {$node ne ""} {set node [dict get $previous $node]} {
        set path [linsert $path 0 $node]
    }
    set on_path {}
    foreach node $path {
        dict set on_path $node 1
    }

    # Buffer places along the path
    set places {}
    for {set t [expr {$first_um * $dbu}]} {$t <= $far - $tail_um * $dbu} {set t [expr {$t + $spacing_um * $dbu}]} {
        for {set i 1} {$i < [llength $path]} {incr i} {
            set b [lindex $path $i]
            if {[dict get $distance $b] >= $t} break
        }
        set a [lindex $path [expr {$i - 1}]]
        lassign $a ax ay
        lassign $b bx by
        set along [expr {$t - [dict get $distance $a]}]
        set x [expr {$ax + ($bx > $ax ? 1 : ($bx < $ax ? -1 : 0)) * $along}]
        set y [expr {$ay + ($by > $ay ? 1 : ($by < $ay ? -1 : 0)) * $along}]
        lappend places [list $t [expr {round($x)}] [expr {round($y)}]]
    }
    if {[llength $places] == 0} {
        return {}
    }

    # Hand each load to the last buffer before its branch point
    set buckets {}
    foreach {load node} $load_nodes {
        while {![dict exists $on_path $node]} {
            set node [dict get $previous $node]
        }
        set branch [dict get $distance $node]
        set bucket -1
        for {set k 0} {$k < [llength $places]} {incr k} {
            if {[lindex $places $k 0] <= $branch} {
                set bucket $k
            }
        }
        dict lappend buckets $bucket $load
    }

    # Make the buffers and their nets, then move each bucket's loads over
    set names {}
    set input_net $net
    set db_master [[ord::get_db] findMaster $master]
    for {set k 0} {$k < [llength $places]} {incr k} {
        lassign [lindex $places $k] t x y
        set name ${prefix}_$::route_buffers
        set buffer [odb::dbInst_create $block $db_master $name]
        if {$buffer eq "NULL"} {
            fail "cannot create $name"
        }
        set output_net [odb::dbNet_create $block ${prefix}_net_$::route_buffers]
        incr ::route_buffers
        $buffer setLocation [expr {$x - [$db_master getWidth] / 2}] [expr {$y - [$db_master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $input_net
        [$buffer findITerm X] connect $output_net
        if {[dict exists $buckets $k]} {
            foreach load [dict get $buckets $k] {
                $load disconnect
                $load connect $output_net
            }
        }
        lappend names $name
        set input_net $output_net
    }
    puts [format "route buffer: %s: %.0f um of wire to the farthest of %d loads, %d %s added" \
        [$net getName] [expr {double($far) / $dbu}] [llength $loads] [llength $names] $master]
    return $names
}

# The nets of the slew, capacitance and fanout misses of the loaded block, by database net. Every line
# that names a miss must name a pin or a port of one net, or the stage stops.
proc miss_nets {label} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    return [miss_nets_of $label [sta::redirect_string_end]]
}

# The same from the text of such a report, or of flow/close_check.tcl's, whose lines end in MISS
proc miss_nets_of {label text} {
    set nets {}
    set misses 0
    foreach line [split $text \n] {
        if {![string match *VIOLATED* $line] && ![string match "* MISS" $line]} continue
        incr misses
        set name [lindex $line 0]
        set pins [get_pins -quiet $name]
        if {[llength $pins]} {
            set net [get_nets -quiet -of_objects $pins]
        } else {
            set net [get_nets -quiet -of_objects [get_ports -quiet $name]]
        }
        if {[llength $net] != 1} {
            fail "$label: miss line names no pin or port of one net: $line"
        }
        set db_net [sta::sta_to_db_net $net]
        dict set nets [$db_net getName] $db_net
    }
    set reported [expr {[regexp -all {VIOLATED} $text] + [regexp -all -line { MISS$} $text]}]
    if {$misses != $reported} {
        fail "$label: $misses miss lines read, $reported in the report"
    }
    set ::miss_report $text
    set ::miss_count $misses
    return [dict values $nets]
}

# A net's routed wire length, and the half perimeter of its pins' centres, in database units
proc wire_length {net} {
    set length 0
    foreach segment [wire_segments $net] {
        lassign $segment x1 y1 x2 y2
        incr length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    }
    return $length
}

proc pin_span {net} {
    set xs {}
    set ys {}
    foreach pin [concat [$net getITerms] [$net getBTerms]] {
        lassign [pin_box $pin] xl yl xh yh
        lappend xs [expr {($xl + $xh) / 2}]
        lappend ys [expr {($yl + $yh) / 2}]
    }
    if {[llength $xs] == 0} {
        return 0
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Slew and capacitance misses read from OpenSTA's full listing of the worst pins, as lines that end in
# MISS, followed by its list of fanout violators. Its list of violators leaves out a pin that is a
# fraction over its limit: on run 20b it listed none while the full listing, and the sign-off command,
# put pilot SRAM 3's A_DOUT[51] over its 64 fF (64.43 fF in sign-off). A pin with less slack than the
# margin, a fraction of its limit, is a miss. The listing holds the worst 2,000 pins of each kind; if
# each of them misses, more may be left out, and the stage stops.
proc limit_misses {margin} {
    set listed 2000
    set lines {}
    foreach kind {-max_slew -max_capacitance} {
        sta::redirect_string_begin
        report_check_types $kind -max_count $listed -digits 5 -no_line_splits
        set text [sta::redirect_string_end]
        set count 0
        set misses 0
        foreach line [split $text \n] {
            if {![string match *(MET)* $line] && ![string match *(VIOLATED)* $line]} continue
            if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} [string trim $line] -> pin limit value slack]} {
                fail "unread line of the $kind listing: $line"
            }
            incr count
            if {$slack < $margin * $limit} {
                lappend lines "$pin $limit $value $slack MISS"
                incr misses
            }
        }
        if {$count == 0} {
            fail "no pins in the $kind listing"
        }
        if {$misses == $count && $count == $listed} {
            fail "all $listed pins of the $kind listing miss, more may be left out"
        }
    }
    sta::redirect_string_begin
    report_check_types -max_fanout -violators -no_line_splits
    set fanout [sta::redirect_string_end]
    return "[join $lines \n]\n$fanout"
}

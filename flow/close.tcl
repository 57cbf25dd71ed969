# Closing the electrical limits on the routed block
#
# The routed repair sizes and buffers on placement estimates, which run straight through the SRAMs. A
# net routed round a macro then keeps its miss: on run 19b two rounds left seven pins over 0.9 ns and two
# pilot SRAM outputs at 204 fF against 64 fF, all on nets routed round a macro. This stage comes last
# before the final database, after the antenna stage, so that no stage after it adds load (the antenna
# stage's diodes do). It buffers each net that misses a limit along its routed wire
# (flow/route_buffer.tcl), routes the changed nets again, checks the antenna rule and extracts the
# result, for up to three rounds. Misses are counted after each extraction in a session of its own
# (flow/close_check.tcl), from OpenSTA's full listing of the worst pins, and a pin within 1% of its
# limit counts as one. A slew, capacitance or fanout miss left after the last round, a
# routing violation or a net over the antenna rule stops the stage. CLOSE_ROUNDS sets the number of
# rounds; 0 checks the block alone.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] route_buffer.tcl]
stage_begin close
set ::clock_tree_built 1

read_libraries
read_db $flow_dir/13_antenna.odb
set_parasitics
set_routing_layers -signal $signal_layers -clock Metal4-Metal5
foreach cell $dont_use_cells {
    set_dont_use [get_lib_cells */$cell]
}
set block [ord::get_db_block]
set rounds 3
if {[info exists ::env(CLOSE_ROUNDS)]} {
    set rounds $::env(CLOSE_ROUNDS)
}

# Extract a database in a session of its own, since the extractor rewrites the wires that it reads,
# and write its capacitance scaled by corner as sign-off does
set extract_script [file join [file dirname [info script]] extract.tcl]
proc extract {odb name} {
    file delete $::flow_dir/$name.spef
    set ::env(EXTRACT_ODB) $odb
    set ::env(EXTRACT_SPEF) $::flow_dir/$name.spef
    set openroad openroad
    if {[info exists ::env(OPENROAD)]} {
        set openroad $::env(OPENROAD)
    }
    if {[catch {exec $openroad -exit -no_init -threads 1 -log $::flow_dir/logs/${name}_extract.log \
        $::extract_script >& /dev/null}] || ![file exists $::flow_dir/$name.spef]} {
        fail "extraction of $odb failed, see logs/${name}_extract.log"
    }
    set file [open $::flow_dir/$name.spef]
    set text [read $file]
    close $file
    foreach corner $::corners {
        if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $::capacitance_scale $corner] PF" corner_text]} {
            fail "no capacitance unit line in $name.spef"
        }
        set file [open $::flow_dir/${name}_$corner.spef w]
        puts -nonewline $file $corner_text
        close $file
    }
}

# The nets of every miss of a database and its extraction, counted in a session of its own
# (flow/close_check.tcl), with the report kept and the slack printed
set check_script [file join [file dirname [info script]] close_check.tcl]
proc close_misses {label odb spef} {
    set report $::flow_dir/reports/13_close_${label}_checks.rpt
    file delete $report
    set ::env(CHECK_ODB) $odb
    set ::env(CHECK_SPEF) $::flow_dir/$spef
    set ::env(CHECK_REPORT) $report
    set openroad openroad
    if {[info exists ::env(OPENROAD)]} {
        set openroad $::env(OPENROAD)
    }
    if {[catch {exec $openroad -exit -no_init -threads $::env(THREADS) -log $::flow_dir/logs/13_close_${label}_check.log \
        $::check_script >& /dev/null}] || ![file exists $report]} {
        fail "$label: the check of $odb failed, see logs/13_close_${label}_check.log"
    }
    set file [open $report]
    set text [read $file]
    close $file
    if {![regexp {^misses ([0-9]+)\n(.*?)report\n(.*)$} $text -> count slack_lines body]} {
        fail "$label: $report not read"
    }
    set nets [miss_nets_of $label $body]
    if {$::miss_count != $count} {
        fail "$label: $::miss_count misses read from $report, which counts $count"
    }
    puts "close: $label: $count slew, capacitance and fanout misses on [llength $nets] nets"
    foreach net $nets {
        puts [format "close: %s:   %s, %.0f um routed, pins %.0f um apart" $label [$net getName] \
            [ord::dbu_to_microns [wire_length $net]] [ord::dbu_to_microns [pin_span $net]]]
    }
    set corners_read 0
    foreach line [split [string trim $slack_lines] \n] {
        if {![regexp {^slack (\S+) (\S+) (\S+)$} $line -> corner setup hold]} {
            fail "$label: unread line in $report: $line"
        }
        puts "close: $label: $corner setup WNS $setup ns, hold WNS $hold ns"
        incr corners_read
    }
    if {$corners_read != [llength $::corners]} {
        fail "$label: $corners_read corners in $report"
    }
    return $nets
}

extract $flow_dir/13_antenna.odb 13_close_0
set nets [close_misses routed $flow_dir/13_antenna.odb 13_close_0]

set round 0
while {[llength $nets] && $round < $rounds} {
    incr round
    step "round $round"

    # Note every cell's master and place, and every net's pins
    set cell_state {}
    foreach inst [$block getInsts] {
        dict set cell_state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set net_pins {}
    foreach net [$block getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set net_pins [$net getName] [lsort $pins]
    }

    remove_fillers
    global_route -start_incremental
    set added 0
    foreach net $nets {
        if {[$net getSigType] ni {SIGNAL}} {
            fail "round $round: miss on [$net getName], a [$net getSigType] net, which this stage does not buffer"
        }
        incr added [llength [buffer_along_route $net sg13g2_buf_8 close_buffer 10 350 150]]
    }
    if {$added == 0} {
        fail "round $round: [llength $nets] nets miss and none could be buffered along its route"
    }

    # Legalize only the new buffers, holding every other cell where the router left it
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $cell_state [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    set placed {}
    foreach inst [$block getInsts] {
        if {![dict exists $cell_state [$inst getName]]} {
            lappend placed $inst [$inst getLocation]
        }
    }
    set code [catch {detailed_placement} message]
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    if {$code} {
        fail "round $round: legalization failed: $message"
    }
    check_placement -verbose
    set farthest 0
    foreach {inst spot} $placed {
        lassign [$inst getLocation] x y
        set farthest [expr {max($farthest, abs($x - [lindex $spot 0]) + abs($y - [lindex $spot 1]))}]
    }
    puts "close: round $round: $added buffers, farthest [ord::dbu_to_microns $farthest] um from its place on the wire"

    # Unroute every net whose pins changed
    set rerouted 0
    foreach net [$block getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        set name [$net getName]
        if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [lsort $pins]} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr rerouted
        }
    }
    puts "close: round $round: $rerouted nets to route"
    global_route -end_incremental -congestion_report_file $flow_dir/reports/13_close_${round}_congestion.rpt
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    check_placement -verbose
    global_connect
    check_supplies

    step "round $round detailed route"
    detailed_route -output_drc $flow_dir/reports/13_close_${round}_drc.rpt -verbose 1
    set violations [detailed_route_num_drvs]
    set antenna_nets [check_antennas -report_file $flow_dir/reports/13_close_${round}_antenna.rpt]
    puts "close: round $round: $violations routing violations, $antenna_nets nets over the antenna rule"
    if {$violations || $antenna_nets} {
        fail "round $round: $violations routing violations and $antenna_nets antenna nets after detailed routing"
    }
    write_db $flow_dir/13_close_$round.odb
    extract $flow_dir/13_close_$round.odb 13_close_$round
    set nets [close_misses round_$round $flow_dir/13_close_$round.odb 13_close_$round]
}

if {[llength $nets]} {
    fail "[llength $nets] nets still miss a slew, capacitance or fanout limit after $round rounds, see reports/13_close_*_checks.rpt"
}
if {$round == 0} {
    write_db $flow_dir/13_close.odb
} else {
    file rename -force $flow_dir/13_close_$round.odb $flow_dir/13_close.odb
}
stage_end

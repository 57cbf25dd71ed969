# ECO on the routed base

source [file join [file dirname [info script]] setup.tcl]
stage_begin eco
set ::clock_tree_built 1
set sdc_eco [file normalize constraints/eco/mesa_bpd_func_eco.sdc]

# Load the routed base with the ECO's constraints
read_libraries
read_db $flow_dir/14_final.odb
set_parasitics
set_routing_layers -signal $signal_layers -clock Metal4-Metal5
read_constraints $sdc_eco
flow_mode
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {scan_en scan_mode}]
foreach cell $dont_use_cells {
    set_dont_use [get_lib_cells */$cell]
}
set block [ord::get_db_block]

# Make every standard cell PLACED. An antenna repair that stops leaves the cells FIRM, as in the base
# of run 07, and the legalizer would then hold a resized cell where it overlaps its neighbours.
proc release_cells {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
            $inst setPlacementStatus PLACED
        }
    }
}
release_cells

# Extract a routed database in a session of its own, since the extractor rewrites the wires that it
# reads, and write its capacitance scaled by corner as sign-off does
set extract_script [file join [file dirname [info script]] extract.tcl]
proc extract {odb name} {
    global flow_dir
    file delete $flow_dir/$name.spef
    set ::env(EXTRACT_ODB) $odb
    set ::env(EXTRACT_SPEF) $flow_dir/$name.spef
    set openroad openroad
    if {[info exists ::env(OPENROAD)]} {
        set openroad $::env(OPENROAD)
    }
    if {[catch {exec $openroad -exit -no_init -threads 1 -log $flow_dir/logs/${name}_extract.log \
            $::extract_script >& /dev/null}] || ![file exists $flow_dir/$name.spef]} {
        fail "extraction of $odb failed, see logs/${name}_extract.log"
    }
    set file [open $flow_dir/$name.spef]
    set text [read $file]
    close $file
    foreach corner $::corners {
        set unit "*C_UNIT [dict get $::capacitance_scale $corner] PF"
        if {![regsub {\*C_UNIT 1 PF} $text $unit scaled]} {
            fail "$name.spef has no capacitance unit line"
        }
        set file [open $flow_dir/${name}_$corner.spef w]
        puts -nonewline $file $scaled
        close $file
    }
    read_parasitics $name
}

proc read_parasitics {name} {
    foreach corner $::corners {
        read_spef -corner $corner $::flow_dir/${name}_$corner.spef
    }
}

# Count slew, capacitance and fanout misses and report slack by corner
proc report_state {label} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set text [sta::redirect_string_end]
    puts "eco: $label: [regexp -all {VIOLATED} $text] slew, capacitance and fanout misses"
    foreach corner $::corners {
        puts [format "eco: %s: %s setup %.3f ns, hold %.3f ns" $label $corner \
            [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
    }
}

# Name the signal nets that the extracted parasitics do not reach in full. An unannotated driver
# on a net without loads is an unused output and is left out.
proc open_nets {} {
    set block [ord::get_db_block]
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set headings 0
    set nets {}
    foreach line [split $text \n] {
        if {[regexp {^Found [0-9]+ (partially )?unannotated drivers} $line]} {
            incr headings
            continue
        }
        if {![regexp {^ (\S+)$} $line -> pin]} continue
        set slash [string last / $pin]
        if {$slash < 0} {
            set term [$block findBTerm $pin]
        } else {
            set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                fail "annotation report names an unknown pin $pin"
            }
            set term [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        }
        if {$term eq "NULL"} {
            fail "annotation report names an unknown pin $pin"
        }
        set net [$term getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        dict set nets [$net getName] 1
    }
    if {$headings != 2} {
        fail "parasitic annotation report not read"
    }
    return [dict keys $nets]
}

# Note every cell's master, place and orientation, and every net's pins
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}

proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Extract the base and find its open nets
extract $flow_dir/14_final.odb 15_eco_base
report_state "base"
set base_open [open_nets]
puts "eco: base: [llength $base_open] open signal nets"
set base_cells [cell_states]

# Keep flops, clock gates and SRAMs out of the repair. A dont_touch instance would also refuse the
# buffers that hold and slew repair put at its pins, so every sequential master is made dont_use
# in its place, and the cells are compared after each step that can move them.
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isSequential] && ![$master isBlock]} {
            set_dont_use [get_lib_cells */[$master getName]]
        }
    }
}
set frozen_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
        lappend frozen_cells $inst
    }
}
puts "eco: [llength $frozen_cells] flops, clock gates and SRAMs held"

# Stop if a flop, clock gate or SRAM changed its master, place or orientation
proc check_frozen {} {
    foreach inst $::frozen_cells {
        set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {$state ne [dict get $::base_cells [$inst getName]]} {
            fail "[$inst getName] changed from [dict get $::base_cells [$inst getName]] to $state"
        }
    }
}

# Legalize new and resized cells with every unchanged cell locked. A new diode that finds no site is
# removed, and the rest are legalized again.
proc legalize_changed {before} {
    set block [ord::get_db_block]
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    utl::teeStringBegin
    set code [catch {detailed_placement} message]
    set text [utl::teeStringEnd]
    if {$code} {
        set removed 0
        foreach {match name} [regexp -all -inline -line {DPL-0035\]\s+(\S+)} $text] {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [dict exists $before $name] || [[$inst getMaster] getName] ne "sg13g2_antennanp"} {
                fail "legalization failed on $name: $message"
            }
            odb::dbInst_destroy $inst
            incr removed
        }
        if {$removed == 0} {
            fail "legalization failed: $message"
        }
        puts "eco: $removed new diodes found no site and were removed"
        detailed_placement
    }
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Remove the wires of the named nets
proc unroute {names} {
    set count 0
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}

# Put diodes on the new routes and legalize them with every other cell locked. On global routes
# the repair draws the unrouted nets from their routes to check them and leaves those wires in place,
# so they are unrouted again after it, with the nets of the new diodes. A repair that stops in its
# own legalization routes none of the nets that it changed, so the incremental router runs around
# it and routes them once the diodes are legal.
proc repair_diodes {iterations unrouted} {
    set block [ord::get_db_block]
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName]]
    }
    global_route -start_incremental
    if {[catch {repair_antennas sg13g2_antennanp -diode_only -iterations $iterations -ratio_margin 30} message]} {
        puts "eco: antenna repair stopped: $message"
        release_cells
    }

    # Remove any new diode on an SRAM, where the legalizer finds no site
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getBBox]
        }
    }
    set diodes 0
    set removed 0
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} continue
        set box [$inst getBBox]
        set over 0
        foreach macro $macros {
            if {[$box xMax] > [$macro xMin] && [$box xMin] < [$macro xMax] &&
                [$box yMax] > [$macro yMin] && [$box yMin] < [$macro yMax]} {
                set over 1
            }
        }
        if {$over} {
            odb::dbInst_destroy $inst
            incr removed
            continue
        }
        incr diodes
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                lappend unrouted [[$iterm getNet] getName]
            }
        }
    }
    legalize_changed $before
    global_route -end_incremental
    set count [unroute [lsort -unique $unrouted]]
    puts "eco: $diodes diodes added, $removed on SRAMs removed, $count nets unrouted for routing"
}

# Route what the diode repair changed, after filling the rows again
proc fill_and_route {label} {
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    check_placement -verbose
    global_connect
    check_supplies
    detailed_route -output_drc $::flow_dir/reports/15_eco_${label}_drc.rpt -verbose 1
    set antenna_nets [check_antennas -report_file $::flow_dir/reports/15_eco_${label}_antenna.rpt]
    puts "eco: route $label: [detailed_route_num_drvs] routing violations, $antenna_nets antenna nets"
    return $antenna_nets
}

# One round: repair on extracted parasitics, legalize, route the changed nets and extract the result.
# Cells and nets that the repair makes get placement estimates, every other net keeps its extracted
# parasitics. Any open net is routed again from scratch: one of its loads is taken off before the
# incremental router starts and connected again after, so that the router sees a changed net.
set eco_diodes 0
proc eco_round {round parasitics open} {
    global block flow_dir
    step "round $round repair"
    set before [cell_states]
    set pins_before [net_pins]

    # Hold the clock tree out of the repair
    set clock_nets [sta::find_all_clk_nets]
    foreach net $clock_nets {
        $net setDoNotTouch 1
    }

    # Take the fillers out so that new and larger cells find room
    remove_fillers

    # Start the incremental router with one load of each open net detached
    set detached {}
    foreach name $open {
        set net [$block findNet $name]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                lappend detached $iterm $net
                break
            }
        }
    }
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4-Metal5 0.15
    global_route -start_incremental
    foreach {iterm net} $detached {
        $iterm connect $net
    }

    # Estimate every net, then read the extracted parasitics over the estimates
    estimate_parasitics -placement
    read_parasitics $parasitics

    # Repair transitions to the ECO's limit with a wide margin, since new nets are only estimated
    repair_design -slew_margin 20 -cap_margin 20
    report_state "round $round transitions repaired"

    # Keep setup met, then repair hold at the ECO's uncertainty with a small margin on top
    set setup_slack [sta::worst_slack -max]
    if {$setup_slack < 0.0} {
        puts [format "eco: setup slack %.3f ns, repairing setup first" $setup_slack]
        repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization 70
    }
    repair_timing -hold -hold_margin 0.03 -max_buffer_percent 2 -max_utilization 70
    report_state "round $round hold repaired"
    check_frozen

    # Release the clock nets, since a diode cannot be connected to a dont_touch net
    foreach net $clock_nets {
        $net setDoNotTouch 0
    }

    # Put a diode beside every load of a signal net of 200 um or more that has a new cell on it. The
    # router joins a diode that is placed before it routes the net on the lowest layers, while one added
    # after routing can be joined through Metal3 and leave the Metal2 below over the rule.
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    set span_limit [ord::microns_to_dbu 200.0]
    set spots {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set new 0
        set xs {}
        set ys {}
        set loads {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
            if {![dict exists $before [$inst getName]]} {
                set new 1
            }
            if {[$iterm isInputSignal] && ![[$inst getMaster] isBlock] && [$inst getMaster] ne $diode_master} {
                lappend loads $inst
            }
        }
        if {!$new || [llength $xs] < 2} continue
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$span < $span_limit} continue
        foreach load $loads {
            set diode [odb::dbInst_create $block $diode_master eco_diode_$::eco_diodes]
            [$diode findITerm A] connect $net
            $diode setLocation {*}[$load getLocation]
            $diode setPlacementStatus PLACED
            lappend spots eco_diode_$::eco_diodes [$load getLocation]
            incr ::eco_diodes
        }
    }
    legalize_changed $before
    check_frozen

    # Remove every such diode that the legalizer took more than 10 um from its load, where it would
    # protect nothing and only lengthen the net
    set kept 0
    set distance_limit [ord::microns_to_dbu 10.0]
    foreach {name spot} $spots {
        set diode [$block findInst $name]
        if {$diode eq "NULL"} continue
        lassign [$diode getLocation] x y
        if {abs($x - [lindex $spot 0]) + abs($y - [lindex $spot 1]) > $distance_limit} {
            odb::dbInst_destroy $diode
        } else {
            incr kept
        }
    }
    puts "eco: round $round: $kept of [expr {[llength $spots] / 2}] diodes kept beside the loads of long nets"

    # Unroute every net whose pins changed or whose cells moved, and every open net
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
            dict set changed $name 1
        }
    }
    set unrouted {}
    foreach name $open {
        dict set unrouted $name 1
    }
    foreach net [$block getNets] {
        set name [$net getName]
        set pins {}
        foreach iterm [$net getITerms] {
            set cell [[$iterm getInst] getName]
            lappend pins $cell/[[$iterm getMTerm] getName]
            if {[dict exists $changed $cell]} {
                dict set unrouted $name 1
            }
        }
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [lsort $pins]} {
            dict set unrouted $name 1
        }
    }
    set count [unroute [dict keys $unrouted]]
    puts "eco: round $round: [dict size $changed] new, resized or moved cells, $count routed nets unrouted"
    global_route -end_incremental -congestion_report_file $flow_dir/reports/15_eco_${round}_congestion.rpt

    step "round $round route"
    repair_diodes 3 [dict keys $unrouted]
    set antenna_nets [fill_and_route $round]

    # Repair what the new wires break in one more pass, with diodes only and the other cells locked
    if {$antenna_nets > 0} {
        step "round $round antenna pass"
        remove_fillers
        repair_diodes 1 {}
        set antenna_nets [fill_and_route ${round}_diodes]
    }

    # Stop on any antenna net or routing violation rather than write a partial database
    set violations [detailed_route_num_drvs]
    if {$antenna_nets > 0 || $violations > 0} {
        fail "round $round: $antenna_nets antenna nets and $violations routing violations remain"
    }
    check_frozen
    global_connect
    check_supplies
    check_macros
    check_placement -verbose
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            fail "net [$net getName] has the name of an instance"
        }
    }

    # Extract the candidate and stop on any net that the wires do not reach in full
    step "round $round extraction"
    write_db $flow_dir/15_eco_unchecked.odb
    extract $flow_dir/15_eco_unchecked.odb 15_eco
    set still_open [open_nets]
    if {[llength $still_open]} {
        fail "round $round: [llength $still_open] signal nets open or unrouted, first [lindex $still_open 0]"
    }
    report_state "round $round routed"
}

# Repair the routed base, then once more on the ECO's own parasitics if anything is left over. New
# nets come out of routing longer than their estimates, and the base's open nets longer than their
# partial parasitics, so one round leaves some slew and hold misses.
eco_round 1 15_eco_base $base_open
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
foreach corner $corners {
    if {[sta::worst_slack -max -corner $corner] < 0.0 || [sta::worst_slack -min -corner $corner] < 0.0} {
        incr misses
    }
}
if {$misses > 0} {
    eco_round 2 15_eco {}
}

# Write the views that sign-off and the stream read
file rename -force $flow_dir/15_eco_unchecked.odb $flow_dir/15_eco.odb
write_def $flow_dir/15_eco.def
write_verilog $flow_dir/15_eco.v

# Report the ECO against the base
set added 0
set hold_buffers 0
set diodes 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill_* $master]} continue
    if {![dict exists $base_cells $name]} {
        incr added
        if {[string match hold* $name]} {
            incr hold_buffers
        }
        if {$master eq "sg13g2_antennanp"} {
            incr diodes
        }
        continue
    }
    lassign [dict get $base_cells $name] master location orient
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        incr moved
    }
}
puts "eco: $added cells added ($hold_buffers hold buffers, $diodes diodes), $resized resized, $moved moved"
report_state "final"
puts "eco: [sta::max_slew_violation_count] slew misses, [sta::max_capacitance_violation_count] capacitance misses"
puts "eco: 0 routing violations, 0 antenna nets, 0 open signal nets"
sta::redirect_file_begin $flow_dir/reports/15_eco_checks.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
stage_end

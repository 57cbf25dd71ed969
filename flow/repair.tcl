# Timing repair on the routed block

source [file join [file dirname [info script]] setup.tcl]
stage_begin repair
set ::clock_tree_built 1

# Load the routed block. Its constraints are read once its extraction is in (below).
read_libraries
read_db $flow_dir/13_route.odb
set_parasitics
set_routing_layers -signal $signal_layers -clock Metal4-Metal5
foreach cell $dont_use_cells {
    set_dont_use [get_lib_cells */$cell]
}
set block [ord::get_db_block]

# Extract a routed database in a session of its own, since the extractor rewrites the wires that it reads,
# and scale capacitance by corner as sign-off does
set extract_script [file join [file dirname [info script]] extract.tcl]
proc extract {odb name} {
    file delete $::flow_dir/$name.spef
    set ::env(EXTRACT_ODB) $odb
    set ::env(EXTRACT_SPEF) $::flow_dir/$name.spef
    set openroad openroad
    if {[info exists ::env(OPENROAD)]} {
        set openroad $::env(OPENROAD)
    }
    set code [catch {exec $openroad -exit -no_init -threads 1 -log $::flow_dir/logs/${name}_extract.log \
        $::extract_script >& /dev/null}]
    if {$code || ![file exists $::flow_dir/$name.spef]} {
        fail "extraction of $odb failed, see logs/${name}_extract.log"
    }
    set file [open $::flow_dir/$name.spef]
    set text [read $file]
    close $file
    foreach corner $::corners {
        set scaled $::flow_dir/${name}_$corner.spef
        if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $::capacitance_scale $corner] PF" corner_text]} {
            fail "no capacitance unit line in $name.spef"
        }
        set file [open $scaled w]
        puts -nonewline $file $corner_text
        close $file
        read_spef -corner $corner $scaled
    }
}

# Count slew, capacitance and fanout misses and report slack
proc report_state {label} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set text [sta::redirect_string_end]
    puts "repair: $label: [regexp -all {VIOLATED} $text] slew, capacitance and fanout misses"
    report_worst_slack -max -digits 3
    report_tns -digits 3
    report_worst_slack -min -digits 3
    report_tns -min -digits 3
    return [list [regexp -all {VIOLATED} $text] [sta::worst_slack -max]]
}

# Extract, then read the constraints over the extraction. The SDC references the port delays to the
# register clock pin nearest the mean clock arrival and picks that pin when it is read, as the sign-off
# command does after its own extraction. Read before it, on run 16 the pin came from placement
# estimates, the repair saw in_i1[3]'s fast hold with margin and added no buffer, and sign-off read
# +0.002 ns there. The tree is built, so the pin stays valid for both rounds.
extract $flow_dir/13_route.odb 13_route
read_constraints $sdc_func
flow_mode
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {scan_en scan_mode}]
set picked [array get ::clock_arrival::chosen clk_core,*]
if {[llength $picked] != 2} {
    fail "the constraints picked [expr {[llength $picked] / 2}] reference pins for clk_core's port delays, not one"
}
puts "repair: port delays referenced to [lindex [split [lindex $picked 0] ,] 1]"
report_state "routed"

# Narrow every pin keep-out from 40 to 20 um, since the routes to the pins are in place. The repair's
# cells then find sites beside the SRAM pins; in run 09 the channels beyond the keep-outs were full and
# new cells were legalized up to 416 um from where the repair put them.
foreach blockage [$block getBlockages] {
    set inst [$blockage getInstance]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
    set box [$blockage getBBox]
    set macro [$inst getBBox]
    set pin_keepout [ord::microns_to_dbu 20.0]
    if {[$inst getOrient] eq "R0"} {
        set outline [list [$box xMin] [expr {max([$box yMin], [$macro yMin] - $pin_keepout)}] [$box xMax] [$box yMax]]
    } else {
        set outline [list [$box xMin] [$box yMin] [$box xMax] [expr {min([$box yMax], [$macro yMax] + $pin_keepout)}]]
    }
    odb::dbBlockage_destroy $blockage
    odb::dbBlockage_create $block {*}$outline $inst
}
puts "repair: pin keep-outs narrowed to 20 um"

# One round: repair on the extracted parasitics of the source database, legalize only new and resized
# cells, and route the changed nets again
proc repair_round {round source} {
    global block flow_dir corners

    # Note every net's pins and every cell's master and place, to find what the repair changes
    set net_pins {}
    foreach net [$block getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set net_pins [$net getName] [lsort $pins]
    }
    set cell_state {}
    foreach inst [$block getInsts] {
        dict set cell_state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    step "repair round $round"

    # Take the fillers out so that new and larger cells find room
    remove_fillers
    global_route -start_incremental

    # Estimate every net from placement, then read the extracted parasitics over the estimate again. Nets
    # that the repair then makes or changes get a placement estimate; with the extracted parasitics alone
    # they had none (EST-0027), and in run 09 the repair drove a new 570 um net from a smallest buffer.
    estimate_parasitics -placement
    foreach corner $corners {
        read_spef -corner $corner $flow_dir/${source}_$corner.spef
    }
    report_worst_slack -max -digits 3

    # Note the routed nets
    set wired {}
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            dict set wired [$net getName] 1
        }
    }

    # Repair with wide margins, since the nets that it changes are routed again around the others.
    # Buffer removal stays off, because merging two routed nets stopped the global router on a second
    # round (GRT-0703).
    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_utilization 70 -skip_buffer_removal
    repair_timing -hold -hold_margin 0.05 -max_buffer_percent 8 -max_utilization 70

    # Note where the repair put its new cells
    set repair_place {}
    foreach inst [$block getInsts] {
        if {![dict exists $cell_state [$inst getName]]} {
            dict set repair_place [$inst getName] [$inst getLocation]
        }
    }

    # Legalize only new and resized cells, holding the rest where the router left them
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cell_state $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[lindex [dict get $cell_state $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    # Report how far legalization took the new cells from where the repair put them
    set far 0
    set farthest 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cell_state $name] || ![dict exists $repair_place $name]} continue
        lassign [dict get $repair_place $name] x0 y0
        lassign [$inst getLocation] x y
        set d [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$d > [ord::microns_to_dbu 50]} {
            incr far
        }
        set farthest [expr {max($farthest, $d)}]
    }
    puts "repair: round $round: $far new cells legalized more than 50 um from their repair place, farthest [ord::dbu_to_microns $farthest] um"
    check_placement -verbose

    # Unroute every net whose pins changed or whose cells moved
    set changed_cells 0
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cell_state $name]} {
            incr changed_cells
            continue
        }
        lassign [dict get $cell_state $name] master location
        if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
            dict set moved $name 1
            incr changed_cells
        }
    }
    # The resizer drops the wires of the nets that it edits, so count those apart
    set dropped 0
    foreach name [dict keys $wired] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            incr dropped
        }
    }
    set rerouted 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set pins {}
        set touched 0
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]
            lappend pins $name/[[$iterm getMTerm] getName]
            if {[dict exists $moved $name]} {
                set touched 1
            }
        }
        set name [$net getName]
        if {$touched || ![dict exists $net_pins $name] || [dict get $net_pins $name] ne [lsort $pins]} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
    puts "repair: round $round: $changed_cells new, resized or moved cells, [expr {$dropped + $rerouted}] routed nets to route again ($dropped unrouted by the resizer, $rerouted here)"
    global_route -end_incremental -congestion_report_file $flow_dir/reports/13_repair_${round}_congestion.rpt

    # Fill the rows again and route the changed nets
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    check_placement -verbose
    global_connect
    check_supplies

    step "round $round detailed route"

    detailed_route -output_drc $flow_dir/reports/13_repair_${round}_drc.rpt -verbose 1
    puts "repair: round $round: [detailed_route_num_drvs] violations after detailed routing"
}

repair_round 1 13_route
write_db $flow_dir/13_repair_1.odb

step "round 1 extraction"

extract $flow_dir/13_repair_1.odb 13_repair_1
set first [report_state "repaired once"]

# Repair once more on the first round's routes. A changed net routes longer than its placement
# estimate, and on run 09's routed block the first round's +0.108 ns of setup came out at -0.365 ns.
repair_round 2 13_repair_1
write_db $flow_dir/13_repair.odb

step "extraction"

extract $flow_dir/13_repair.odb 13_repair
set second [report_state "repaired"]

# Keep the first round's result if the second made setup or the misses worse. On run 09's full pilot
# channel a second round took setup from -0.365 to -0.829 ns.
lassign $first first_misses first_slack
lassign $second second_misses second_slack
if {$second_slack < $first_slack - 0.005 || ($second_misses > $first_misses && $second_slack <= $first_slack)} {
    puts [format "repair: round 2 worse (%.3f ns, %d misses) than round 1 (%.3f ns, %d misses), round 1 kept" \
        $second_slack $second_misses $first_slack $first_misses]
    file copy -force $flow_dir/13_repair_1.odb $flow_dir/13_repair.odb
    foreach name [concat 13_repair [lmap corner $corners {string cat 13_repair_ $corner}]] {
        file copy -force $flow_dir/[string map {13_repair 13_repair_1} $name].spef $flow_dir/$name.spef
    }
}
stage_end

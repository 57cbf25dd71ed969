# Global placement

source [file join [file dirname [info script]] setup.tcl]
stage_begin global_place
load_checkpoint $flow_dir/6_pdn.odb

# Stop on loose constraints before placing
if {![check_constraints]} {
    fail "check_setup found unconstrained or unclocked logic"
}

# Reserve a diode beside every SRAM input, on the first free sites past the pin keep-out, before any
# cell is placed. The kit's SRAM abstracts give each input a gate area, so these are gates at the end of
# whatever the router draws. Added at global route instead (run 09), when the rows near the pins were
# full, a fifth of them were legalized 100 to 400 um away, which lengthened the pilot write nets to
# 2 ns edges at pilot 0 and 2. Fixed here, the placer builds around them. The clock pins get none, since
# a diode on a clock net stops the tree builder's latency balancing (a crash in run 10).
proc reserve_sram_diodes {} {
    global taken
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set width [$master getWidth]
    set rows {}
    foreach row [$block getRows] {
        set y [lindex [$row getOrigin] 1]
        set site [[$row getSite] getWidth]
        dict lappend rows $y [list [[$row getBBox] xMin] [[$row getBBox] xMax] $site [$row getOrient]]
    }
    set row_ys [lsort -integer [dict keys $rows]]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set keepouts {}
    foreach blockage [$block getBlockages] {
        set inst [$blockage getInstance]
        if {$inst ne "NULL"} {
            dict set keepouts [$inst getName] [$blockage getBBox]
        }
    }
    set taken {}
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set macro [$inst getBBox]
        set keepout [dict get $keepouts [$inst getName]]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [string match *_CLK [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set tied 0
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                    set tied 1
                }
            }
            if {$tied} continue

            # The nearest row wholly outside the keep-out on the pin's side, then the nearest free sites
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            if {[$pin yMin] - [$macro yMin] < [$macro yMax] - [$pin yMax]} {
                set candidates [lmap y [lreverse $row_ys] {expr {$y + $height <= [$keepout yMin] ? $y : [continue]}}]
            } else {
                set candidates [lmap y $row_ys {expr {$y >= [$keepout yMax] ? $y : [continue]}}]
            }
            set placed 0
            foreach y [lrange $candidates 0 3] {
                foreach segment [dict get $rows $y] {
                    lassign $segment x0 x1 site orient
                    if {$x < $x0 - 50000 || $x > $x1 + 50000} continue
                    set start [expr {$x0 + (($x - $x0) / $site) * $site}]
                    for {set step 0} {$step < 200 && !$placed} {incr step} {
                        foreach sign {1 -1} {
                            set left [expr {$start + $sign * $step * $site}]
                            if {$left < $x0 || $left + $width > $x1} continue
                            set free 1
                            for {set s $left} {$s < $left + $width} {incr s $site} {
                                if {[dict exists $taken $y,$s]} {
                                    set free 0
                                    break
                                }
                            }
                            if {!$free} continue
                            for {set s $left} {$s < $left + $width} {incr s $site} {
                                dict set taken $y,$s 1
                            }
                            set diode [odb::dbInst_create $block $master sram_diode_$count]
                            [$diode findITerm A] connect $net
                            $diode setOrient $orient
                            $diode setLocation $left $y
                            $diode setPlacementStatus FIRM
                            incr count
                            set placed 1
                            break
                        }
                    }
                    if {$placed} break
                }
                if {$placed} break
            }
            if {!$placed} {
                fail "no site for the diode of [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    puts "place: $count diodes fixed beside the SRAM inputs"
}
reserve_sram_diodes

# Hold 40% of the pilot channel's sites with fixed spacers while the cells are placed, and free them
# when placement repair starts. The channel's long nets take their repeaters from the sites beside them,
# and in run 09 placement repair took the channel from 57% to 94%, so that every cell added after it was
# legalized up to 400 um away, in the north.
proc reserve_pilot_channel {} {
    global taken
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_fill_8]
    set width [$master getWidth]
    set south {}
    set north {}
    set x0 {}
    set x1 {}
    foreach blockage [$block getBlockages] {
        set inst [$blockage getInstance]
        if {$inst eq "NULL" || ![string match u_pilot* [$inst getName]]} continue
        set box [$blockage getBBox]
        if {[$inst getOrient] eq "MX"} {
            lappend south [$box yMax]
        } else {
            lappend north [$box yMin]
        }
        lappend x0 [$box xMin]
        lappend x1 [$box xMax]
    }
    if {[llength $south] != 2 || [llength $north] != 2} {
        fail "pilot keep-outs not found: [llength $south] south and [llength $north] north"
    }
    set bottom [tcl::mathfunc::max {*}$south]
    set top [tcl::mathfunc::min {*}$north]
    set left [tcl::mathfunc::min {*}$x0]
    set right [tcl::mathfunc::max {*}$x1]
    set pitch [expr {int($width / 0.4)}]
    set count 0
    set index 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $bottom || [$box yMax] > $top || [$box xMax] <= $left || [$box xMin] >= $right} continue
        set site [[$row getSite] getWidth]
        set y [$box yMin]
        set offset [expr {($index % 3) * $pitch / 3}]
        incr index
        for {set x [expr {max([$box xMin], $left) + $offset}]} {$x + $width <= min([$box xMax], $right)} {incr x $pitch} {
            set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
            set free 1
            for {set s $x} {$s < $x + $width} {incr s $site} {
                if {[dict exists $taken $y,$s]} {
                    set free 0
                    break
                }
            }
            if {!$free} continue
            set spacer [odb::dbInst_create $block $master channel_spacer_$count]
            $spacer setOrient [$row getOrient]
            $spacer setLocation $x $y
            $spacer setPlacementStatus FIRM
            incr count
        }
    }
    puts "place: $count spacers hold the pilot channel"
}
reserve_pilot_channel

# Place globally.
# Timing-driven placement is left off so that this stage stays about a minute for CI. With it, the
# placer repairs the netlist twice on the way and the stage took 11 minutes.
set density 0.60
global_placement -density $density -pad_left 1 -pad_right 1

# Split each tie net into groups of up to eight loads in one 50 um tile, one tie cell each, placed at
# its loads' centre and kept from repair. One tie cell for every load, as repair_tie_fanout gives, would
# add over 2,000 cells at the SRAM pins, and a buffer after a tie cell hides the constant from the timer.
proc split_ties {master port} {
    set block [ord::get_db_block]
    set tile [ord::microns_to_dbu 50.0]
    set added 0
    set tie_nets {}
    foreach tie [$block getInsts] {
        if {[[$tie getMaster] getName] ne $master} continue
        set net [[$tie findITerm $port] getNet]

        # Sort the loads, ports included, into tiles
        set tiles {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set box [$iterm getBBox]
            dict lappend tiles [list [expr {[$box yCenter] / $tile}] [expr {[$box xCenter] / $tile}]] \
                [list [$box xCenter] [$box yCenter] $iterm]
        }
        foreach bterm [$net getBTerms] {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            dict lappend tiles [list [expr {[$box yCenter] / $tile}] [expr {[$box xCenter] / $tile}]] \
                [list [$box xCenter] [$box yCenter] $bterm]
        }

        # Cut each tile's loads into groups of eight
        set groups {}
        foreach key [lsort -dictionary [dict keys $tiles]] {
            set loads [dict get $tiles $key]
            for {set first 0} {$first < [llength $loads]} {incr first 8} {
                lappend groups [lrange $loads $first [expr {$first + 7}]]
            }
        }

        # Give every group after the first its own tie cell
        set index 0
        foreach group $groups {
            if {$index == 0} {
                set cell $tie
                set group_net $net
            } else {
                set cell [odb::dbInst_create $block [$tie getMaster] [$tie getName]_$index]
                set group_net [odb::dbNet_create $block [$tie getName]_net_$index]
                [$cell findITerm $port] connect $group_net
                foreach load $group {
                    set term [lindex $load 2]
                    $term disconnect
                    $term connect $group_net
                }
                incr added
            }
            set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            lappend tie_nets $group_net
            incr index
        }
    }
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }
    puts "place: $added $master cells added, eight loads at most on each"
}
split_ties sg13g2_tielo L_LO
split_ties sg13g2_tiehi L_HI
estimate_parasitics -placement
report_worst_slack -max -digits 3

write_db $flow_dir/7_global.odb
stage_end

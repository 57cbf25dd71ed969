# Global placement

source [file join [file dirname [info script]] setup.tcl]
stage_begin global_place
load_checkpoint $flow_dir/6_pdn.odb

# Stop on loose constraints before placing
if {![check_constraints]} {
    fail "check_setup found unconstrained or unclocked logic"
}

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

# Planted faults for the register tree guards of the tree and global-route stages
#
# Each case plants one fault in the tree stage's database and runs the guard, which must stop the
# session with its FLOW FAIL message (the make target check-clock-guards checks the exit code and
# the message):
#   fanout  a tree net given nine loads, then the column pass (flow/tree_columns.tcl)
#   column  a row of SRAM blocks across the whole core, so that a tree net crosses a column with no
#           way past it, then the column pass
#   lead    an SRAM lead 0.2 ns off the one before balancing, given to the global-route stage's
#           lead check (flow/clock_balance.tcl)

foreach name {FLOW_DIR THREADS FAULT_CASE FAULT_SOURCE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "clock guard faults: FAIL, environment variable $name is not set"
        exit 2
    }
}
source [file join [file dirname [info script]] .. flow setup.tcl]
set case $::env(FAULT_CASE)
stage_begin clock_guard_$case
load_checkpoint $::env(FAULT_SOURCE)
set block [ord::get_db_block]

# Stop with a status other than the guards' own if the fault cannot be planted
proc plant_failed {message} {
    puts "clock guard faults: FAIL, $message"
    exit 2
}

# Tree leaf nets, driven by a buffer, by name
proc leaf_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_* [$net getName]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
        lappend nets $net
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $nets]
}

proc input_iterms {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

switch -- $case {
    fanout {
        # Move the loads of other leaf nets that lie nearest the first net's driver onto it until it
        # drives nine. Nearest, so that the column pass has no load across a column to move off again:
        # on run 20c's tree the next nets' loads included one 885 um away across a column, the pass
        # moved it to another driver, and the net was back at eight loads.
        set nets [leaf_nets]
        if {[llength $nets] < 3} {
            plant_failed "found [llength $nets] leaf nets"
        }
        set target [lindex $nets 0]
        lassign [[$target getFirstOutput] getAvgXY] ok x0 y0
        set candidates {}
        foreach donor [lrange $nets 1 end] {
            foreach iterm [input_iterms $donor] {
                lassign [$iterm getAvgXY] ok x y
                lappend candidates [list [expr {abs($x - $x0) + abs($y - $y0)}] [[$iterm getInst] getName] $iterm]
            }
        }
        foreach candidate [lsort -integer -index 0 [lsort -index 1 $candidates]] {
            if {[llength [input_iterms $target]] >= 9} break
            set iterm [lindex $candidate 2]
            $iterm disconnect
            $iterm connect $target
        }
        if {[llength [input_iterms $target]] != 9} {
            plant_failed "[$target getName] drives [llength [input_iterms $target]] loads, not 9"
        }
        puts "clock guard faults: [$target getName] now drives 9 loads"
        source [file join [file dirname [info script]] .. flow tree_columns.tcl]
    }
    column {
        # Abut SRAM blocks across the core in the lane channel, from its west edge past its east edge
        set master [[ord::get_db] findMaster RM_IHPSG13_1P_256x48_c2_bm_bist]
        if {$master eq "NULL"} {
            plant_failed "no SRAM master"
        }
        set core [$block getCoreArea]
        set x [$core xMin]
        set y [ord::microns_to_dbu 650]
        set count 0
        while {$x < [$core xMax]} {
            set inst [odb::dbInst_create $block $master planted_column_$count]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            set x [expr {$x + [$master getWidth]}]
            incr count
        }
        puts "clock guard faults: $count SRAM blocks abutted across the core at y 650 um"
        source [file join [file dirname [info script]] .. flow tree_columns.tcl]
    }
    lead {
        source [file join [file dirname [info script]] .. flow clock_balance.tcl]
        check_sram_lead 1.0 0.8
    }
    default {
        plant_failed "unknown case $case"
    }
}

# Reaching here means the guard let the fault through
puts "clock guard faults: FAIL, the $case guard let its planted fault through"
exit 3

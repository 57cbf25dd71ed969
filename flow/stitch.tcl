# Scan chain stitching

source [file join [file dirname [info script]] setup.tcl]
stage_begin stitch
load_checkpoint $flow_dir/8_place.odb
set block [ord::get_db_block]
set core_chains 7
set band [ord::microns_to_dbu 30.0]

# Sort the scan flops by clock
set tref_flops {}
foreach cell [all_registers -clock clk_tref -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend tref_flops $inst
    }
}
set core_flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && $inst ni $tref_flops} {
        lappend core_flops $inst
    }
}
foreach cell [all_registers -clock clk_core -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst in $tref_flops} {
        fail "[$inst getName] is clocked by both clocks"
    }
}
puts "stitch: [llength $core_flops] flops on clk_core, [llength $tref_flops] on clk_tref"

# Order a group of flops as a serpentine over horizontal bands
proc serpentine {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set x [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $x $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Cut the core flops into columns of equal count, one chain each
set by_x [lmap item [lsort -integer -index 0 [lmap inst $core_flops {list [lindex [$inst getLocation] 0] $inst}]] {lindex $item 1}]
set chains {}
set total [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    lappend chains [serpentine [lrange $by_x $first $last] $band]
}
lappend chains [serpentine $tref_flops $band]

# End each chain on a flop with a reset that is no synchronizer's first stage. The last flop drives
# scan_out, so a flop without a reset would leave the port unknown after reset, and the crossing check
# rejects a first stage with a second reader.
proc end_clear {flops} {
    set index [expr {[llength $flops] - 1}]
    while {$index > 0} {
        set inst [lindex $flops $index]
        set reset [[$inst findITerm RESET_B] getNet]
        set tied 0
        foreach iterm [$reset getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {!$tied && ![string match *stage1* [$inst getName]]} break
        incr index -1
    }
    if {$index == 0} {
        fail "no flop in a chain can end it"
    }
    set keep [lindex $flops $index]
    return [concat [lreplace $flops $index $index] [list $keep]]
}
set chains [lmap flops $chains {end_clear $flops}]

# Make a placed buffer between two nets, beside a location
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
proc add_buffer {name input output x y} {
    global block buffer_master
    set inst [odb::dbInst_create $block $buffer_master $name]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Stitch each chain from scan_in through its flops to scan_out
set chain_file [open $flow_dir/reports/9_scan_chains.txt w]
set index 0
foreach flops $chains {
    set clock [expr {$index < $core_chains ? "clk_core" : "clk_tref"}]
    set in_term [$block findBTerm "scan_in\[$index\]"]
    set out_term [$block findBTerm "scan_out\[$index\]"]

    # Buffer the scan input at its pin
    set in_net [$in_term getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block [$in_term getName]]
        $in_term connect $in_net
    }
    set pin_box [[lindex [$in_term getBPins] 0] getBBox]
    set source [odb::dbNet_create $block scan_chain_in_$index]
    add_buffer scan_in_buffer_$index $in_net $source [$pin_box xMin] [expr {[$pin_box yMax] + 2000}]

    # Replace each flop's scan input with the previous flop's output
    set previous {}
    set length 0
    set longest 0
    foreach inst $flops {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $source
        set source [[$inst findITerm Q] getNet]
        lassign [$inst getLocation] x y
        if {[llength $previous]} {
            set hop [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
            incr length $hop
            set longest [expr {max($longest, $hop)}]
        }
        set previous [list $x $y]
    }

    # Free scan_out from its tie cell and buffer the last flop's output to it
    set tie_net [$out_term getNet]
    if {$tie_net ne "NULL"} {
        $tie_net setDoNotTouch 0
        $out_term disconnect
        if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
            odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbNet_destroy $tie_net
        }
    }
    set out_net [odb::dbNet_create $block scan_chain_out_$index]
    $out_term connect $out_net
    set pin_box [[lindex [$out_term getBPins] 0] getBBox]
    add_buffer scan_out_buffer_$index $source $out_net [$pin_box xMin] [expr {[$pin_box yMax] + 2000}]

    set first [[lindex $flops 0] getName]
    set last [[lindex $flops end] getName]
    puts $chain_file "chain $index clock $clock length [llength $flops] first $first last $last"
    puts [format "stitch: chain %d on %s, %d flops, %.0f um between flops, longest hop %.0f um" $index $clock \
        [llength $flops] [ord::dbu_to_microns $length] [ord::dbu_to_microns $longest]]
    incr index
}
close $chain_file

# Check that every scan flop sits in one chain and no scan input is left on its own output
set stitched 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SCD] getNet] eq [[$inst findITerm Q] getNet]} {
        fail "[$inst getName] still takes its own output"
    }
    incr stitched
}
if {$stitched != [llength $core_flops] + [llength $tref_flops]} {
    fail "$stitched scan flops found, [expr {[llength $core_flops] + [llength $tref_flops]}] stitched"
}

# Buffer the long hops between chain neighbours
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# Legalize the new buffers and connect their supplies
detailed_placement
check_placement -verbose
global_connect
check_supplies
if {![check_constraints]} {
    fail "check_setup found unconstrained or unclocked logic after stitching"
}
estimate_parasitics -placement
report_worst_slack -max -digits 3

write_db $flow_dir/9_stitch.odb
write_verilog $flow_dir/9_stitch.v
stage_end

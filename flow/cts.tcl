# SRAM clock branch and timing repair

source [file join [file dirname [info script]] setup.tcl]
stage_begin cts
load_checkpoint $flow_dir/10_tree.odb
estimate_parasitics -placement
set block [ord::get_db_block]
set buffers {sg13g2_buf_8 sg13g2_buf_16}

# Find the SRAM clock pins that the tree stage left unconnected
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {A_CLK B_CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
            lappend sram_clock_pins $iterm
        }
    }
}
if {[llength $sram_clock_pins] != 14} {
    fail "found [llength $sram_clock_pins] unconnected SRAM clock pins, expected 14"
}

# Feed the SRAM clock pins from the clock port through a balanced branch of their own
set port_net [[$block findBTerm clk_core] getNet]
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] sram_clock_root]
set sram_net [odb::dbNet_create $block sram_clock]
$sram_net setSigType CLOCK
[$root findITerm A] connect $port_net
[$root findITerm X] connect $sram_net
$root setLocation [expr {[$port_box xMax] + 4000}] [$port_box yMin]
$root setPlacementStatus PLACED
foreach iterm $sram_clock_pins {
    $iterm connect $sram_net
}
set_wire_rc -clock -layer Metal4

# Build the branch with a fanout of 3. The builder stops splitting at the fanout limit, and at the
# SDC's 8 it hung seven SRAMs on each of two buffers, whose routed nets of about 4 mm reached 0.65 ns
# of slew at the slow corner, over the ECO's 0.6 ns on a tree that the ECO may not change.
set_max_fanout 3 [current_design]
clock_tree_synthesis -clk_nets sram_clock -root_buf sg13g2_buf_16 -buf_list $buffers \
    -distance_between_buffers 250 -repair_clock_nets
set_max_fanout 8 [current_design]

# Put the root back beside the port. The builder moves it to the branch's centre, so the delay cells
# below, placed at the port, would drive 0.8 mm to it.
$root setLocation [expr {[$port_box xMax] + 4000}] [$port_box yMin]
$root setPlacementStatus PLACED

# Put a cell ahead of one pin on its net, at a location
proc buffer_ahead {iterm master name x y} {
    set block [ord::get_db_block]
    set net [$iterm getNet]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    $iterm disconnect
    $iterm connect $output
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Drive each SRAM clock pin from a buffer beside it, since the branch alone left 0.4 to 0.5 ns of slew there
set sram_pins {}
set index 0
foreach iterm $sram_clock_pins {
    set box [$iterm getBBox]
    buffer_ahead $iterm sg13g2_buf_8 sram_clock_leaf_$index [$box xMin] [expr {[$box yMin] - 3000}]
    lappend sram_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    incr index
}

# Time the trees from here on, with port budgets from the mean register arrival
set ::clock_tree_built 1
read_constraints $sdc_func
flow_mode
set_propagated_clock [all_clocks]

# Bound scan_en and scan_mode by one shift period from here on. Their input delay now counts from
# the mean register arrival, so the placement stages' bound of one core period no longer fits, and
# neither sign-off mode times them.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {scan_en scan_mode}]
estimate_parasitics -placement

# Mean insertion delays at the slow corner
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}
set register_pins {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        lappend register_pins $pin
    }
}

# Take out a cell that buffer_ahead put in
proc buffer_remove {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Delay the whole branch at its root until the SRAMs lead the registers by 0.65 to 0.95 ns.
# Try the slowest cell first and step down to faster ones where a cell overshoots. A cell here
# drives the branch's root buffer, so even a buf_2 adds about 0.5 ns at the slow corner.
set sram_lead 0.8
set delays 0
set lead_of {}
set lead_window 0.15
foreach master {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} {
    while 1 {
        set register_mean [mean_arrival $register_pins]
        set sram_mean [mean_arrival $sram_pins]
        set lead [expr {$register_mean - $sram_mean}]
        puts [format "cts: registers at %.3f ns, SRAMs at %.3f ns, lead %.3f ns" $register_mean $sram_mean $lead]
        if {$lead < $sram_lead - $lead_window} {
            buffer_remove sram_clock_delay_[incr delays -1]
            estimate_parasitics -placement
            break
        }
        if {$lead <= $sram_lead + $lead_window} break
        buffer_ahead [$root findITerm A] $master sram_clock_delay_$delays \
            [expr {[$port_box xMax] + 4000}] [expr {[$port_box yMin] + 4000 * ($delays + 1)}]
        estimate_parasitics -placement
        incr delays
    }
    if {$lead >= $sram_lead - $lead_window && $lead <= $sram_lead + $lead_window} break
}
set register_mean [mean_arrival $register_pins]
set sram_mean [mean_arrival $sram_pins]
set lead [expr {$register_mean - $sram_mean}]
puts [format "cts: %d delay cells ahead of the SRAM branch, lead %.3f ns" $delays $lead]
foreach pin $sram_pins {
    puts [format "cts: %s at %.3f ns" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
if {$lead > $sram_lead + $lead_window || $lead < $sram_lead - $lead_window} {
    fail "SRAM lead of $lead ns out of range"
}

step "repair"

# Repair setup and hold at both corners on the built trees
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin 0.02 -max_buffer_percent 8 -max_utilization 70

# Legalize and check
detailed_placement
check_placement -verbose
global_connect
check_supplies
check_macros
if {![check_constraints]} {
    fail "check_setup found unconstrained or unclocked logic after the tree"
}
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

write_db $flow_dir/11_cts.odb
stage_end

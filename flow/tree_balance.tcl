# Register tree balancing pass, sourced by the tree stage (flow/tree.tcl) after the tree builder
# when its switch tree_balance is 1. It adds leaf buffers for clock pins on upper nets, the
# slow-edge buffers on the tree's estimate, and a top-down pass that delays early branches or
# steps buffers down, on placement estimates. Its record is run 17b; why it is off is written
# beside the switch.

step "balance"

# Time the trees from here on
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] clock_balance.tcl]

# Give clock pins on the upper nets a leaf buffer at their centre (flow/clock_balance.tcl)
puts "tree: [buffer_upper_sinks] leaf buffers for clock pins on upper tree nets"

# Drive clock pins with a slow edge from a buffer beside them, as global routing would later on,
# and on its wire estimate. A buffer put in after this stage took up to 0.2 ns out of balance.
set_parasitics
estimate_parasitics -placement
set slow_sinks {}
foreach pin [concat [all_registers -clock_pins] [get_pins -quiet */CLK]] {
    if {[get_property $pin slew_max_rise] > 0.13} {
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend slow_sinks [[$iterm getNet] getName] [list [get_full_name $pin] $iterm]
    }
}
foreach name [dict keys $slow_sinks] {
    set group [lmap sink [lsort -unique -index 0 [dict get $slow_sinks $name]] {lindex $sink 1}]
    set x 0
    set y 0
    foreach iterm $group {
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
    }
    set count [llength $group]
    cell_ahead $group sg13g2_buf_8 [expr {$x / $count}] [expr {$y / $count}]
}
puts "tree: [dict size $slow_sinks] buffers for clock pins with slow edges"
set_wire_rc -clock -layer Metal4


# Balance clk_core on placement estimates. Clustering and the unequal wire of the H-tree left 0.4 ns
# of spread between the leaf buffers of one branch, and the latency balancing of the builder
# misjudged the gated branches by up to 0.27 ns.
estimate_parasitics -placement
balance_branches clk_core 0.04 8 {} {estimate_parasitics -placement} all

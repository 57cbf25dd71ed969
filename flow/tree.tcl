# Register clock trees

source [file join [file dirname [info script]] setup.tcl]
stage_begin tree
load_checkpoint $flow_dir/9_spares.odb
estimate_parasitics -placement
set block [ord::get_db_block]

# Take the SRAM clock pins off clk_core, so the tree is built for the registers alone.
# They get their own earlier branch below.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {A_CLK B_CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getName] ne "clk_core"} {
            fail "[$inst getName]/$pin is on [[$iterm getNet] getName], not clk_core"
        }
        $iterm disconnect
        lappend sram_clock_pins $iterm
    }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins set aside"
if {[llength $sram_clock_pins] != 14} {
    fail "expected 14 SRAM clock pins"
}

step "register tree"

# Build both trees with leaf clusters of eight, the kit's fanout limit on clock nets too.
# Buffers 250 um apart gave 2.3 ns of insertion at the slow corner, against 3.1 ns at 100 um.
# Size the masters to the 150 ps clock-pin slew at the typical corner. Left to pick from buf_8 and
# buf_16, the builder put a buf_16 at nearly every node. Leaves on buf_2 came within 20 ps of the
# limit before routing, so the leaf clusters get buf_4. The nodes above them keep buf_8, because
# buf_4 there added 0.19 ns of skew at the slow corner. Dummy loads made no skew difference.
set_wire_rc -clock -layer Metal4
set buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
clock_tree_synthesis -root_buf sg13g2_buf_8 -buf_list $buffers -tree_buf sg13g2_buf_8 \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -sink_clustering_buffer sg13g2_buf_4 -dont_use_dummy_load \
    -distance_between_buffers 250 -balance_levels -repair_clock_nets

# Keep tree nets from crossing an SRAM column (flow/tree_columns.tcl). The global-route stage then
# balances the trees on the routes (flow/groute_balance.tcl).
set tree_columns 1
if {$tree_columns} {
    source [file join [file dirname [info script]] tree_columns.tcl]
}

# The balancing pass (flow/tree_balance.tcl) is off. On placement estimates it took the slow
# register skew from 0.706 to 0.354 ns, but routed (run 17b) it gave 0.737 against 0.771 ns: the
# gated leaves came closer (0.465 against 0.635 ns) while the free leaves spread further (0.737
# against 0.652 ns), and the SRAM branch's lead rose to 1.064 ns, above the clock tree stage's
# window of 0.65 to 0.95 ns. It balances on placement estimates, which routing does not keep, and
# no block built with it has been through the routed repair's second round, antennas or sign-off.
# Set 1 to run it.
set tree_balance 0
if {$tree_balance} {
    source [file join [file dirname [info script]] tree_balance.tcl]
}

# Leave the SRAM clock pins unconnected for the next stage, which builds their branch.
# The tree builder stops with CTS-0065 when it is called twice in one session.
write_db $flow_dir/10_tree.odb
stage_end

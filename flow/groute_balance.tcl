# Register tree balancing on global-route parasitics, sourced by the global-route stage
# (flow/groute.tcl) after its first global route. The tree stage balances only by the builder's
# placement estimates, which do not see the register tree nets that run round an SRAM column's end:
# the input strip above the upper columns and the pilot channel between the lower ones are reached
# only round the columns, since the SRAMs block Metal4, the clock's only vertical layer. The routes
# give those branches their real delay here. Each round times the trees on the routes, delays the
# early branches (flow/clock_balance.tcl) and routes the changed nets again incrementally. The SRAM
# branch is then delayed as far as the registers' mean arrival moved, so that the SRAMs lead the
# registers by as much as the clock tree stage set.

source [file join [file dirname [info script]] clock_balance.tcl]
set clock_delay_prefix clock_balance

# Mean latest arrivals of the register and of the SRAM clock pins of clk_core, at the slow corner
proc clock_means {} {
    set registers {}
    set srams {}
    foreach pin [all_registers -clock clk_core -clock_pins] {
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
            lappend srams [get_property $pin arrival_max_rise]
        } else {
            lappend registers [get_property $pin arrival_max_rise]
        }
    }
    if {[llength $srams] != 14 || ![llength $registers]} {
        fail "clock balance: found [llength $srams] SRAM and [llength $registers] register clock pins"
    }
    return [list [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}] \
        [expr {[tcl::mathop::+ {*}$srams] / [llength $srams]}]]
}

# Incremental routing around each round's changes. The placement estimate ahead of the routes'
# clears the estimator's record of changed nets: without it the repair that follows stops with
# EST-0104 (inconsistent parasitics state) once a cell has been added.
set balance_begin {global_route -start_incremental}
set balance_annotate {
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -placement
    estimate_parasitics -global_routing
}

lassign [clock_means] register_mean sram_mean
set lead [expr {$register_mean - $sram_mean}]
puts [format "balance: before, registers at %.3f ns, SRAMs at %.3f ns, lead %.3f ns" $register_mean $sram_mean $lead]
# Give the clock pins on upper tree nets a leaf buffer first: left there, about a hundred of them
# arrived up to 0.3 ns before the rest, under branches that the pass cannot delay for their sake.
uplevel #0 $balance_begin
puts "balance: [buffer_upper_sinks] leaf buffers for clock pins on upper tree nets"
uplevel #0 $balance_annotate
balance_branches clk_core 0.04 8 $balance_begin $balance_annotate leaves

# Delay the SRAM branch at its root by the registers' move, to within 0.1 ns of the lead before.
# Each cell goes in as the slowest and steps to faster masters while it overshoots.
set block [ord::get_db_block]
set sram_root [$block findInst sram_clock_root]
if {$sram_root eq "NULL"} {
    fail "clock balance: no sram_clock_root"
}
lassign [$sram_root getLocation] root_x root_y
set lead_target $lead
set sram_masters {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2}
proc sram_lead {} {
    lassign [clock_means] register_mean sram_mean
    puts [format "balance: registers at %.3f ns, SRAMs at %.3f ns, lead %.3f ns" $register_mean $sram_mean \
        [expr {$register_mean - $sram_mean}]]
    return [expr {$register_mean - $sram_mean}]
}
set sram_cells 0
while {[sram_lead] > $lead_target + 0.1 && $sram_cells < 4} {
    uplevel #0 $balance_begin
    set cell [cell_ahead [list [$sram_root findITerm A]] [lindex $sram_masters 0] $root_x \
        [expr {$root_y + 4000 * ($sram_cells + 1)}]]
    uplevel #0 $balance_annotate
    incr sram_cells
    foreach master [lrange $sram_masters 1 end] {
        if {[sram_lead] >= $lead_target - 0.1} break
        uplevel #0 $balance_begin
        $cell swapMaster [[ord::get_db] findMaster $master]
        uplevel #0 $balance_annotate
    }
}
set lead [sram_lead]
puts [format "balance: %d cells ahead of the SRAM branch, lead %.3f ns against %.3f ns before" $sram_cells $lead $lead_target]
check_sram_lead $lead $lead_target

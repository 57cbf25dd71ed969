# Stepping C patch paths

foreach name {FLOW_DIR DB CORNER THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FLOW FAIL: patch timing: environment variable $name is not set"
        exit 1
    }
}
source [file join [file dirname [info script]] .. flow setup.tcl]

# Check the corner, mode and files
set corner $::env(CORNER)
if {![dict exists $corner_views $corner]} {
    fail "patch timing: corner $corner is not one of [dict keys $corner_views]"
}
set corners [list $corner]
set mode func
if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
}
set sdc [file normalize constraints/eco/mesa_bpd_${mode}_eco.sdc]
set odb $::env(DB)
set spef ""
if {[info exists ::env(SPEF)]} {
    set spef $::env(SPEF)
}
set nets_file $flow_dir/16_c_nets.txt
foreach file [list $odb $spef $sdc $nets_file] {
    if {$file ne "" && ![file readable $file]} {
        fail "patch timing: cannot read $file"
    }
}

# Load the design with its parasitics
read_libraries
read_db $odb
set_parasitics
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $sdc
if {$spef ne ""} {
    read_spef $spef
    set parasitics "SPEF [file tail $spef]"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

set report_file $flow_dir/reports/16_c_timing_${mode}_$corner.txt
set report [open $report_file w]
proc line {text} {
    global report
    puts $text
    puts $report $text
}
line "# Stepping C patch paths, $mode mode, $corner corner, parasitics from the $parasitics"

# Setup and hold at each endpoint that the patch drives, with the worst path of each
set endpoints {spare_45_flop/D spare_62_flop/D u_input.resp_data\[4\]_reg/D}
if {[info exists ::env(ENDPOINTS)]} {
    set endpoints $::env(ENDPOINTS)
}
set paths {}
line [format "%-32s %10s %10s" endpoint setup_ns hold_ns]
foreach endpoint $endpoints {
    set pin [get_pins $endpoint]
    if {[llength $pin] != 1} {
        fail "patch timing: no pin $endpoint"
    }
    set slacks {}
    foreach delay {max min} {
        set path_ends [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
        if {[llength $path_ends] != 1} {
            fail "patch timing: $endpoint is not timed ($delay)"
        }
        lappend slacks [[lindex $path_ends 0] slack]
        utl::teeStringBegin
        report_checks -to $pin -path_delay $delay -fields {slew cap} -digits 3
        append paths [utl::teeStringEnd]
    }
    line [format "%-32s %10.3f %10.3f" $endpoint {*}[lmap slack $slacks {expr {$slack * 1e9}}]]
}

# Transition, load and wire of every net that the patch touched
line ""
line [format "%-28s %8s %9s %9s %s" net hpwl_um slew_ns load_pf wire]
set worst_slew 0.0
set channel [open $nets_file]
set net_names [split [string trim [read $channel]] "\n"]
close $channel
foreach net_name $net_names {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fail "patch timing: no net $net_name"
    }
    set sta_net [get_nets -quiet [string map {[ \\[ ] \\]} $net_name]]
    if {[llength $sta_net] != 1} {
        fail "patch timing: STA has no net $net_name"
    }
    set slew 0.0
    foreach pin [get_pins -quiet -of_objects $sta_net] {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    set worst_slew [expr {max($worst_slew, $slew)}]
    set load [expr {[$sta_net capacitance [sta::cmd_scene] max] * 1e12}]
    set box [$net getTermBBox]
    set length [expr {double([$box dx] + [$box dy]) / [$block getDbUnitsPerMicron]}]
    set wire [expr {[$net getWire] eq "NULL" ? "unrouted" : "routed"}]
    line [format "%-28s %8.1f %9.3f %9.4f %s" $net_name $length $slew $load $wire]
}
line [format "worst patch net transition %.3f ns" $worst_slew]
line ""
line $paths
close $report
puts "patch timing: written $report_file"

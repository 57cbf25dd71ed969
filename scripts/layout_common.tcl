# Database and lane channel for the layout studies

# Read the database named by FLOW_DIR and DB
proc open_layout {name} {
    if {![info exists ::env(DB)] || ![info exists ::env(FLOW_DIR)]} {
        puts "$name: FLOW_DIR and DB must be set"
        exit 1
    }
    set db_file $::env(FLOW_DIR)/$::env(DB)
    if {![file readable $db_file]} {
        puts "$name: no database $db_file"
        exit 1
    }
    read_db $db_file
    puts "$name: $db_file"
    return $db_file
}

# Find the lane channel between the two bank rows, as {x0 y0 x1 y1}
proc lane_channel {name} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set micron [$block getDbUnitsPerMicron]
    set south {}
    set north {}
    set east {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match u_xbar.g_bank* [$inst getName]]} continue
        set box [$inst getBBox]
        if {[$inst getOrient] eq "MX"} {
            lappend south [$box yMax]
        } else {
            lappend north [$box yMin]
        }
        lappend east [$box xMax]
    }
    if {[llength $south] != 2 || [llength $north] != 2} {
        puts "$name: expected two banks in each row, found [llength $south] south and [llength $north] north"
        exit 1
    }
    set channel [list [$core xMin] [tcl::mathfunc::max {*}$south] [tcl::mathfunc::max {*}$east] [tcl::mathfunc::min {*}$north]]
    puts [format "$name: lane channel x %.1f to %.1f, y %.1f to %.1f um" \
        {*}[lmap value [list [lindex $channel 0] [lindex $channel 2] [lindex $channel 1] [lindex $channel 3]] {expr {$value / double($micron)}}]]
    return $channel
}

# Pin placement

source [file join [file dirname [info script]] setup.tcl]
stage_begin pins
load_checkpoint $flow_dir/3_macros.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set track 0.48

# North and south pins stand on vertical Metal4 tracks, west pins on horizontal Metal3 tracks.
# A location is the pin's centre, half its 0.8 um length inside the edge.
proc put_pin {name layer x y} {
    if {$layer eq "Metal4"} {
        set size {0.20 0.80}
    } else {
        set size {0.80 0.20}
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -placed_status
}

# Name the bits of a bus
proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Place pins along the north or south edge, west to east from x
proc put_row {names edge x pitch} {
    global die_height track
    set y [expr {$edge eq "north" ? $die_height - 0.4 : 0.4}]
    foreach name $names {
        put_pin $name Metal4 [expr {round($x / $track) * $track}] $y
        set x [expr {$x + $pitch}]
    }
    return $x
}

# Find the parts of the floorplan from the macros
proc masters_box {pattern} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [lmap index {0 1 2 3} {
        ord::dbu_to_microns [tcl::mathfunc::[expr {$index < 2 ? "min" : "max"}] {*}[lmap box $boxes {lindex $box $index}]]
    }]
}
lassign [masters_box RM_IHPSG13_1P_64x64*] - - west_part_end -
set banks [lsort -real -index 1 [lmap inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_2P_256x32* [[$inst getMaster] getName]]} continue
    list $inst [ord::dbu_to_microns [[$inst getBBox] yMin]] [ord::dbu_to_microns [[$inst getBBox] yMax]]
}]]
set lane_bottom [lindex $banks 0 2]
set lane_top [lindex $banks end 1]
set east_part_start [expr {$west_part_end + 20.0}]
set east_part_width [expr {$die_width - $east_part_start}]

# Place the sample stream north, centred on the west half
set sample_pins {}
foreach bus {in_i0 in_q0 in_i1 in_q1} {
    set sample_pins [concat $sample_pins [bus_bits $bus 12]]
}
lappend sample_pins in_tag in_valid
set sample_pitch 9.6
set sample_x [expr {$die_width / 4 - $sample_pitch * ([llength $sample_pins] - 1) / 2}]
set sample_end [put_row $sample_pins north $sample_x $sample_pitch]

# Place the report stream north, centred over the east part
set report_pins [concat [bus_bits rpt_data 64] rpt_valid rpt_ready]
set report_pitch 5.76
set report_x [expr {$east_part_start + ($east_part_width - $report_pitch * ([llength $report_pins] - 1)) / 2}]
if {$report_x <= $sample_end} {
    fail "report pins would overlap the sample pins"
}
put_row $report_pins north $report_x $report_pitch

# Place the core clock west, at the middle of the lane channel
set clock_y [expr {round(($lane_bottom + $lane_top) / 2 / 0.42) * 0.42}]
put_pin clk_core Metal3 0.4 $clock_y

# Place station time, resets and scan south, in the east part
set south_pins [concat clk_tref rst_tref_n rst_core_n scan_en scan_mode [bus_bits scan_in 8] [bus_bits scan_out 8]]
put_row $south_pins south [expr {$east_part_start + 40.0}] 9.6

# Check that every port is placed
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] in {NONE UNPLACED}} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    fail "ports without a place: $unplaced"
}
puts "pins: [llength $sample_pins] sample, [llength $report_pins] report, [llength $south_pins] south, clk_core west at y $clock_y"

write_db $flow_dir/4_pins.odb
stage_end

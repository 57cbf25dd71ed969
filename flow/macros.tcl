# Macro placement

source [file join [file dirname [info script]] setup.tcl]
stage_begin macros
load_checkpoint $flow_dir/2_floorplan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set site_width 0.48
set row_height 3.78

# Find one master's macros, ordered by the index in their names
proc find_macros {pattern count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [[$inst getMaster] getName]]} continue
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp {.*\[(\d+)\]} $name -> index] && ![regexp {(\d+)\D*$} $name -> index]} {
            fail "macro $name has no index in its name"
        }
        lappend found [list $index $inst]
    }
    if {[llength $found] != $count} {
        fail "found [llength $found] instances of $pattern, expected $count"
    }
    return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}
set rings [find_macros RM_IHPSG13_1P_256x48* 2]
set banks [find_macros RM_IHPSG13_2P_256x32* 4]
set pilots [find_macros RM_IHPSG13_1P_64x64* 4]

# Keep-out widths.
# A pin edge needs room for its used pins to turn along the channel. Half of a bank's 150 pins pass
# any point, and Metal3 and Metal5 give 2.4 tracks per um at a 50% margin, so the edge needs 32 um,
# rounded up to 40. The ends leave a 40 um corridor between the two macros of a row for wires
# between channels, and a back faces only another back or the core edge.
set keepout_pins 40.0
set keepout_ends 20.0
set keepout_back 10.0

# Channel heights, at about 23.6 um2 a cell after scan, tree and repair.
# The pilot channel holds its two keep-outs and about 1,200 cells of read registers and select,
# 32 um of rows at 55%. Its 200 horizontal wires need 84 um of tracks, which the keep-outs and
# rows give. The input strip holds the rings' keep-out and the input unit, about 7,000 cells or
# 158 um of rows at 65%. The lane channel takes the rest and opens east into the detection area.
set pilot_channel 113.4
set input_strip 200.34

# Round onto a grid from its origin
proc snap {value grid origin mode} {
    set steps [expr {($value - $origin) / $grid}]
    set steps [expr {$mode eq "down" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
    return [expr {$origin + $steps * $grid}]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Place a pair about the corridor, pins down (R0) or up (MX)
proc place_row {pair y orient} {
    global corridor_x keepout_ends site_width core_x
    lassign $pair west east
    lassign [macro_size $west] width height
    set west_x [snap [expr {$corridor_x - $keepout_ends - $width}] $site_width $core_x down]
    set east_x [snap [expr {$corridor_x + $keepout_ends}] $site_width $core_x up]
    foreach inst [list $west $east] x [list $west_x $east_x] {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        puts [format "macros: %-40s %-7s at (%8.2f, %8.2f)" [$inst getName] $orient $x $y]
    }
    return [expr {$y + $height}]
}

# Set the corridor by the widest row, the pilots', against the west edge
lassign [macro_size [lindex $pilots 0]] pilot_width pilot_height
set corridor_x [expr {$core_x + $pilot_width + $keepout_ends}]

# Place the rows from south to north
set y $core_y
set top [place_row [lrange $pilots 0 1] $y MX]
set y [snap [expr {$top + $pilot_channel}] $row_height $core_y up]
set pilot_gap [expr {$y - $top}]
set top [place_row [lrange $pilots 2 3] $y R0]
set y [snap [expr {$top + 2 * $keepout_back}] $row_height $core_y up]
set lane_bottom [place_row [lrange $banks 0 1] $y MX]

lassign [macro_size [lindex $rings 0]] ring_width ring_height
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set ring_y [snap [expr {$core_top - $input_strip - $ring_height}] $row_height $core_y down]
set bank_y [snap [expr {$ring_y - 2 * $keepout_back - $bank_height}] $row_height $core_y down]
set lane_channel [expr {$bank_y - $lane_bottom}]
place_row [lrange $banks 2 3] $bank_y R0
place_row $rings $ring_y MX
puts [format "macros: lane channel %.2f um, pilot channel %.2f um, input strip %.2f um" \
    $lane_channel $pilot_gap [expr {$core_top - $ring_y - $ring_height}]]
if {$lane_channel < 2 * $keepout_pins + 100} {
    fail "lane channel of $lane_channel um leaves no room for the lanes"
}

# Add keep-outs as hard placement blockages, clipped to the core
foreach inst [concat $rings $banks $pilots] {
    set box [$inst getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    set y1 [ord::dbu_to_microns [$box yMax]]
    if {[$inst getOrient] eq "R0"} {
        set below $keepout_pins
        set above $keepout_back
    } else {
        set below $keepout_back
        set above $keepout_pins
    }
    set corners [list \
        [expr {max([$core xMin], [ord::microns_to_dbu [expr {$x0 - $keepout_ends}]])}] \
        [expr {max([$core yMin], [ord::microns_to_dbu [expr {$y0 - $below}]])}] \
        [expr {min([$core xMax], [ord::microns_to_dbu [expr {$x1 + $keepout_ends}]])}] \
        [expr {min([$core yMax], [ord::microns_to_dbu [expr {$y1 + $above}]])}]]
    odb::dbBlockage_create $block {*}$corners $inst
}

# Cut the rows under the macros and their end and back keep-outs, so no rail lands there
cut_rows -halo_width_x $keepout_ends -halo_width_y $keepout_back -row_min_width 20

check_macros

write_db $flow_dir/3_macros.odb
stage_end

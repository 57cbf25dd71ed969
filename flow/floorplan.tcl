# Floorplan

source [file join [file dirname [info script]] setup.tcl]
stage_begin floorplan

# Read the views and the netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_libraries
read_verilog $flow_dir/1_synth.v
link_design $top
set_parasitics

# Strip synthesis buffers. No clock tree exists yet, so every buffer in the netlist is one of ABC's.
set buffers [get_cells -filter "ref_name =~ sg13g2_buf_*"]
puts "floorplan: removing [llength $buffers] synthesis buffers"
remove_buffers

# Outline, from the first synthesis of the full RTL (LANES = 2)
#
# Cells:  912,935 um2 without ABC buffers and 9,007 flops. Scan adds 14.5 um2 a flop
#         (sg13g2_sdfrbpq_1 over sg13g2_dfrbpq_1), the tree and repair another 18%:
#         (912,935 + 9,007 x 14.5) x 1.18 = 1,231,400 um2 at sign-off
# Macros: 4 x 702.83 x 136.97 + 4 x 784.48 x 64.36 + 2 x 596.48 x 118.78 = 728,718 um2
# Core:   (cells + macros) / 0.52 at 1.6:1, width rounded to the site (0.48 um), height to the row (3.78 um)
set synth_area 912935.0
set synth_flops 9007
set scan_extra 14.5
set growth 1.18
set cell_area [expr {($synth_area + $synth_flops * $scan_extra) * $growth}]
set macro_area 728718.0
set utilization 0.52
set aspect 1.6
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {round(sqrt($core_area * $aspect) / 0.48) * 0.48}]
set core_height [expr {round($core_width / $aspect / 3.78) * 3.78}]

# The core starts on a row boundary and on the 0.48 x 0.42 um track grid
set margin_x 10.08
set margin_y 11.34
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: cells %.0f um2 (estimate at sign-off), core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Make tracks on the cell grid.
# The LEF pitches put the Metal2 and Metal4 tracks off the cells' 0.48 um columns, so every layer gets both.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
set_routing_layers -signal $signal_layers -clock $signal_layers

# Check the constraints against the netlist
read_constraints $sdc_func

# Report the cells left
set std_area 0.0
set std_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set std_area [expr {$std_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr std_count
}
puts [format "floorplan: %d cells, %.0f um2 without synthesis buffers" $std_count $std_area]
report_design_area

write_db $flow_dir/2_floorplan.odb
stage_end

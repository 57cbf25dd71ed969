# Cells by unit

yosys -import
package require json

set top mesa_bpd
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set srams {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set period_ps 7350

# Remove the old table, so that a failed run leaves none
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set report $flow_dir/reports/unit_cells.txt
file delete $report

# Read cell and macro views as black boxes
read_liberty -lib $cell_lib
foreach master $srams {
    read_liberty -lib $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

# Take the RTL list from make, or from design.json when run alone
if {[info exists ::env(RTL_FILES)]} {
    set rtl_files $::env(RTL_FILES)
    set rtl_inc $::env(RTL_INC)
} else {
    set file [open design.json]
    set design [json::json2dict [read $file]]
    close $file
    set rtl_files [dict get $design files]
    set rtl_inc [dict get $design inc]
}

# Check the RTL list
if {![llength $rtl_files]} {
    error "unit_cells: empty RTL list"
}
foreach path $rtl_files {
    if {![file readable $path]} {
        error "unit_cells: missing RTL file $path"
    }
}

# Read the RTL with one module for each instance
puts "unit_cells: reading [llength $rtl_files] RTL files"
set includes [concat {*}[lmap dir $rtl_inc {list -I $dir}]]
if {[catch {read_slang --threads 1 --keep-hierarchy --top $top {*}$includes {*}$rtl_files}]} {
    error "unit_cells: the RTL did not elaborate, slang's messages are in the log"
}
hierarchy -check -top $top

# Drop assertions and prints
chformal -remove
delete {*}{t:$check t:$print}

# Generic synthesis, hierarchical
puts "unit_cells: synthesis with the hierarchy kept"
synth -top $top -booth -noabc

# Map flops and logic as the flow's synthesis does
puts "unit_cells: mapping"
dfflibmap -liberty $cell_lib {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]]
opt

# ABC's files go to a scratch folder, because other runs may be using the flow folder
set work_dir build/unit_cells
file mkdir $work_dir
set constraints $work_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 0.010"
close $file
set script $work_dir/abc.script
set file [open $script w]
puts $file "strash\n&get -n\n&st\n&dch -f\n&nf {D}\n&put\nbuffer\nupsize {D}\ndnsize {D}\nstime -p"
close $file
abc -script $script -D $period_ps -liberty $cell_lib -constr $constraints {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]]

# Clean up and tie constants
setundef -zero
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge
check -assert

# Read the statistics with each module's submodules included
puts "unit_cells: counting"
set stat [json::json2dict [tee -q -s result.string stat -liberty $cell_lib -top $top -hierarchy -json]]
set modules [dict get $stat modules]

# Count the standard cells, flip-flops, SRAMs and cell area of a module, with its submodules (count) or without (local_count)
proc module_counts {modules module scope srams} {
    set key "\\$module"
    if {![dict exists $modules $key num_cells $scope] || ![dict exists $modules $key num_cells_by_type]} {
        error "unit_cells: no cell count for module $module"
    }
    set area_key [expr {$scope eq "count" ? "area" : "local_area"}]
    set cells [dict get $modules $key num_cells $scope]
    set area [dict get $modules $key num_cells $area_key]
    if {![string is integer -strict $cells] || ![string is double -strict $area]} {
        error "unit_cells: unreadable cell count '$cells' or area '$area' for module $module"
    }
    set flops 0
    set flop_area 0.0
    set macros 0
    dict for {type figures} [dict get $modules $key num_cells_by_type] {
        if {[string match sg13g2_*df* $type]} {
            incr flops [dict get $figures $scope]
            set flop_area [expr {$flop_area + [dict get $figures $area_key]}]
        } elseif {$type in $srams} {
            incr macros [dict get $figures $scope]
        }
    }
    return [list [expr {$cells - $macros}] $flops $macros $area $flop_area]
}

# List the cells of the top (type and name)
set instances {}
foreach line [split [tee -q -s result.string dump $top/c:*] \n] {
    if {[regexp {^\s*cell\s+\\?(\S+)\s+\\?(\S+)} $line -> type name]} {
        lappend instances $name $type
    }
}
if {![llength $instances]} {
    error "unit_cells: no instances found in $top"
}

# Count each unit instance with its hierarchy, and the top's own cells
set rows {}
set sum {0 0 0 0.0}
dict for {name type} $instances {
    if {[string match sg13g2_* $type] || $type in $srams} {
        continue
    }
    set counts [module_counts $modules $type count $srams]
    lappend rows [list $name [lindex [split $type \$] 0] {*}[lrange $counts 0 3]]
    set sum [lmap total $sum value [lrange $counts 0 3] {expr {$total + $value}}]
}
if {![llength $rows]} {
    error "unit_cells: no unit instances found in $top"
}
set rows [lsort -dictionary -index 0 $rows]
set own [module_counts $modules $top local_count $srams]
lappend rows [list "($top)" $top {*}[lrange $own 0 3]]
set sum [lmap total $sum value [lrange $own 0 3] {expr {$total + $value}}]

# Hold the units and the top to the hierarchical total
set total [module_counts $modules $top count $srams]
foreach label {cells flip-flops SRAMs} index {0 1 2} {
    if {[lindex $sum $index] != [lindex $total $index]} {
        error "unit_cells: the units and the top give [lindex $sum $index] $label, the hierarchy [lindex $total $index]"
    }
}

# The flip-flop count must cover the whole sequential area, to catch a flop master outside the pattern
set sequential_area [dict get $modules "\\$top" sequential_area area]
if {abs([lindex $total 4] - $sequential_area) > 0.01} {
    error "unit_cells: flip-flops give [format %.1f [lindex $total 4]] um2, the sequential area is $sequential_area um2"
}
lappend rows [list Total {} {*}[lrange $total 0 3]]

# Write the table
file mkdir $flow_dir/reports
set file [open $report w]
set format "%-20s %-12s %8s %11s %6s %12s"
puts $file "Cells by unit instance of $top, hierarchical synthesis (SRAMs not in the cell count)"
puts $file [format $format Instance Module Cells Flip-flops SRAMs "Area (um2)"]
foreach row $rows {
    lassign $row name module cells flops macros area
    puts $file [format $format $name $module $cells $flops $macros [format %.1f $area]]
}
close $file

# Print the table
set file [open $report]
puts -nonewline [read $file]
close $file
puts "unit_cells: table in $report"

# ECO budgets against the base

source [file join [file dirname [info script]] .. flow setup.tcl]
set report_file $flow_dir/reports/eco_budget.txt
file delete $report_file
proc budget_fail {message} {
    puts "eco budget: FAIL, $message"
    exit 1
}
foreach name {BASE_ODB ECO_ODB} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        budget_fail "$name is not set or not found"
    }
}
set base_file $::env(BASE_ODB)
set eco_file $::env(ECO_ODB)

# Budgets in percent, from the specification unless given
set limits {}
foreach {key name default} {added ECO_ADDED_PCT 3 moved ECO_MOVED_PCT 3 hold ECO_HOLD_PCT 8} {
    set value $default
    if {[info exists ::env($name)]} {
        set value $::env($name)
    }
    if {![string is double -strict $value] || $value <= 0} {
        budget_fail "$name is $value, not a positive percentage"
    }
    dict set limits $key $value
}

# Take the ECO's own extraction for every corner. The raw file is the typical corner's, since
# typical capacitance is taken unscaled.
set corners {slow typ fast}
set root [file rootname $eco_file]
set spef_files [dict create slow ${root}_slow.spef typ $root.spef fast ${root}_fast.spef]
dict for {corner file} $spef_files {
    if {![file exists $file]} {
        budget_fail "no parasitics for $corner at $file"
    }
    if {[file mtime $file] < [file mtime $eco_file]} {
        budget_fail "$file is older than $eco_file"
    }
}

# Read the base apart and note its cells. Fillers are left out of both counts, since they are
# taken out and put back around every legalization. Diodes and hold buffers count.
puts "eco budget: reading $base_file"
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $base_file
set base_cells {}
foreach inst [[[$base_db getChip] getBlock] getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    dict set base_cells [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}

# Load the ECO with its parasitics and constraints
puts "eco budget: reading $eco_file"
read_libraries
read_db $eco_file
dict for {corner file} $spef_files {
    read_spef -corner $corner $file
}
set ::clock_tree_built 1
read_constraints [file normalize constraints/eco/mesa_bpd_func_eco.sdc]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count added, moved and removed cells. A cell is moved when its place or orientation changed,
# resized or not.
set added 0
set moved 0
set seen {}
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill_* [$master getName]]} continue
    set name [$inst getName]
    dict set seen $name 1
    if {![dict exists $base_cells $name]} {
        incr added
    } elseif {[dict get $base_cells $name] ne [list [$inst getLocation] [$inst getOrient]]} {
        incr moved
    }

    # Hold buffers are the cells that the resizer's hold repair names hold*, the base's among them.
    # Their share is of the standard-cell area, SRAMs and fillers left out.
    if {[$master isBlock]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* $name]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_cells
    }
}
set removed 0
foreach name [dict keys $base_cells] {
    if {![dict exists $seen $name]} {
        incr removed
    }
}
set total [dict size $base_cells]
if {$total == 0 || $cell_area <= 0.0} {
    budget_fail "no cells read from the base or the ECO"
}

# Judge each figure against its budget
set lines {}
set failures 0
proc judge {label value bound passed} {
    upvar lines lines failures failures
    set verdict PASS
    if {!$passed} {
        set verdict FAIL
        incr failures
    }
    set line [format "%-18s %-36s %-14s %s" $label $value $bound $verdict]
    lappend lines $line
    puts "eco budget: $line"
}
puts "eco budget: $total base cells, $removed removed by the ECO"
foreach key {added moved} {
    set count [set $key]
    set percent [expr {100.0 * $count / $total}]
    set limit [dict get $limits $key]
    judge cells_$key [format "%d (%.3f%%)" $count $percent] "at most $limit%" [expr {$percent <= $limit}]
}
set hold_percent [expr {100.0 * $hold_area / $cell_area}]
set limit [dict get $limits hold]
judge hold_area [format "%.3f%% (%d cells, %.1f um2)" $hold_percent $hold_cells $hold_area] \
    "at most $limit%" [expr {$hold_percent <= $limit}]

# Setup at every corner, on the functional mode's constraints
foreach corner $corners {
    set slack [sta::worst_slack -max -corner $corner]
    if {$slack > 1e20} {
        budget_fail "no setup path timed at $corner"
    }
    judge setup_wns_$corner [format "%.3f ns" $slack] "at least 0" [expr {$slack >= 0.0}]
}

# Write the report
set file [open $report_file w]
puts $file [format "%-18s %d" base_cells $total]
puts $file [format "%-18s %d" cells_removed $removed]
puts $file [format "%-18s %.1f um2" cell_area $cell_area]
foreach line $lines {
    puts $file $line
}
close $file
if {$failures} {
    budget_fail "$failures budget(s) exceeded, see $report_file"
}
puts "eco budget: PASS, report in $report_file"

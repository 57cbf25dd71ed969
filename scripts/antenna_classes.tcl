# Antenna violations of a routed database by class: for each net over the rule, its driver, the
# violating gate, the layer and ratio, and the routed wire length per layer with the longest run.
#   DB      routed database
#   OUT     report file (one line per violating gate)
# Fails when the database has no routed wires or the checker's report cannot be read.

source [file join [file dirname [info script]] .. flow setup.tcl]
read_db $::env(DB)
set block [ord::get_db_block]
set out $::env(OUT)
set report $out.check
set count [check_antennas -report_file $report]
if {![file exists $report]} { fail "antenna_classes: no checker report" }

# Violating gates and layers from the checker's report
set fh [open $report]
set net ""
set pin ""
set layer ""
set violations {}
while {[gets $fh line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} continue
    if {[regexp {^\s+Pin:\s+(\S+) \((\S+)\)} $line -> pin master]} continue
    if {[regexp {^\s+Layer: (\S+)} $line -> layer]} continue
    if {[regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> ratio]} { set last $ratio; continue }
    if {[string match *VIOLATED* $line]} {
        dict set violations "$net $pin" [list $net $pin $master $layer $last]
    }
}
close $fh

proc wire_lengths {net} {
    # Total and longest straight run per routing layer, in microns
    set total {}
    set longest {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    foreach {layer x0 y0 x1 y1} [wire_segments $wire] {
        set length [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
        if {![dict exists $total $layer]} { dict set total $layer 0.0 }
        dict set total $layer [expr {[dict get $total $layer] + $length}]
        if {![dict exists $longest $layer] || [dict get $longest $layer] < $length} {
            dict set longest $layer $length
        }
    }
    set result {}
    foreach layer [lsort [dict keys $total]] {
        lappend result [format "%s %.0f/%.0f" $layer [dict get $total $layer] [dict get $longest $layer]]
    }
    return $result
}

proc wire_segments {wire} {
    # Flatten a routed wire into straight runs of one layer (decoder codes: 0-2 path starts,
    # 4-5 points, 6-7 vias, 12 end)
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set segments {}
    set layer ""
    set point {}
    while {1} {
        set op [$decoder next]
        if {$op == 12} break
        if {$op <= 2} {
            set layer [[$decoder getLayer] getName]
            set point {}
        } elseif {$op == 4 || $op == 5} {
            set xy [$decoder getPoint]
            if {[llength $point]} {
                lappend segments $layer {*}$point {*}[lrange $xy 0 1]
            }
            set point [lrange $xy 0 1]
        } elseif {$op == 6 || $op == 7} {
            if {$op == 6} { set via [$decoder getVia] } else { set via [$decoder getTechVia] }
            set top [[$via getTopLayer] getName]
            set bottom [[$via getBottomLayer] getName]
            if {$layer eq $top} { set layer $bottom } else { set layer $top }
        }
    }
    return $segments
}

set fh [open $out w]
puts $fh "# net | driver (master) | fanout | violating gate (master) | layer | cumulative ratio | class | routed length per layer total/longest um"
set classes {}
foreach key [dict keys $violations] {
    lassign [dict get $violations $key] name pin master layer ratio
    set dbnet "NULL"
    foreach candidate [list $name [string map {\\ ""} $name] [regsub {\\\[([0-9]+)\\\]$} $name {[\1]}]] {
        set dbnet [$block findNet $candidate]
        if {$dbnet ne "NULL"} break
    }
    if {$dbnet eq "NULL"} { fail "antenna_classes: net $name not found" }
    set driver "-"
    set fanout 0
    foreach iterm [$dbnet getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([[[$iterm getInst] getMaster] getName])"
            set driver_master [[[$iterm getInst] getMaster] getName]
        } else {
            incr fanout
        }
    }
    if {[string match RM_IHPSG13* $master]} {
        set class "SRAM input"
    } elseif {[info exists driver_master] && [string match RM_IHPSG13* $driver_master]} {
        set class "SRAM output net"
    } elseif {[regexp {^(fanout|wire|load_slew|split|max_length)} [file tail [lindex [split $pin /] 0]]]} {
        set class "repair buffer input"
    } else {
        set class "logic gate input"
    }
    unset -nocomplain driver_master
    dict incr classes $class
    puts $fh [format "%s | %s | %d | %s (%s) | %s | %.1f | %s | %s" $name $driver $fanout $pin $master $layer $ratio $class [join [wire_lengths $dbnet] ", "]]
}
puts $fh "# $count nets over the rule"
foreach class [lsort [dict keys $classes]] {
    puts $fh "# class $class: [dict get $classes $class] gates"
}
close $fh
puts "antenna_classes: $count nets, report $out"

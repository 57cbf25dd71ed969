# Antenna report helpers

# Read the violating gate pins from an antenna report
proc violating_pins {report} {
    set pins {}
    set pin ""
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s+Pin:\s+(\S+)/(\S+) \((\S+)\)} $line -> inst name master]} {
            set pin [list $inst $name $master]
        } elseif {$pin ne "" && [string match *VIOLATED* $line]} {
            lappend pins $pin
        }
    }
    close $file
    return [lsort -unique $pins]
}

# Find an instance of the report, whose names may carry escapes
proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $name]]
    }
    return $inst
}

# A point 25 um off the macro edge that is nearest to a pin, in the outer part of the pin keep-out
# that the routed repair narrowed to 20 um
proc outside {inst box} {
    set macro [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set step [ord::microns_to_dbu 25.0]
    set edges [list \
        [list [expr {$y - [$macro yMin]}] $x [expr {[$macro yMin] - $step}]] \
        [list [expr {[$macro yMax] - $y}] $x [expr {[$macro yMax] + $step}]] \
        [list [expr {$x - [$macro xMin]}] [expr {[$macro xMin] - $step}] $y] \
        [list [expr {[$macro xMax] - $x}] [expr {[$macro xMax] + $step}] $y]]
    return [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
}

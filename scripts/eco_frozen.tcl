# Frozen cells and outline of the ECO

foreach name {BASE_ODB ECO_ODB} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "eco frozen: FAIL, $name is not set or not found"
        exit 1
    }
}

# Read both databases
proc load {file} {
    puts "eco frozen: reading $file"
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    return [[$db getChip] getBlock]
}
set base [load $::env(BASE_ODB)]
set eco [load $::env(ECO_ODB)]
set dbu [$base getDbUnitsPerMicron]
set differences 0
proc differs {text} {
    global differences
    puts "eco frozen: $text"
    incr differences
}

# Compare die and core
foreach {label method} {die getDieArea core getCoreArea} {
    set before [$base $method]
    set after [$eco $method]
    set box_before {}
    set box_after {}
    foreach side {xMin yMin xMax yMax} {
        lappend box_before [format %.3f [expr {double([$before $side]) / $dbu}]]
        lappend box_after [format %.3f [expr {double([$after $side]) / $dbu}]]
    }
    if {$box_before ne $box_after} {
        differs "$label area changed from ($box_before) to ($box_after) um"
    }
}

# Collect macros and sequential cells (flops, latches and clock gates) with master, place and orientation
proc frozen_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set kind macro
        } elseif {[$master isSequential]} {
            set kind flop
        } else {
            continue
        }
        lassign [$inst getLocation] x y
        set location [format "(%.3f, %.3f) um" [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
        dict set cells [$inst getName] [list $kind [$master getName] $location [$inst getOrient]]
    }
    return $cells
}
set cells_before [frozen_cells $base]
set cells_after [frozen_cells $eco]
set macros 0
set flops 0
dict for {name state} $cells_before {
    lassign $state kind master location orient
    if {$kind eq "macro"} {
        incr macros
    } else {
        incr flops
    }
    if {![dict exists $cells_after $name]} {
        differs "$kind $name ($master) is missing"
        continue
    }
    lassign [dict get $cells_after $name] kind_after master_after location_after orient_after
    if {$master_after ne $master} {
        differs "$kind $name resized from $master to $master_after"
    }
    if {$location_after ne $location || $orient_after ne $orient} {
        differs "$kind $name moved from $location $orient to $location_after $orient_after"
    }
}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
        differs "[lindex $state 0] $name ([lindex $state 1]) is new"
    }
}

# Compare every spare cell: master, place, hold, dont_touch and the net on each pin
proc spare_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend pins [[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "open" : [$net getName]}]
        }
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus] [$inst isDoNotTouch] [lsort $pins]]
    }
    return $cells
}
set spares_before [spare_cells $base]
set spares_after [spare_cells $eco]
dict for {name state} $spares_before {
    if {![dict exists $spares_after $name]} {
        differs "spare $name is missing"
    } elseif {[dict get $spares_after $name] ne $state} {
        differs "spare $name changed from {$state} to {[dict get $spares_after $name]}"
    }
}
dict for {name state} $spares_after {
    if {![dict exists $spares_before $name]} {
        differs "spare $name is new"
    }
}
puts "eco frozen: compared [dict size $spares_before] spare cells"

# An empty list means that the database lost its sequential flags, and nothing was compared
if {$macros == 0 || $flops == 0} {
    puts "eco frozen: FAIL, the base has $macros macros and $flops sequential cells to compare"
    exit 1
}
puts "eco frozen: compared die, core, $macros macros and $flops flops, latches and clock gates"
if {$differences} {
    puts "eco frozen: FAIL, $differences difference(s)"
    exit 1
}
puts "eco frozen: PASS"

# Spare faults for the final check

# Plant one fault of each kind that the spare check looks for in a copy of a database with spares
foreach name {FAULT_SOURCE FAULT_ODB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "spare faults: FAIL, environment variable $name is not set"
        exit 1
    }
}
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]

# Release the cells and nets that the faults touch
foreach name {spare_10_mux2 spare_11_nand2 spare_12_nor2 spare_13_inv spare_13_buf} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "spare faults: FAIL, no $name in $::env(FAULT_SOURCE)"
        exit 1
    }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
}

# Remove a spare, clear a dont_touch, untie an input, load an output, free a cell and move a cluster
odb::dbInst_destroy [$block findInst spare_10_mux2]
[[$block findInst spare_12_nor2] findITerm A] disconnect
[[$block findInst spare_13_inv] findITerm Y] connect [[[$block findInst spare_13_buf] findITerm A] getNet]
[$block findInst spare_14_xnor2] setPlacementStatus PLACED
foreach inst [$block getInsts] {
    if {[string match spare_40_* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setLocation [[$block getCoreArea] xMin] [[$block getCoreArea] yMin]
        $inst setPlacementStatus LOCKED
    }
}
foreach name {spare_12_nor2 spare_13_inv spare_13_buf} {
    [$block findInst $name] setDoNotTouch 1
}
file mkdir [file dirname $::env(FAULT_ODB)]
write_db $::env(FAULT_ODB)
puts "spare faults: six faults planted in $::env(FAULT_ODB)"

# Study: the port budgets' reference pin in the flow, and the input ports' hold at one corner
#
# The SDC references every port delay to the register clock pin nearest the mean clock arrival,
# picked when the SDC is read. The flow's stages read it before the extracted parasitics, the
# sign-off command after its own. This loads a routed stage as the repair stage does, reports the
# pin picked and the worst hold path from the sample inputs, then reads the stage's extracted
# parasitics, reads the SDC again and reports both once more.
#
#   FLOW_DIR=build/flow STAGE=13_repair CORNER=fast THREADS=1 \
#       openroad -exit -no_init -threads 1 scripts/port_reference.tcl
#
# PARASITICS names the extraction when it is not the stage's own (15_eco_unchecked.odb with 15_eco),
# and SDC another mode's constraints (the ECO's).

source [file join [file dirname [info script]] .. flow setup.tcl]
set ::clock_tree_built 1

set stage 13_repair
if {[info exists ::env(STAGE)]} {
    set stage $::env(STAGE)
}
set parasitics $stage
if {[info exists ::env(PARASITICS)]} {
    set parasitics $::env(PARASITICS)
}
if {[info exists ::env(SDC)]} {
    set sdc_func [file normalize $::env(SDC)]
}
set corner fast
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
if {$corner ni $corners} {
    puts "port_reference: corner $corner is not one of the flow's corners ($corners)"
    exit 1
}
foreach file [concat $flow_dir/$stage.odb $sdc_func [lmap c $corners { string cat $flow_dir/${parasitics}_$c.spef }]] {
    if {![file exists $file]} {
        puts "port_reference: missing $file"
        exit 1
    }
}

proc report_reference {when} {
    set picked [array get ::clock_arrival::chosen clk_core,*]
    if {[llength $picked] != 2} {
        puts "port_reference: $when: no single reference pin for clk_core ([llength $picked] entries)"
        exit 1
    }
    puts "port_reference: $when: reference pin [lindex [split [lindex $picked 0] ,] 1]"
    report_checks -path_delay min -corner $::corner -from [get_ports in_*] -group_path_count 1 \
        -format full_clock_expanded -digits 4
}

load_checkpoint $flow_dir/$stage.odb
report_reference "SDC read as the stage reads it"

foreach c $corners {
    read_spef -corner $c $flow_dir/${parasitics}_$c.spef
}
report_reference "same reference, extracted parasitics"

array unset ::clock_arrival::chosen
read_constraints $sdc_func
flow_mode
report_reference "SDC read again on the extracted parasitics"

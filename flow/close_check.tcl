# Slew, capacitance and fanout misses of a routed database, in a session of its own
#
# Read by the closing stage after each extraction. Slew and capacitance come from the full listing of
# the worst pins (limit_misses in flow/route_buffer.tcl), and a pin within 1% of its limit counts as a
# miss, so that the stage buffers it.

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_libraries
read_db $::env(CHECK_ODB)
foreach corner $corners {
    read_spef -corner $corner $::env(CHECK_SPEF)_$corner.spef
}
read_constraints $sdc_func
flow_mode
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {scan_en scan_mode}]

source [file join [file dirname [info script]] route_buffer.tcl]
set text [limit_misses 0.01]
set file [open $::env(CHECK_REPORT) w]
puts $file "misses [expr {[regexp -all -line { MISS$} $text] + [regexp -all {VIOLATED} $text]}]"
foreach corner $corners {
    puts $file [format "slack %s %.3f %.3f" $corner [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
puts $file "report"
puts -nonewline $file $text
close $file

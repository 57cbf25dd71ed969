# Slew, capacitance and fanout misses of a routed database, in a session of its own
#
# Read by the closing stage after each extraction. On run 20b the closing stage's own session, which
# had read three extractions in turn, counted no miss after its second round, while a session of its
# own on the same database and extraction read pilot SRAM 3's A_DOUT[51] over its 64 fF, as sign-off
# did (64.43 fF). The stage therefore counts its misses here, on one extraction read once.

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
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set text [sta::redirect_string_end]
set file [open $::env(CHECK_REPORT) w]
puts $file "misses [regexp -all {VIOLATED} $text]"
foreach corner $corners {
    puts $file [format "slack %s %.3f %.3f" $corner [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
puts $file "report"
puts -nonewline $file $text
close $file

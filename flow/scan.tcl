# Scan flop replacement

source [file join [file dirname [info script]] setup.tcl]
stage_begin scan
load_checkpoint $flow_dir/4_pins.odb

# Count flops by master
proc count_flops {} {
    set counts {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match sg13g2_*df* $name]} {
            dict incr counts $name
        }
    }
    return $counts
}

# Replace the flops before the power grid is built, because scan_replace crashes on IHP once it exists.
# Chains are stitched later, one clock domain to a chain.
set_dft_config -clock_mixing no_mix
puts "scan: flops before [count_flops]"
scan_replace
puts "scan: flops after  [count_flops]"

# Check that no plain flop is left
set plain [dict filter [count_flops] key sg13g2_df*]
if {[dict size $plain]} {
    fail "flops left without scan: $plain"
}

# Connect every scan enable to scan_en. Until the chains are stitched, each scan input takes the
# flop's own output, which gives the timer no floating pin and the placer about the load of a chain.
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]
set replaced 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} {
        fail "[$inst getName] drives nothing"
    }
    foreach {pin net} [list SCE $scan_en SCD $output] {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            fail "[$inst getName]/$pin is already connected"
        }
        $iterm connect $net
    }
    incr replaced
}
puts "scan: $replaced scan flops enabled by scan_en, each scan input on its own output until stitching"

write_db $flow_dir/5_scan.odb
stage_end

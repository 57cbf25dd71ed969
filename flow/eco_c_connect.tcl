# Stepping C connections

source [file join [file dirname [info script]] setup.tcl]
stage_begin eco_c_connect
set connections_file eco/stepping_c_connections.txt
if {[info exists ::env(ECO_C_CONNECTIONS)]} {
    set connections_file $::env(ECO_C_CONNECTIONS)
}

# Load stepping B's routed database
read_libraries
read_db $flow_dir/15_eco.odb
set block [ord::get_db_block]
set fanout_limit 8

# Read the connections
set connections {}
set tied {}
set channel [open $connections_file]
set number 0
while {[gets $channel line] >= 0} {
    incr number
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line eq ""} {
        continue
    }
    switch -- [lindex $line 0] {
        connect {
            if {[llength $line] != 4} {
                fail "$connections_file:$number: unreadable line '$line'"
            }
            lappend connections [lrange $line 1 3]
        }
        tied {
            if {[llength $line] != 3} {
                fail "$connections_file:$number: unreadable line '$line'"
            }
            lappend tied [lrange $line 1 2]
        }
        default {
            fail "$connections_file:$number: unreadable line '$line'"
        }
    }
}
close $channel
if {[llength $connections] == 0} {
    fail "$connections_file holds no connection"
}

# Record each net's pins before the change
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Move each pin to its net
set touched {}
set created {}
foreach connection $connections {
    lassign $connection inst_name pin_name net_name
    # The database escapes bus brackets in instance names
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
        fail "no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        fail "$inst_name has no pin $pin_name"
    }
    set spare [string match spare_* $inst_name]
    if {!$spare && [$iterm isOutputSignal]} {
        fail "$inst_name/$pin_name is an output of a cell that is not a spare"
    }
    set old_net [$iterm getNet]
    if {$spare && [$iterm isOutputSignal] && $old_net ne "NULL"} {
        fail "spare output $inst_name/$pin_name already drives [$old_net getName]"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        if {![string match eco_c_* $net_name]} {
            fail "no net $net_name to tap"
        }
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
        lappend created $net_name
    } elseif {[$net getSigType] ne "SIGNAL"} {
        fail "$net_name is a [$net getSigType] net"
    }
    # Lift dont_touch from the spare and its tie net for the move, and put it back after it
    set held {}
    foreach object [list $inst $old_net $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$old_net ne "NULL"} {
        lappend touched [$old_net getName]
        $iterm disconnect
    }
    $iterm connect $net
    foreach object $held {
        $object setDoNotTouch 1
    }
    lappend touched $net_name
    puts [format "eco_c_connect: %-28s %-8s %s -> %s" $inst_name $pin_name \
        [expr {$old_net eq "NULL" ? "(open)" : [$old_net getName]}] $net_name]
}
set touched [lsort -unique $touched]

# Check the pins that stay tied
foreach pin $tied {
    lassign $pin inst_name pin_name
    set iterm [[$block findInst [string map {[ \\[ ] \\]} $inst_name]] findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match spare_*_tie_low_*_net [$net getName]]} {
        fail "$inst_name/$pin_name should stay on a low tie"
    }
}

# Check every touched net: one driver, a load, and no more loads than the fanout limit
foreach net_name $touched {
    set net [$block findNet $net_name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1} {
        fail "$net_name has $drivers drivers"
    }
    if {$loads == 0 && ![string match spare_*_tie_* $net_name]} {
        fail "$net_name has no load"
    }
    if {$loads > $fanout_limit} {
        fail "$net_name drives $loads loads, over $fanout_limit"
    }
}

# Write the nets that the change touches, one a line, for the routing stage
set channel [open $flow_dir/16_c_nets.txt w]
foreach net_name $touched {
    puts $channel $net_name
}
close $channel
puts "eco_c_connect: [llength $connections] connections, [llength $created] new nets,\
    [llength $touched] nets touched (list in $flow_dir/16_c_nets.txt)"

write_db $flow_dir/16_c_connect.odb
write_def $flow_dir/16_c_connect.def
write_verilog $flow_dir/16_c_connect.v
stage_end

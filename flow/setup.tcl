# Common flow setup

set flow_dir $::env(FLOW_DIR)
set top mesa_bpd
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sdc_func [file normalize constraints/mesa_bpd_func.sdc]
set sdc_shift [file normalize constraints/mesa_bpd_shift.sdc]

set_thread_count $::env(THREADS)

# Kit views
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_masters {
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist
}
set sram_lefs {}
foreach master $sram_masters {
    lappend sram_lefs $kit/sg13g2_sram/lef/$master.lef
}

# Liberty by corner
set corner_views {
    slow {stdcell slow_1p08V_125C sram slow_1p08V_125C}
    fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C}
    typ  {stdcell typ_1p20V_25C   sram typ_1p20V_25C}
}
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
}

proc read_libraries {} {
    global corners corner_views kit sram_masters
    define_corners {*}$corners
    foreach corner $corners {
        set views [dict get $corner_views $corner]
        read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $views stdcell].lib
        foreach master $sram_masters {
            read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_[dict get $views sram].lib
        }
    }
}

# Layer and wire parasitics for placement estimates, per micron in Liberty units.
# Metal1 capacitance is a tiny positive value because the fitted figure came out negative.
# Capacitance is scaled by corner as in sign-off's extraction (12% over nominal at slow, 12% under at fast),
# and the cut resistances are sign-off's.
set capacitance_scale {slow 1.12 fast 0.88 typ 1.0}
proc set_parasitics {} {
    foreach corner $::corners {
        set scale [dict get $::capacitance_scale $corner]
        foreach {layer resistance capacitance} {
            Metal1 8.54576e-03 1e-10
            Metal2 2.53519e-03 1.69121e-04
            Metal3 1.54329e-03 1.82832e-04
            Metal4 6.31424e-04 1.66454e-04
            Metal5 6.84051e-04 8.57431e-05
        } {
            set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
        }
        foreach {via resistance} {Via1 20e-3 Via2 20e-3 Via3 20e-3 Via4 20e-3 TopVia1 4e-3 TopVia2 2.2e-3} {
            set_layer_rc -corner $corner -via $via -resistance $resistance
        }
        set_wire_rc -corner $corner -signal -resistance 2.07259e-03 -capacitance [expr {1.73072e-04 * $scale}]
        set_wire_rc -corner $corner -clock -resistance 2.48603e-03 -capacitance [expr {1.44812e-04 * $scale}]
    }
}

# Signal layers, below the grid's TopMetal1
set signal_layers Metal1-Metal5

# Cells that synthesis and repair leave alone
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Report progress and run time
proc stage_begin {name} {
    global stage_name stage_start
    set stage_name $name
    set stage_start [clock milliseconds]
    puts "stage $name: start"
}

proc step {name} {
    global stage_name stage_start
    puts [format "stage %s: %s at %.0f s" $stage_name $name [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
}

proc stage_end {} {
    global stage_name stage_start flow_dir
    set seconds [expr {([clock milliseconds] - $stage_start) / 1000.0}]
    puts [format "stage %s: done in %.1f s" $stage_name $seconds]
    set log [open $flow_dir/reports/runtime.txt a]
    puts $log [format "%s %.1f" $stage_name $seconds]
    close $log
}

proc fail {message} {
    puts "FLOW FAIL: $message"
    exit 1
}

# Load a checkpoint with its views and constraints
proc load_checkpoint {odb} {
    global sdc_func
    read_libraries
    read_db $odb
    set_parasitics
    set_routing_layers -signal $::signal_layers -clock $::signal_layers
    read_constraints $sdc_func
    flow_mode
    foreach cell $::dont_use_cells {
        set_dont_use [get_lib_cells */$cell]
    }
}

# Free scan_en and scan_mode for implementation. Held by the functional case analysis, repair would
# leave the scan enable and the reset bypass unbuffered, and shift would see 50 ns slews. Their paths
# get a bound of one core period instead of clock timing, because they reach both clock domains.
proc flow_mode {} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
    set_max_delay 7.35 -ignore_clock_latency -from [get_ports {scan_en scan_mode}]
    set_false_path -hold -from [get_ports {scan_en scan_mode}]

    # Give the scan inputs an arrival, since with scan_en free the chain heads would otherwise count as
    # unconstrained. The SDC's bound and hold exception still decide how they are timed.
    set_input_delay 0.0 -clock clk_core [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
    set_input_delay 0.0 -clock clk_tref [get_ports {scan_in[7]}]
}

# Check that every endpoint is constrained and every register clocked. The scan data ports carry
# bounds in place of port delays, so they are the only ports allowed without one.
proc check_constraints {} {
    set clean [check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]
    sta::redirect_string_begin
    check_setup -verbose -no_input_delay -no_output_delay
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Warning: There are *" $name]} continue
        if {[string match {scan_in\[[0-7]\]} $name] || [string match {scan_out\[[0-7]\]} $name]} continue
        puts "port without a port delay: $name"
        set clean 0
    }
    return $clean
}

# Read an SDC and stop on any STA warning, so that a name matching nothing fails the stage
proc read_constraints {file} {
    utl::teeStringBegin
    set code [catch {read_sdc $file} result]
    set text [utl::teeStringEnd]
    if {$code} {
        fail "$file: $result"
    }
    set warnings [regexp -all -line -inline {^.*STA-[0-9]+.*$} $text]
    if {[llength $warnings]} {
        fail "$file gave [llength $warnings] warning(s), first: [lindex $warnings 0]"
    }
}

# Check that every macro is fixed in the core, on the site grid, in R0 or MX and clear of the others
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row [lindex [$block getRows] 0]
    set site [$row getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set origin_x [[$row getBBox] xMin]
    set origin_y [[$row getBBox] yMin]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    set errors 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        if {[$inst getOrient] ni {R0 MX}} {
            puts "macro $name: orientation [$inst getOrient]"
            incr errors
        }
        if {![$inst isFixed]} {
            puts "macro $name: not fixed"
            incr errors
        }
        if {$x < [$core xMin] || $y < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "macro $name: outside the core"
            incr errors
        }
        if {($x - $origin_x) % $site_width || ($y - $origin_y) % $row_height || $x % $grid || $y % $grid} {
            puts "macro $name: off the placement grid at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
            incr errors
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                puts "macro $name: overlaps $other"
                incr errors
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $boxes] != 20} {
        puts "macros: found [expr {[llength $boxes] / 2}], expected 10"
        incr errors
    }
    if {$errors} {
        fail "$errors macro placement error(s)"
    }
    puts "macros: 10 placed legally"
}

# Check that every supply pin is on its net and that each grid is whole
proc check_supplies {} {
    set errors 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
                incr errors
            }
        }
    }
    if {$errors} {
        fail "$errors unconnected supply pin(s)"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} result]} {
            fail "power grid $net: $result"
        }
    }
    puts "supplies: every supply pin connected, VDD and VSS grids whole"
}

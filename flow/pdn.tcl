# Power grid

source [file join [file dirname [info script]] setup.tcl]
stage_begin pdn
load_checkpoint $flow_dir/5_scan.odb

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails under vertical TopMetal1 straps, which are the block's supply pins.
# The rails reach TopMetal1 through via stacks. Metal5 straps in this grid would leave the rails
# next to each strap without a stack (PDN-0179), so Metal5 carries straps only over the SRAMs.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 49.2 -offset 24.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid, with Metal5 straps across each macro over its upright Metal4 supply pins.
# The 12 um pitch gives a VDD strap over the shortest pin, the pilots' 18.9 um VDDARRAY!.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_*} -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 12.0 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_supplies

write_db $flow_dir/6_pdn.odb
stage_end

# Synthesis

yosys -import

set flow_dir $::env(FLOW_DIR)
set top mesa_bpd
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set period_ps 7350

# Read cell and macro views as black boxes
read_liberty -lib $cell_lib
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty -lib $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

# Read the RTL
set includes [concat {*}[lmap dir $::env(RTL_INC) {list -I $dir}]]
read_slang --top $top {*}$includes {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Drop assertions and prints, which are for simulation only
chformal -remove
delete {*}{t:$check t:$print}

# Generic synthesis, flat
synth -top $top -flatten -booth -noabc

# Name each flop after the register it holds
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Map flops
dfflibmap -liberty $cell_lib {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]]
opt

# Map logic for delay at the slow corner.
# The script leaves out SAT sweeping (fraig, scorr), which ran for many minutes on multiplier logic.
set constraints $flow_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 0.010"
close $file
set script $flow_dir/abc.script
set file [open $script w]
puts $file "strash\n&get -n\n&st\n&dch -f\n&nf {D}\n&put\nbuffer\nupsize {D}\ndnsize {D}\nstime -p"
close $file
abc -script $script -D $period_ps -liberty $cell_lib -constr $constraints {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]]

# Clean up and tie constants
setundef -zero
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge
check -assert

# Report and write
tee -o $flow_dir/reports/1_synth_stat.txt stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $flow_dir/1_synth.v

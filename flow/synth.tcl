# Synthesis
yosys -import

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set slow_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# Read kit cells and the SRAM as black boxes
read_liberty -overwrite -setattr liberty_cell -lib $slow_lib
read_liberty -overwrite -setattr liberty_cell -lib $sram_lib

# Read the RTL
puts "synth: reading [llength $::env(RTL_FILES)] RTL files, EIGEN_BITS $::env(EIGEN_BITS)"
read_slang --top sharpen -G EIGEN_BITS=$::env(EIGEN_BITS) {*}$::env(RTL_FILES)
hierarchy -check -top sharpen

# Elaborate and flatten
synth -top sharpen -flatten -run :fine
synth -top sharpen -run fine:
opt -purge

# Name flops after the registers they drive
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Map flops to plain reset flops
# Scan flops are left out here because the floorplan stage swaps every flop to its scan twin.
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt

# Map logic for the slow corner
setundef -zero
set target_ps 5000
set constraints $build/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 6.0"
close $channel
# Map for delay against a 5 ns target, below the period to leave room for wires, scan muxes
# and derates. The area script built ripple-carry squarers in the eigen unit that missed the
# period by 2.3 ns after placement, and gave 10% more cells.
abc -liberty $slow_lib {*}$dont_use_args -constr $constraints -D $target_ps

# Clean up ports and constants
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# Check and report
tee -o $build/synth_check.txt check
tee -o $build/synth_stat.txt stat -liberty $slow_lib -liberty $sram_lib
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

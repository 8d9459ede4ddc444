# Synthesis: Yosys with read_slang, mapped at the slow corner

yosys -import

set out $::env(FLOW_DIR)
set threads $::env(NUM_THREADS)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Libraries
# LVT is the main flavour, for flops and ties. ABC may pick RVT or SLVT logic where it helps.
set cell_libs {}
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend cell_libs [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
  }
}
set flop_lib [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_*.lib]
set macro_libs [list $lib_dir/fakeram7_256x256.lib $lib_dir/fakeram_32x46.lib]

foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# Cells kept out of mapping
# Scan flops and clock gates come only from the RTL and the scan swap.
set dont_use_args {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*} {
  lappend dont_use_args -dont_use $pattern
}

# Elaboration
read_slang -j $threads --top fcp --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top fcp

# Generic synthesis, hierarchy kept
# The full-adder map is left out and ABC maps the adders for delay, which met timing
# on this kit where FAx1 and HAxp5 chains did not.
synth -top fcp -hieropt -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Register names
# Flops are named after the register bit they hold, which the SDC and the scan swap match.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Flops
# DFFHQx4 has no scan twin, so flops map to DFFHQN, which SDFH replaces pin for pin.
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt -purge

# Logic, mapped for the compute clock
# ABC sees a BUFx2 driver and four BUFx2 input loads on every output.
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle

setundef -zero
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
# ABC sees no clock-to-output, setup, uncertainty, derate or wire, so it is given the
# period less 139 ps for them (750 ps at 889). At the full period it relaxed the centroid
# sums into ripple adders.
set abc_reserve_ps 139
set abc_delay_ps [expr {$::env(CLOCK_PERIOD_PS) - $abc_reserve_ps}]
abc -D $abc_delay_ps -constr $constraints {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# Per-module report
tee -q -o $out/reports/synth_modules.txt stat -top fcp {*}$liberty_args -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1]

# Flat netlist
flatten
opt_clean -purge
splitnets
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

tee -o $out/reports/synth_check.txt check -mapped -assert
tee -q -o $out/reports/synth_stat.txt stat {*}$liberty_args -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1]

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

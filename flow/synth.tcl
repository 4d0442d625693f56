# Synthesis with Yosys

yosys -import

set level $::env(LEVEL)
source [file dirname [info script]]/$level.tcl
set out_dir build/$level
file mkdir $out_dir
puts "synth: level $level, top $top_module"

# Name the slow-corner libraries
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
set seq_lib $lib_dir/asap7sc7p5t_SEQ_${flop_vt}_SS_nldm_220123.lib
set logic_libs {}
foreach vt $map_vts {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend logic_libs [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
  }
}

# Read macros and kit cells as black boxes
foreach macro [concat $macros $inner_macros] {
  read_liberty -lib $lib_dir/$macro.lib
}
foreach lib [concat $logic_libs [list $seq_lib]] {
  read_liberty -lib $lib
}

# Elaborate the RTL
set slang_args [list --top $top_module]
foreach module $black_box_modules {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top_module

# Optimize generic logic
synth -top $top_module -flatten -run :fine
memory_map
opt -full -purge
techmap
opt -fast -purge

# Name registers after their signals
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Map flops
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt -purge

# Map logic for one period
set abc_constraints $out_dir/abc.constr
set handle [open $abc_constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_R"
puts $handle "set_load 3.9"
close $handle
set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}
abc -D $abc_delay_ps -constr $abc_constraints {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge

# Drop parameters from black-box instances, which the netlist readers refuse
foreach module $black_box_modules {
  foreach parameter $black_box_parameters {
    yosys setparam -unset $parameter t:$module
  }
}

# Check the netlist
check -assert

# Write netlist and cell counts
set stat_args [list -liberty $seq_lib {*}$liberty_args]
foreach macro $macros {
  lappend stat_args -liberty $lib_dir/$macro.lib
}
tee -o $out_dir/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
puts "synth: wrote $out_dir/synth.v"

# Synthesis
yosys -import

set level $::env(LEVEL)
set rev $::env(REV)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
source flow/$level.tcl

# Collect the slow-corner libraries
set lib_dir $platform/lib/NLDM
set vt_tags {RVT R LVT L SLVT SL}
set logic_libs {}
foreach vt $logic_vts {
  foreach group {AO_%s_SS_nldm_211120 INVBUF_%s_SS_nldm_220122 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120} {
    lappend logic_libs $lib_dir/asap7sc7p5t_[format $group $vt].lib.gz
  }
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_${flop_vt}_SS_nldm_220123.lib
set macro_libs [glob -nocomplain $lib_dir/fakeram*.lib]

set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}

# Read cells and macros as black boxes
foreach lib [concat $logic_libs $flop_lib $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# Read hardened blocks as black boxes from their slow view, and leave out
# their own top files
set rtl_files $::env(RTL_FILES)
foreach block $blocks {
  read_liberty -lib -overwrite build/$block-$rev/${block}_SS.lib
  set rtl_files [lsearch -all -inline -not -glob $rtl_files */$block.sv]
}

# Read the RTL
set defines {}
if {$rev eq "b"} {
  lappend defines -D SFS_REV_B
}
read_slang --top $top_module {*}$defines {*}$rtl_files
hierarchy -check -top $top_module

# Keep every register apart where the level asks for it: flat synthesis
# merges registers of identical function across repeated units (the four
# target readers at the top), which leaves the RTL's registers without a
# partner in the netlist
set keep_registers [expr {[info exists synth_keep_registers] && $synth_keep_registers}]
if {$keep_registers} {
  yosys proc
  setattr -set keep 1 t:\$*dff* t:\$*dlatch* t:\$ff
}

# Elaborate and flatten
synth -top $top_module -flatten -run :fine -noabc
opt -purge

# Map generic logic
if {$keep_registers} {
  setattr -set keep 1 t:\$*dff* t:\$ff
}
synth -top $top_module -run fine:check -noabc

# Name each flop after its register
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# Map flops
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# Map logic for delay
setundef -zero
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_R"
puts $handle "set_load 3.9"
close $handle
set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}
abc -D $abc_delay_target -constr $constraints {*}$liberty_args {*}$dont_use_args

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

# Report and write
tee -o $build/reports/synth_check.txt check -assert -mapped
tee -o $build/reports/synth_stat.txt stat {*}$liberty_args -liberty $flop_lib
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v.tmp

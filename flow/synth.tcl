# Synthesis
yosys -import

set design $::env(DESIGN)
set out $::env(LEVEL_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out/reports

# Collect the slow corner's LVT cells
# Mapping to SLVT as well gave 40% SLVT cells on the slice, over the 25% allowed, so
# SLVT is left to timing repair on the paths that need it.
set std_libs {}
foreach group {AO INVBUF OA SIMPLE} {
  lappend std_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz]
}
set flop_lib [lindex [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib] 0]
lappend std_libs $flop_lib
set macro_libs {}
foreach macro {fakeram7_64x28 fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  lappend macro_libs $lib_dir/$macro.lib
}

# Keep ABC off cells that congest, scan flops and clock gates
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN for the swap.
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*} {
  lappend dont_use -dont_use $pattern
}
set liberty_args {}
foreach lib $std_libs {
  lappend liberty_args -liberty $lib
}

# Read cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$std_libs {*}$macro_libs

# Read the RTL
set slang_args [list --top $design --keep-hierarchy -I $::env(RTL_INCLUDE) -D SYNTHESIS]
foreach module [split [string trim $::env(BLACKBOXES)]] {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Run the coarse passes
# Module boundaries stay in the netlist so that instance paths name the unit in reports.
synth -top $design -run :fine

# Drop the RTL's immediate assertions, which serve simulation only
chformal -remove
delete {t:$print}

# Keep every module of the RTL apart from the black boxes
foreach module [tee -q -s result.string select -list-mod =A:src] {
  if {$module ni [split $::env(BLACKBOXES)]} {
    setattr -mod -set keep_hierarchy 1 $module
  }
}
synth -top $design -flatten -run coarse:fine
synth -top $design -run fine: -noabc
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt -purge

# Map flops, then logic for delay at the clock period
dfflibmap -liberty $flop_lib {*}$dont_use
opt
setundef -zero
set constraint_file $out/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use \
  -constr $constraint_file -D $::env(CLOCK_PERIOD)
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Report and write the netlist
tee -o $out/reports/synth_check.txt check
check -assert -mapped
tee -o $out/reports/synth_stat.txt stat -top $design {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

# Drop parameter lists from the hardened blocks' instances
# Their views have no parameters, and the partition is always used at its defaults.
if {[string trim $::env(BLACKBOXES)] ne ""} {
  set channel [open $out/synth.v r]
  set netlist [read $channel]
  close $channel
  foreach module [split [string trim $::env(BLACKBOXES)]] {
    regsub -all "\\m$module #\\((\\s*\\.\\w+\\(\[^()\]*\\),?)+\\s*\\)" $netlist $module netlist
  }
  set channel [open $out/synth.v w]
  puts -nonewline $channel $netlist
  close $channel
}

# Print the size that sets the floorplan
set channel [open $out/reports/synth_stat.txt r]
set cells 0
set area 0
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*(\d+)\s+(\S+)\s+cells$} $line -> cells area]} continue
  regexp {Chip area for top module '\\[^']+': ([0-9.]+)} $line -> area
}
close $channel
puts [format "Synthesized %s: %d cells, %.1f um2 of standard cells" $design $cells $area]

# Netlist equivalence
#
# TOP=ils_slice GOLD=a/synth.v GATE=b/synth.v OUT=build/equiv yosys -c scripts/equiv_netlists.tcl
yosys -import

set top $::env(TOP)
set out $::env(OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out

# Read the cells with their functions, clock gates and SRAMs as black boxes
foreach group {AO INVBUF OA SIMPLE} {
  read_liberty -overwrite -ignore_miss_func [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz]
}
set seq_lib [lindex [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib] 0]
read_liberty -lib $seq_lib
read_liberty -overwrite -ignore_miss_func $seq_lib
foreach macro {fakeram7_64x28 fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty -overwrite -lib $lib_dir/$macro.lib
}
design -save cells

# Flatten each netlist into its own module
# Names that end in _gate are renamed in both copies, because equiv_make adds that
# suffix to the gate side and stops on the clash. Names of the form _N_ are hidden,
# so that only flops, ports, clock gates and SRAMs are matched by name.
foreach {side netlist} [list gold $::env(GOLD) gate $::env(GATE)] {
  puts "equiv: reading $side from $netlist"
  set channel [open $netlist r]
  set text [read $channel]
  close $channel
  regsub -all {_gate([^A-Za-z0-9_])} $text {_gating\1} text
  set channel [open $out/$side.v w]
  puts -nonewline $channel $text
  close $channel

  design -load cells
  read_verilog $out/$side.v
  hierarchy -check -top $top
  yosys rename -hide w:_*_ c:_*_
  flatten
  opt_clean
  yosys rename $top $side
  design -stash $side
}

# Match flops, ports and macros by name and prove every pair equal
design -reset
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
tee -o $out/equiv_status.txt equiv_status
equiv_status -assert
puts "equiv: $top netlists are equivalent"

# Partition supply drop

source $::env(FLOW_DIR)/platform.tcl
source $::env(SETTINGS)
set database [expr {[info exists env(DATABASE)] ? $env(DATABASE) : ""}]
set bar [expr {[info exists env(BAR)] ? $env(BAR) : 2.0}]
set partition_mw [expr {[info exists env(PARTITION_MW)] ? $env(PARTITION_MW) : 36.84}]
set supply 0.7
if {$database eq "" || ![file readable $database]} {
  puts "FAIL cannot read database '$database'"
  exit 1
}
load_checkpoint $database

# Give M8 and M9 the extraction rules' sheet resistance
# The kit's technology file leaves them at zero, which stops the solver.
set tech [ord::get_db_tech]
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance 0.401
}

# Draw the partitions and SRAMs only
# Each partition takes the power of its own workload run, and each SRAM the
# specification's macro power. The top's own cells are not drawn.
set block [ord::get_db_block]
set macro_mw {ils_slice 0 fakeram_256x64 2.0 fakeregfile_128x64 1.5}
dict set macro_mw ils_slice $partition_mw
set partitions {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_mw $master]} continue
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_mw $master] / 1000.0}]
  if {$master eq "ils_slice"} {
    lappend partitions [$inst getName]
  }
}
if {[llength $partitions] == 0} {
  puts "FAIL no partition in $database"
  exit 1
}

# Solve each rail over its M9 pins and read the partitions' worst drop
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set failed 0
foreach net {VDD VSS} {
  set file [file join [file dirname $database] partition_drop.$net.csv]
  analyze_power_grid -net $net -voltage_file $file
  set channel [open $file]
  set found {}
  foreach line [split [read $channel] \n] {
    set fields [split $line ,]
    set name [string map {\\ {}} [lindex $fields 0]]
    if {[lsearch -exact $partitions $name] < 0} continue
    set voltage [lindex $fields 5]
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    dict set found $name [expr {100.0 * $drop / $supply}]
  }
  close $channel
  foreach name $partitions {
    if {![dict exists $found $name]} {
      puts "FAIL $net: no voltage for $name in $file"
      set failed 1
      continue
    }
    set percent [dict get $found $name]
    set verdict [expr {$percent <= $bar ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      set failed 1
    }
    puts [format "%s %s %s: %.2f%% drop (bar %.2f%%)" $verdict $net $name $percent $bar]
  }
}
exit $failed

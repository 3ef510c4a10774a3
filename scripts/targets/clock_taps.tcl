# Clock taps and insertion delay

source $::env(FLOW_DIR)/platform.tcl
source $::env(SETTINGS)
set database [expr {[info exists env(DATABASE)] ? $env(DATABASE) : ""}]
set corner [expr {[info exists env(CORNER)] ? $env(CORNER) : "SS"}]
if {$database eq "" || ![file readable $database]} {
  puts "FAIL cannot read database '$database'"
  exit 1
}
load_checkpoint $database $corner
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the taps
# A tap is a clock buffer whose output net reaches a register's clock pin directly.
set taps {}
set registers {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
  lappend registers $pin
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $driver] == 1} {
    dict set taps [get_full_name [get_cells -of_objects $driver]] 1
  }
}
if {[llength $registers] == 0 || [dict size $taps] == 0} {
  puts "FAIL no clock tree with taps in $database"
  exit 1
}

# Measure arrivals at the taps and the registers
proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value eq "INF"} continue
    lappend values $value
  }
  return [lsort -real $values]
}
set tap_inputs [get_pins -of_objects [get_cells [dict keys $taps]] -filter "direction==input"]
set tap_times [arrivals $tap_inputs]
set register_times [arrivals $registers]
if {[llength $tap_times] == 0 || [llength $register_times] == 0} {
  puts "FAIL no clock arrivals found"
  exit 1
}

# Judge against the bars, in ps
set failures 0
proc judge {name value bar} {
  global failures
  set passed [expr {$value <= $bar}]
  puts [format "%s %-20s %.1f ps, bar at most %.1f ps" [expr {$passed ? "PASS" : "FAIL"}] $name $value $bar]
  incr failures [expr {!$passed}]
}
set scale [expr {[info exists env(BAR_SCALE)] ? $env(BAR_SCALE) : 1.0}]
puts "INFO [dict size $taps] taps, [llength $register_times] register clock pins at $corner"
judge "tap spread" [expr {[lindex $tap_times end] - [lindex $tap_times 0]}] [expr {15.0 * $scale}]
judge "insertion delay" [lindex $register_times end] [expr {595.0 * $scale}]
judge "skew" [expr {[lindex $register_times end] - [lindex $register_times 0]}] [expr {100.0 * $scale}]
exit [expr {$failures > 0}]

# Clock taps at one corner

# Run the target script in this session
# The script ends in exit, which is held here so that the taps can be listed from the
# same timing afterwards. Its exit status tells a missed bar from a failed read, so the
# session fails only when the script stopped before measuring.
set tap_script $::env(TAP_SCRIPT)
rename exit target_exit
proc exit {{status 0}} {
  set ::target_status $status
  return -code return
}
source $tap_script
rename exit {}
rename target_exit exit
if {![info exists target_status] || ![info exists tap_times] || ![info exists register_times] ||
    ![info exists failures]} {
  puts "FAIL $tap_script stopped before it measured"
  exit 1
}
if {$target_status != ($failures > 0)} {
  puts "FAIL $tap_script ended with status $target_status after $failures missed bars"
  exit 1
}

# List the arrival at each tap
foreach pin $tap_inputs {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    puts "FAIL no clock arrival at tap [get_full_name $pin]"
    exit 1
  }
  puts [format "TAP %s %.1f ps" [get_full_name $pin] $arrival]
}
puts "INFO taps measured at $corner, $failures bars missed"
exit 0

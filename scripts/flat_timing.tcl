# Flat timing across both levels

# Runs in OpenSTA, which links a netlist without a technology
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set macro_masters {fakeram7_64x28 fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
set vt_tags {L R SL}
foreach name {TOP_NETLIST TOP_SPEF SLICE_NETLIST SLICE_SPEF CORNER MODE REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
foreach name {TOP_NETLIST TOP_SPEF SLICE_NETLIST SLICE_SPEF} {
  if {![file readable $::env($name)]} {
    puts "FAIL cannot read $::env($name)"
    exit 1
  }
}
set corner $::env(CORNER)
set mode $::env(MODE)

# Read the cells and macros of one corner, never the partition's own view
set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach tag $vt_tags {
  dict for {group release} $releases {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${tag}VT_${corner}_nldm_$release.lib*] 0]
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}

# Link both netlists, the partition as a module of the top
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design lajes_ils
set copies [get_cells -filter "ref_name == ils_slice" *]
if {[llength $copies] != 4} {
  puts "FAIL expected 4 partition copies, found [llength $copies]"
  exit 1
}

# Read each level's parasitics, each partition copy by its instance path
sta::redirect_string_begin
read_spef $::env(TOP_SPEF)
foreach copy $copies {
  read_spef -path [get_full_name $copy] $::env(SLICE_SPEF)
}
set spef_log [sta::redirect_string_end]
puts -nonewline $spef_log
set spef_faults [regexp -all -line {^\[WARNING STA-[0-9]+\]|^Warning [0-9]+:|^Error} $spef_log]
if {$spef_faults} {
  puts "FAIL $spef_faults warnings or errors while reading the parasitics"
  exit 1
}

# Constrain the mode at the top's ports
read_sdc constraints/lajes_ils.$mode.sdc
set_propagated_clock [all_clocks]

# Derate the partition's SRAMs as its own constraints do, since their views are typical only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x28 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x28 */fakeram_256x128}]

# Report setup and hold
file mkdir [file dirname $::env(REPORT)]
sta::redirect_file_begin $::env(REPORT)
puts "Flat timing, mode $mode, corner $corner, both levels with extracted parasitics\n"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap} -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap} -digits 1
sta::redirect_file_end
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
puts [format "RESULT mode %s corner %s setup WNS %.1f ps TNS %.1f ps hold WNS %.1f ps TNS %.1f ps" \
  $mode $corner $setup $total $hold $hold_total]

# Report register-to-register paths on their own
# The ports above are timed against ideal clocks, while the specification's port budgets
# count from the mean clock arrival at the port registers, so only these compare with
# the level runs.
proc worst_register_slack {delay} {
  set ends [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    puts "FAIL no register-to-register path for $delay"
    exit 1
  }
  return [get_property [lindex $ends 0] slack]
}
puts [format "RESULT mode %s corner %s registers only: setup WNS %.1f ps hold WNS %.1f ps" \
  $mode $corner [worst_register_slack max] [worst_register_slack min]]
# The report ends with the worst register-to-register path of each kind.
sta::redirect_file_append_begin $::env(REPORT)
puts "\nRegister-to-register paths\n"
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay max \
  -fields {slew cap} -digits 1
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay min \
  -fields {slew cap} -digits 1
sta::redirect_file_end

# Measure the clock at every register across both levels, in ps
# Skew through the hierarchy is the spread of clk arrivals over every top and partition
# register, and insertion delay is the latest of them.
if {$mode eq "func"} {
  set times {}
  foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock"] {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
      puts "FAIL no clock arrival at [get_full_name $pin]"
      exit 1
    }
    lappend times $value
  }
  set times [lsort -real $times]
  puts [format "RESULT clk registers %d insertion %.1f ps earliest %.1f ps skew %.1f ps" \
    [llength $times] [lindex $times end] [lindex $times 0] [expr {[lindex $times end] - [lindex $times 0]}]]
}

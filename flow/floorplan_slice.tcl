# Slice floorplan
source $::env(FLOW_DIR)/platform.tcl
source $::env(SETTINGS)

set out $::env(LEVEL_DIR)
load_checkpoint $out/scan.odb
read_checked_sdc $func_sdc
check_constrained
set block [ord::get_db_block]

# Sum the scan netlist's cells and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the outline for the starting utilization and aspect
# Solve (width - 2 mx) (aspect width - 2 my) = core area for the die width, then snap the
# width to 8 sites (9 M5 tracks) and the core height to two rows.
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set a $aspect
set b [expr {-(2.0 * $core_margin_y + 2.0 * $aspect * $core_margin_x)}]
set c [expr {4.0 * $core_margin_x * $core_margin_y - $core_target}]
set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set die_width [expr {ceil($die_width / 0.432) * 0.432}]
set core_width [expr {$die_width - 2.0 * $core_margin_x}]
set core_height [expr {round(($aspect * $die_width - 2.0 * $core_margin_y) / 0.54) * 0.54}]
set die_height [expr {$core_height + 2.0 * $core_margin_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
puts [format "Outline: die %.3f x %.3f um (aspect %.3f), core %.3f x %.3f um" \
  $die_width $die_height [expr {$die_height / $die_width}] $core_width $core_height]
puts [format "Start utilization: cells %.1f um2 + macros %.1f um2 over core %.1f um2 = %.1f%%" \
  $cell_area $macro_area [expr {$core_width * $core_height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Find the macros
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set data_macros [macros_of fakeram_256x128]
set tag_macros [macros_of fakeram7_64x28]
if {[llength $data_macros] != 2 || [llength $tag_macros] != 4} {
  error "expected 2 data and 4 tag macros, found [llength $data_macros] and [llength $tag_macros]"
}

# Tell whether a pin's fan-in reaches a port within a few cells
proc reaches_port {iterm port depth} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  if {$depth == 0} {
    return 0
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [reaches_port $input $port [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# Put first the data macro that holds record bits 127:0, written from fill_data[0]
set block [ord::get_db_block]
set first {}
foreach name $data_macros {
  if {[reaches_port [[$block findInst $name] findITerm {wd_in[0]}] {fill_data[0]} 6]} {
    lappend first $name
  }
}
if {[llength $first] != 1} {
  error "cannot tell which data macro holds record bits 127:0"
}
set data_macros [concat $first [lsearch -all -inline -not -exact $data_macros $first]]
puts "Data macros, west to east: [join $data_macros {, }]"

# Place the data macros in the west half, pin edges east
# Macro corners sit on multiples of 2.16 um in y (rows and M4 tracks) and of sites in x.
# The first macro is flush with the core's west edge; the strip east of it holds its registers.
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set middle_y [expr {($core_y0 + $core_y1) / 2.0}]
set data_master [[ord::get_db] findMaster fakeram_256x128]
set data_width [ord::dbu_to_microns [$data_master getWidth]]
set data_height [ord::dbu_to_microns [$data_master getHeight]]
set data_y [expr {floor(($middle_y - $data_height / 2.0) / 2.16) * 2.16}]
set x $core_x0
foreach name $data_macros {
  place_macro -macro_name $name -location [list $x $data_y] -orientation MY
  set x [expr {ceil(($x + $data_width + $data_macro_gap) / 0.054) * 0.054}]
}

# Stack the tag macros near the pin edge, pins west toward the logic
set tag_master [[ord::get_db] findMaster fakeram7_64x28]
set tag_width [ord::dbu_to_microns [$tag_master getWidth]]
set tag_height [ord::dbu_to_microns [$tag_master getHeight]]
set tag_pitch [expr {ceil(($tag_height + $tag_macro_gap) / 2.16) * 2.16}]
set tag_x [expr {floor(($core_x1 - $tag_edge_distance - $tag_width) / 0.054) * 0.054}]
set column [expr {3 * $tag_pitch + $tag_height}]
set y [expr {floor(($middle_y + $column / 2.0 - $tag_height) / 2.16) * 2.16}]
foreach name $tag_macros {
  place_macro -macro_name $name -location [list $tag_x $y] -orientation R0
  set y [expr {$y - $tag_pitch}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
check_macro_placement

# Cut rows around the macros and insert taps
# Rows shorter than two strap pitches are dropped, since no M5 strap may cross them.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supply_pins

# Order the signal pins along the east edge
# Lookup lanes and results take the north end, which faces the die centre in every
# orientation; the clock sits at mid height; replays, fills and control take the south half.
set north_groups {lane0_* lane1_* res_* return_credit queue_credit miss_* stat_*}
set south_groups {replay_* fill_* release_* cache_enable lookup_hold invalidate slice_reset reset_done scan_*}
set north {}
set south {}
set placed {}
foreach groups [list $north_groups $south_groups] side {north south} {
  foreach pattern $groups {
    set names {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] ne "SIGNAL" || $name eq "clk" || $name in $placed} continue
      regsub {\[[0-9]+\]$} $name {} base
      if {[string match $pattern $base]} {
        lappend names $name
      }
    }
    set names [lsort -dictionary $names]
    lappend $side {*}$names
    lappend placed {*}$names
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] eq "SIGNAL" && $name ne "clk" && $name ni $placed} {
    puts "Pin $name is in no group: placed at the south end"
    lappend south $name
  }
}

# Spread each half at whole multiples of two M4 tracks
set track 0.048
set pin_size [list 0.192 0.024]
set pin_x [expr {$die_width - [lindex $pin_size 0] / 2.0}]
set half [expr {$die_height / 2.0 - $pin_edge_margin}]
set clock_y [expr {0.012 + round(($die_height / 2.0 - 0.012) / $track) * $track}]
place_pin -pin_name clk -layer $pin_layer -location [list $pin_x $clock_y] -pin_size $pin_size -force_to_die_boundary
foreach side {north south} {
  set names [set $side]
  set count [llength $names]
  set steps [expr {max(2, int($half / ($count + 1) / $track))}]
  set pitch [expr {$steps * $track}]
  if {$count * $pitch > $half} {
    error "$count pins do not fit the $side half of the pin edge"
  }
  set direction [expr {$side eq "north" ? 1 : -1}]
  set y [expr {$clock_y + $direction * $pitch}]
  if {$side eq "north"} {
    set y [expr {$clock_y + ($count) * $pitch}]
    set direction -1
  }
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer -location [list $pin_x $y] -pin_size $pin_size -force_to_die_boundary
    set y [expr {$y + $direction * $pitch}]
  }
  puts [format "Pins, %s half: %d at %.3f um pitch" $side $count $pitch]
}

write_db $out/floorplan.odb

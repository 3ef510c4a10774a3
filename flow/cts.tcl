# Clock tree and timing repair
source $::env(FLOW_DIR)/platform.tcl
source $::env(SETTINGS)

set out $::env(LEVEL_DIR)
set reports $out/reports
set start [clock seconds]
load_corners $out/stitch.odb
read_checked_sdc $func_sdc
check_constrained
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Build the tree, by the level's own script where it has one
if {[info exists clock_tree_script]} {
  source $clock_tree_script
} else {
  # Take the SRAM clock pins off their nets
  # The tree builder would give the macros a tree of their own, clocked well ahead of the
  # registers that they talk to, so they join the register tree once it is built.
  set macro_clocks {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm $macro_clock_pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    dict set macro_clocks $inst [$iterm getNet]
    $iterm disconnect
  }
  puts "Clock pins taken off [dict size $macro_clocks] macros"

  # Build the tree
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets

  # Return the length of a point-to-point route in microns
  proc distance {first second} {
    lassign $first x0 y0
    lassign $second x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }

  proc iterm_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }

  # Find the nets of a tree that clock registers, below one root net
  proc register_leaves {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      set registers 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match CLKBUF* $master]} {
          lappend pending [[$inst findITerm Y] getNet]
        } elseif {[string match SDF* $master] || [string match DFF* $master]} {
          incr registers
        }
      }
      if {$registers} {
        lappend leaves $net
      }
    }
    return $leaves
  }

  # Hang each SRAM on the nearest register leaf of its own root
  dict for {inst root} $macro_clocks {
    set iterm [$inst findITerm $macro_clock_pin]
    set here [iterm_location $iterm]
    set best NULL
    set best_distance 1e9
    foreach leaf [register_leaves $root] {
      foreach driver [$leaf getITerms] {
        if {![$driver isOutputSignal]} continue
        set gap [distance $here [iterm_location $driver]]
        if {$gap < $best_distance} {
          set best $leaf
          set best_distance $gap
        }
      }
    }
    if {$best eq "NULL"} {
      set best $root
    }
    $iterm connect $best
    puts [format "Macro %s clock on %s, %.1f um from its driver" [$inst getName] [$best getName] $best_distance]
  }
}

# Legalize the tree buffers
detailed_placement
check_placement -verbose

# Stitch the chains again by clock leaf where the level asks for it
if {[info exists scan_restitch_script]} {
  source $scan_restitch_script
  check_placement -verbose
}

# Read the constraints again against the built tree
# The port budgets count from the registers' mean clock arrival, which needs the tree.
set ::clock_tree_built 1
read_checked_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_timing_reports $reports cts_before_repair
sta::redirect_file_begin $reports/cts.clock.rpt
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_min_period
sta::redirect_file_end

# Repair setup, then hold at both corners, then setup again
# Free scan_en while repairing, so that shift paths from QN to SI get hold buffers.
# The enable's own tree is left out, because sign-off holds it constant in every mode
# and it has the whole shift cycle to settle.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent
# Let hold repair take the level's delay cells
# Repair prunes delay cells from its buffer list unless pruning is off.
if {[info exists hold_cells]} {
  unset_dont_use $hold_cells
  set_opt_config -disable_buffer_pruning true
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
if {[info exists hold_cells]} {
  set_opt_config -disable_buffer_pruning false
  set_dont_use $hold_cells
}
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent
puts [format "Worst hold with scan_en free: %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
check_placement -verbose

# Check and save
global_connect
check_supply_pins
estimate_parasitics -placement
check_constrained
write_timing_reports $reports cts
sta::redirect_file_begin $reports/cts.area.rpt
report_design_area
report_cell_usage -verbose
sta::redirect_file_end
report_design_area
puts [format "Clock tree and repair took %d s" [expr {[clock seconds] - $start}]]

write_db $out/cts.odb

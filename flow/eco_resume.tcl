# Resume the ECO at its last steps, on its saved route and SPEF
# The ECO writes its routed database before extraction and its SPEF after it, so a run
# that stopped in its swaps (flow/eco_swaps.tcl) can take them up again from those two
# files, in a session that reads them as the ECO's own session had them.
source $::env(FLOW_DIR)/platform.tcl
source $::env(SETTINGS)
source $::env(FLOW_DIR)/repair_procs.tcl

set out $::env(LEVEL_DIR)
set reports $out/reports
set start [clock seconds]
set tag [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "eco"}]
# The settings that the ECO's own session changes before its swaps
if {[info exists eco_round_$tag]} {
  dict for {name value} [set eco_round_$tag] {
    if {$value eq ""} {
      unset -nocomplain $name
    } else {
      set $name $value
    }
  }
}
if {[info exists eco_repair_tns_percent]} {
  set repair_tns_percent $eco_repair_tns_percent
}
foreach file [list $out/$tag.odb $out/$tag.spef] {
  if {![file readable $file]} {
    error "cannot resume the ECO without $file"
  }
}
load_corners $out/$tag.odb
set block [ord::get_db_block]
foreach corner $::session_corners {
  read_spef -corner $corner $out/$tag.spef
}
set ::clock_tree_built 1
read_checked_sdc $func_sdc
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
if {[info exists eco_changed_net_parasitics]} {
  est::set_parasitics_src $eco_changed_net_parasitics
}
set_case_analysis 0 [get_ports scan_en]
# Give the global router the saved global routes, as the ECO's own session has them
# A swap marks its cell's nets for the global router, which stopped this session with
# signal 11 (in GlobalRouter::addDirtyNet) while it held no routes.
global_route -start_incremental
global_route -end_incremental
source $::env(FLOW_DIR)/eco_swaps.tcl

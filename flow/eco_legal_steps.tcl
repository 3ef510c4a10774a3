# ECO steps timed at legal places
# Sourced by flow/eco.tcl where the level sets eco_legal_steps. Each step of the ECO
# (clock, design, hold, setup) puts its new cells where it wants them, and the
# legalizer can move them far: in release 1.0's top ECO it moved 1,100 cells by up
# to 74.2 um, and a delay cell 15.7 um from its register cost a request path 99 ps
# at SS (sign-off -83.4 ps). A first try that legalized once after the repair read
# hold at SS from +7.7 ps to -28.4 ps, since clock buffers moved and their sinks'
# arrivals with them. Here each step's cells are legalized before the next step,
# and the moved cells' nets are estimated again, so that each repair sees the
# places that the route will get. After the setup step, one more round of hold and
# setup repair is legalized in the same way.

set legal_snapshot [cell_snapshot $block]

proc legal_step {name} {
  global block legal_snapshot reports tag
  set unlegal [cell_snapshot $block]
  legalize_changed $block $legal_snapshot
  mark_moved_nets $block $unlegal
  write_timing_reports $reports ${tag}_${name}_legal "extracted, with new nets estimated at legal places"
  set legal_snapshot [cell_snapshot $block]
  if {$name ne "setup"} {
    return
  }
  global eco_hold_cells eco_hold_margin eco_hold_setup_guard eco_hold_passes
  if {[info exists eco_hold_cells]} {
    hold_cells_at_pins $eco_hold_margin $eco_hold_setup_guard $eco_hold_cells $eco_hold_passes
  }
  repair_setup_keeping_port_buffers -skip_buffer_removal
  set unlegal [cell_snapshot $block]
  legalize_changed $block $legal_snapshot
  mark_moved_nets $block $unlegal
  write_timing_reports $reports ${tag}_again_legal "extracted, with new nets estimated at legal places"
  set legal_snapshot [cell_snapshot $block]
}

# Hold-buffer area

set database [expr {[info exists env(DATABASE)] ? $env(DATABASE) : ""}]
set bar [expr {[info exists env(BAR)] ? $env(BAR) : 8.0}]
if {$database eq "" || ![file readable $database]} {
  puts "FAIL cannot read database '$database'"
  exit 1
}
read_db $database

# Count hold buffers by name
# repair_timing -hold names each buffer it inserts hold<N>, and the ECO stages name
# their delay cells at failing hold pins <stage>_hold_<N>, so the name is the only
# mark left on a saved database.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(\w+_)?hold_?[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
if {$cell_area == 0.0} {
  puts "FAIL no standard cells in $database"
  exit 1
}

set share [expr {100.0 * $hold_area / $cell_area}]
set passed [expr {$share < $bar}]
puts [format "%s hold-buffer area %.2f%% (%d buffers, %.1f of %.1f um2), bar under %.1f%%" \
  [expr {$passed ? "PASS" : "FAIL"}] $share $hold_count $hold_area $cell_area $bar]
exit [expr {!$passed}]

# SLVT share

set database [expr {[info exists env(DATABASE)] ? $env(DATABASE) : ""}]
set bar [expr {[info exists env(BAR)] ? $env(BAR) : 25.0}]
if {$database eq "" || ![file readable $database]} {
  puts "FAIL cannot read database '$database'"
  exit 1
}
read_db $database

# Count standard cells by threshold
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  puts "FAIL no standard cells in $database"
  exit 1
}

set share [expr {100.0 * $slvt / $cells}]
set passed [expr {$share <= $bar}]
puts [format "%s SLVT share %.1f%% (%d of %d cells), bar at most %.1f%%" \
  [expr {$passed ? "PASS" : "FAIL"}] $share $slvt $cells $bar]
exit [expr {!$passed}]

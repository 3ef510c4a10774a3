# Abstract read-back check

# Read the kit's technology and cells, then the view alone
set platform_dir $::env(PLATFORM_DIR)
set lef $::env(VIEW_LEF)
set design $::env(DESIGN)
set def $::env(LEVEL_DEF)
puts "Reading $lef after the kit's technology and cell LEFs"
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
if {[catch {read_lef $lef} message]} {
  puts "FAIL reading $lef: $message"
  exit 1
}

# Take the outline and pin count from the level's final DEF
# The header and pin section lie ahead of the nets, so reading stops at the pins.
set channel [open $def]
set die {}
set pin_count -1
while {[gets $channel line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> def_units]} continue
  if {[regexp {^DIEAREA \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $line -> x0 y0 x1 y1]} {
    set die [list [expr {($x1 - $x0) / double($def_units)}] [expr {($y1 - $y0) / double($def_units)}]]
  }
  if {[regexp {^PINS ([0-9]+)} $line -> pin_count]} break
}
close $channel
if {$die eq "" || $pin_count < 0} {
  puts "FAIL no DIEAREA or PINS section in $def"
  exit 1
}

# Compare the macro with the level
set failures 0
proc expect {name found wanted} {
  global failures
  set passed [expr {$found eq $wanted}]
  puts [format "%s %-10s %s, expected %s" [expr {$passed ? "PASS" : "FAIL"}] $name $found $wanted]
  incr failures [expr {!$passed}]
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  puts "FAIL $lef defines no macro $design"
  exit 1
}
expect class [$master getType] BLOCK
expect width [format %.3f [ord::dbu_to_microns [$master getWidth]]] [format %.3f [lindex $die 0]]
expect height [format %.3f [ord::dbu_to_microns [$master getHeight]]] [format %.3f [lindex $die 1]]
expect pins [llength [$master getMTerms]] $pin_count

# Stop on a pin without a shape
set bare {}
foreach mterm [$master getMTerms] {
  set shapes 0
  foreach mpin [$mterm getMPins] {
    incr shapes [llength [$mpin getGeometry]]
  }
  if {$shapes == 0} {
    lappend bare [$mterm getName]
  }
}
expect "bare pins" [llength $bare] 0
if {[llength $bare]} {
  puts "Pins without a shape: [lrange $bare 0 9]"
}
set obstructions [llength [$master getObstructions]]
puts "INFO $obstructions obstruction shapes"
if {$obstructions == 0} {
  puts "FAIL $lef has no obstruction"
  incr failures
}
if {$failures} {
  puts "FAIL $lef: $failures items differ from the level"
  exit 1
}
puts "PASS $lef reads back as the macro $design"

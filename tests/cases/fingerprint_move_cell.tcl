# One standard cell moved by one site

read_db $::env(FINGERPRINT_ODB)
set block [ord::get_db_block]

# take the first logic cell by name, so that every run moves the same one
set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
    lappend names [$inst getName]
  }
}
if {[llength $names] == 0} {
  puts "fingerprint_move_cell: ERROR no placed logic cell"
  exit 1
}
set inst [$block findInst [lindex [lsort $names] 0]]
set master [$inst getMaster]

# move it right by the width of its site
set step [[$master getSite] getWidth]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + $step}] $y
puts "fingerprint_move_cell: moved [$inst getName] ([$master getName]) from $x $y to [expr {$x + $step}] $y"

write_db $::env(FINGERPRINT_OUT)

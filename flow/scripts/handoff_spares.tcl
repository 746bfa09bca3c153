# Spare cell list of the routed block
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

file mkdir $::env(HANDOFF_DIR)
set list [open $::env(HANDOFF_DIR)/rseq_spares.txt w]
puts $list "# Spare cells of rseq, written from the routed block by flow/scripts/handoff_spares.tcl"
puts $list "# Inputs are tied low by the group's tie cell, outputs are open, and the flops"
puts $list "# sit on a leaf clock net and in no scan chain. Locations are cell centres in um."
puts $list "# instance cell x y region"
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_([a-z]+)_\d+_} $name -> region]} continue
  set box [$inst getBBox]
  puts $list [format "%s %s %.3f %.3f %s" $name [[$inst getMaster] getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $region]
  incr count
}
close $list
if {!$count} {
  utl::error FLW 974 "no spare cells in $::env(RESULTS_DIR)/6_final.odb"
}
utl::info FLW 975 "$count spare cells listed"

# Damage to a copy of the placed block, in memory only
set block [ord::get_db_block]

# A bank turned R180 and moved off the site grid
foreach inst [$block getInsts] {
  if {[string match *g_bank*0*u_state.u_macro [$inst getName]]} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setLocation [expr {[lindex $location 0] + 7}] [lindex $location 1]
  }
}

# An epoch buffer without its halo
foreach inst [$block getInsts] {
  if {[string match *g_lane*3*u_ring.u_macro [$inst getName]]} {
    odb::dbBox_destroy [$inst getHalo]
  }
}

# An ingress pin moved to the north edge
set die [$block getDieArea]
foreach bpin [[$block findBTerm {ing_data[5]}] getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set x [expr {([$die xMin] + [$die xMax]) / 2}]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer [expr {$x - 12}] [expr {[$die yMax] - 48}] [expr {$x + 12}] [$die yMax]
}

# A chain cut at one flop
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

# Spare cell groups for metal-only changes
# Groups go where the registers are, after global placement. Each group is
# placed so that every register of the block lies within the radius of one,
# with a smaller radius in the control units. Legal placement follows in the
# next step. Every spare is dont_touch, so no repair resizes or removes it.
# The flow sources this file inside a proc, and the procs below read these
# tables as globals.
global region_of_unit keepouts bin bins registers
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Group contents
# The kit has no two-input multiplexer, so AO22 with the group's inverter on
# the select stands in for one.
set group_cells {
  SDFHx1_ASAP7_75t_L flop 2
  INVx1_ASAP7_75t_L inv 2
  BUFx2_ASAP7_75t_L buf 1
  NAND2x1_ASAP7_75t_L nand2 1
  NOR2x1_ASAP7_75t_L nor2 1
  AO21x1_ASAP7_75t_L ao21 1
  OA21x2_ASAP7_75t_L oa21 1
  XOR2x2_ASAP7_75t_L xor2 1
  AO22x1_ASAP7_75t_L mux2 1
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

# Regions by unit
set region_of_unit {
  g_lane ingress
  u_tree merge
  u_engine engine
  u_sequencer sequencer
  u_admission sequencer
  u_timebase sequencer
  u_csr registers
  u_axi registers
  u_mbist bist
}
set control_regions $::env(SPARE_CONTROL_REGIONS)

proc unit_region {name} {
  set name [string map {\\ {}} $name]
  regexp {^[^.\[]+} $name unit
  if {[dict exists $::region_of_unit $unit]} { return [dict get $::region_of_unit $unit] }
  return top
}

source [file dirname [info script]]/clock_port.tcl

# Macro channels
# No group goes within SPARE_CHANNEL of a macro, where it would narrow the
# routing channels beside the macros.
set channel [expr {round($::env(SPARE_CHANNEL) * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $channel}] [expr {[$box yMin] - $channel}] \
    [expr {[$box xMax] + $channel}] [expr {[$box yMax] + $channel}]]
}
proc in_channel {x y} {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}

# Registers
set bin [expr {5 * $dbu}]
set registers {}
set bins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set region [unit_region [$inst getName]]
  set radius [expr {$region in $control_regions ? $::env(SPARE_CONTROL_RADIUS) : $::env(SPARE_RADIUS)}]
  set index [llength $registers]
  lappend registers [list $x $y [expr {$radius * $dbu}] $region [clock_port [$inst findITerm CLK]]]
  dict lappend bins [expr {$x / $bin}],[expr {$y / $bin}] $index
}
set covered [lrepeat [llength $registers] 0]

proc near {x y radius} {
  set found {}
  set reach [expr {$radius / $::bin + 1}]
  set column [expr {$x / $::bin}]
  set row [expr {$y / $::bin}]
  for {set i [expr {$column - $reach}]} {$i <= $column + $reach} {incr i} {
    for {set j [expr {$row - $reach}]} {$j <= $row + $reach} {incr j} {
      if {![dict exists $::bins $i,$j]} continue
      foreach index [dict get $::bins $i,$j] {
        lassign [lindex $::registers $index] rx ry
        if {hypot($rx - $x, $ry - $y) <= $radius} { lappend found $index }
      }
    }
  }
  return $found
}

# Group sites
# Greedy cover, one region after the other and control first: each
# uncovered register in turn gets a group on the register of its own region
# near it that reaches the most uncovered registers, away from the macro
# channels where possible.
set sites {}
set order {}
for {set index 0} {$index < [llength $registers]} {incr index} {
  lassign [lindex $registers $index] x y
  lappend order [list $index [expr {($y / $bin) * 100000000 + $x}]]
}
set order [lsort -integer -index 1 $order]
foreach pass_region {bist registers sequencer engine merge ingress top} {
  foreach entry $order {
    set seed [lindex $entry 0]
    if {[lindex $covered $seed]} continue
    lassign [lindex $registers $seed] x y radius region
    if {$region ne $pass_region} continue
    set best ""
    set best_count -1
    foreach candidate [near $x $y $radius] {
      lassign [lindex $registers $candidate] cx cy - candidate_region
      if {$candidate_region ne $region || [in_channel $cx $cy]} continue
      set count 0
      foreach index [near $cx $cy $radius] {
        if {![lindex $covered $index]} { incr count }
      }
      if {$count > $best_count} {
        set best_count $count
        set best [list $cx $cy]
      }
    }
    if {$best eq ""} { set best [list $x $y] }
    lassign $best cx cy
    set clocks {}
    foreach index [near $cx $cy $radius] {
      lassign [lindex $registers $index] rx ry rradius - clock
      if {hypot($rx - $cx, $ry - $cy) <= $rradius} { lset covered $index 1 }
      if {$clock ne ""} { dict incr clocks $clock }
    }
    set clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $clocks] 0]
    lappend sites [list $cx $cy $region $clock]
  }
}

# Groups
# Cells are laid side by side on two rows about the site and made legal by
# detailed placement. The flops go on the clock port net of the registers
# around them, so the tree builder takes them in as sinks and a change needs
# no clock wiring. They take dont_touch only after the tree, because the
# tree builder can't connect a dont_touch cell.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set counts {}
set spare_area 0
set number 0
foreach site $sites {
  lassign $site cx cy region clock
  set name spare_${region}_$number
  set tie [odb::dbInst_create $block $tie_master ${name}_tie]
  set tie_net [odb::dbNet_create $block ${name}_low]
  [$tie findITerm L] connect $tie_net
  set members [list $tie]
  foreach {master_name kind count} $group_cells {
    set master [$db findMaster $master_name]
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block $master ${name}_${kind}_$k]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
        $iterm connect $tie_net
      }
      if {$kind eq "flop"} {
        set clock_term [$block findBTerm $clock]
        if {$clock eq "" || $clock_term eq "NULL"} {
          utl::error FLW 972 "no clock port for the flops of $name"
        }
        [$inst findITerm CLK] connect [$clock_term getNet]
      }
      lappend members $inst
      dict incr counts $region,$master_name
    }
  }
  set width 0
  foreach inst $members { incr width [[$inst getMaster] getWidth] }
  set x [expr {$cx - $width / 4}]
  set start $x
  set y [expr {$cy - $row_height}]
  foreach inst $members {
    set master [$inst getMaster]
    if {$x - $start + [$master getWidth] > $width / 2 + $row_height} {
      set x $start
      incr y $row_height
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [$master getWidth]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  incr number
}

set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
utl::info FLW 970 [format "%d spare groups, %.1f um2 of spares, %.2f%% of %.1f um2 standard-cell area" \
  $number $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
foreach key [lsort [dict keys $counts]] {
  utl::info FLW 971 "spares [string map {, { }} $key] [dict get $counts $key]"
}

# Supplies, then dont_touch
# global_connect skips dont_touch cells, so the spares take their supply pins
# first. The flops wait for the tree.
source [file dirname [info script]]/supply_connect.tcl
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match spare_*_flop_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
}

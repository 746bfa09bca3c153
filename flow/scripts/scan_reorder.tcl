# Scan order from the clock tree

# The chains of each min-cut region keep their lengths and share the
# region's flops out again. The flops are grouped by the cell that drives
# their clock pin (a leaf buffer or a clock gate), each group is shifted
# through in one run, and the groups follow each other by wire length and by
# the hold that a hop between them loses. A hop inside one group sees almost
# no skew and needs no delay cell.
set block [ord::get_db_block]
set ::scan_units [$block getDbUnitsPerMicron]
set skew_weight $::env(SCAN_REORDER_SKEW_WEIGHT)

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc scan_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Output net of a chain element, seen through the buffers that placement
# repair may have put on a flop's QN net
proc scan_source {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} { return [list flop $inst] }
    if {![string match BUF* [[$inst getMaster] getName]]} { return {} }
    lappend ::scan_buffers $inst
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return {} }
  }
  return {}
}

# Load on the last flop's QN net that leads to the scan output port
# This is the port itself or the first of the buffers in front of it that
# serve the port alone. A buffer that also drives functional loads stays on
# its flop, because moving it would give those loads another flop's data.
proc scan_tail {bterm} {
  set load $bterm
  set net [$bterm getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return $load }
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$loads != 1} { return $load }
    set load [$inst findITerm A]
    set net [$load getNet]
  }
}

# Driver of every functional load
# The new order may change only scan inputs, the scan output ports and the
# buffers that serve those ports alone. Any other load whose driver changes
# stops the stage.
proc scan_functional_drivers {} {
  set drivers {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set driver [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
      dict set drivers [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $driver
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && ![string match scan_out* [$bterm getName]]} {
        dict set drivers [$bterm getName] $driver
      }
    }
  }
  return $drivers
}
set functional_before [scan_functional_drivers]

# Chains as stitched
set ::scan_buffers {}
set head_nets {}
set tail_loads {}
set next {}
set heads {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} { utl::error FLW 940 "[$inst getName] has no scan input" }
  set source [scan_source $net]
  switch [lindex $source 0] {
    port { dict set heads [lindex $source 1] $inst }
    flop {
      set previous [[lindex $source 1] getName]
      if {[dict exists $next $previous]} {
        utl::error FLW 941 "$previous feeds two scan inputs"
      }
      dict set next $previous $inst
    }
    default { utl::error FLW 942 "scan input of [$inst getName] comes from no flop or port" }
  }
}

set chains {}
for {set chain 0} {[dict exists $heads "scan_in\[$chain\]"]} {incr chain} {
  set order {}
  set inst [dict get $heads "scan_in\[$chain\]"]
  while {1} {
    lappend order $inst
    if {![dict exists $next [$inst getName]]} break
    set inst [dict get $next [$inst getName]]
    if {[llength $order] > $::env(SCAN_CHAIN_MAX)} {
      utl::error FLW 943 "chain $chain is longer than $::env(SCAN_CHAIN_MAX) flops or has a loop"
    }
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tail [scan_source [$scan_out getNet]]
  if {[lindex $tail 0] ne "flop" || [lindex $tail 1] ne [lindex $order end]} {
    utl::error FLW 944 "scan_out\[$chain\] is not driven by the last flop of its chain"
  }
  lappend chains $order
  lappend head_nets [[[lindex $order 0] findITerm SI] getNet]
  lappend tail_loads [scan_tail $scan_out]
}
if {[llength $chains] != $::env(SCAN_CHAINS) || [dict size $heads] != $::env(SCAN_CHAINS)} {
  utl::error FLW 945 "found [llength $chains] chains and [dict size $heads] chain heads, not $::env(SCAN_CHAINS)"
}

# Clock arrival and leaf of each flop
# The early arrival is the fast corner's, which hold repair works against.
estimate_parasitics -placement
set ::scan_flop_data {}
foreach order $chains {
  foreach inst $order {
    set name [$inst getName]
    set clock_net [[$inst findITerm CLK] getNet]
    set driver ""
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
    }
    set arrival [get_property [sta::find_pin $name/CLK] arrival_min_rise]
    if {$driver eq "" || ![string is double -strict $arrival]} {
      utl::error FLW 946 "$name has no clock driver or arrival"
    }
    dict set ::scan_flop_data $name [list $driver $arrival [scan_center $inst]]
  }
}

# Tree above each leaf
# A hop between leaves loses hold by its skew and by the late derate on the
# capture clock below the cell where the two clock paths part, which
# common-path pessimism removal does not give back. The loss is taken as the
# skew plus 10.5% of the capture side below that cell (the 1.05 late and
# 0.95 early derates of the constraints).
proc scan_clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc scan_ancestors {leaf} {
  set block [ord::get_db_block]
  set ancestors {}
  set inst [$block findInst $leaf]
  for {set depth 0} {$depth < 32 && $inst ne "NULL"} {incr depth} {
    set output [scan_clock_output $inst]
    lappend ancestors [$inst getName] [get_property [sta::find_pin [$inst getName]/[[$output getMTerm] getName]] arrival_min_rise]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set parent NULL
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set parent [$iterm getInst] }
    }
    set inst $parent
  }
  return $ancestors
}

set ::scan_tree {}
dict for {name data} $::scan_flop_data {
  set leaf [lindex $data 0]
  if {![dict exists $::scan_tree $leaf]} {
    dict set ::scan_tree $leaf [scan_ancestors $leaf]
  }
}

proc scan_loss {launch_leaf launch_arrival capture_leaf capture_arrival} {
  set common ""
  set launch_tree [dict get $::scan_tree $launch_leaf]
  foreach {name arrival} [dict get $::scan_tree $capture_leaf] {
    if {[dict exists $launch_tree $name]} {
      set common $arrival
      break
    }
  }
  if {$common eq ""} { set common 0.0 }
  expr {$capture_arrival - $launch_arrival + 0.105 * max(0.0, $capture_arrival - $common)}
}

proc scan_hops {head order} {
  set crossing 0
  set negative 0.0
  set length [scan_distance $head [lindex [dict get $::scan_flop_data [[lindex $order 0] getName]] 2]]
  for {set index 1} {$index < [llength $order]} {incr index} {
    lassign [dict get $::scan_flop_data [[lindex $order [expr {$index - 1}]] getName]] launch_leaf launch_arrival launch_xy
    lassign [dict get $::scan_flop_data [[lindex $order $index] getName]] capture_leaf capture_arrival capture_xy
    set length [expr {$length + [scan_distance $launch_xy $capture_xy]}]
    if {$launch_leaf ne $capture_leaf} {
      incr crossing
      set negative [expr {$negative + max(0.0, [scan_loss $launch_leaf $launch_arrival $capture_leaf $capture_arrival])}]
    }
  }
  list $crossing $negative $length
}

# New order of each chain
# Inside a leaf group the path goes to the nearest flop. The next group is the
# one whose nearest flop costs least, counting 1 um of wire for each um of
# distance and skew_weight um for each ps by which its clock arrives after the
# group just left.
proc scan_order {head order weight} {
  set groups {}
  foreach inst $order {
    dict lappend groups [lindex [dict get $::scan_flop_data [$inst getName]] 0] $inst
  }
  set result {}
  set position $head
  set group ""
  set group_arrival 0.0
  while {[dict size $groups]} {
    set best ""
    set best_cost inf
    dict for {candidate members} $groups {
      set candidate_arrival [lindex [dict get $::scan_flop_data [[lindex $members 0] getName]] 1]
      foreach inst $members {
        set cost [expr {[scan_distance $position [lindex [dict get $::scan_flop_data [$inst getName]] 2]] / double($::scan_units)}]
        if {$group ne ""} {
          set cost [expr {$cost + $weight * max(0.0, [scan_loss $group $group_arrival $candidate $candidate_arrival])}]
        }
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $candidate $inst]
        }
      }
    }
    lassign $best group inst
    set members [dict get $groups $group]
    dict unset groups $group
    set group_arrival [lindex [dict get $::scan_flop_data [$inst getName]] 1]
    while {1} {
      lappend result $inst
      set position [lindex [dict get $::scan_flop_data [$inst getName]] 2]
      set members [lsearch -all -inline -not -exact $members $inst]
      if {![llength $members]} break
      set inst ""
      set nearest inf
      foreach member $members {
        set distance [scan_distance $position [lindex [dict get $::scan_flop_data [$member getName]] 2]]
        if {$distance < $nearest} {
          set nearest $distance
          set inst $member
        }
      }
    }
  }
  return $result
}

proc scan_port_xy {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Regions of the chains
# The chains of one min-cut region share its flops out again: one path runs
# through all of them and is cut into the chains' own lengths, so that a leaf
# group split between two chains of the region comes together.
set regions_path $::env(RESULTS_DIR)/scan_region_flops.txt
set regions_file [open $regions_path]
set flop_region {}
while {[gets $regions_file line] >= 0} {
  if {![regexp {^region (\d+) (\S+) (.*)$} $line -> region port names]} {
    utl::error FLW 954 "unparsed line in $regions_path: [string range $line 0 80]"
  }
  foreach name [split $names " "] {
    dict set flop_region $name $region
  }
}
close $regions_file
set region_chains {}
set chain 0
foreach order $chains {
  set found [lsort -unique [lmap inst $order {
    if {![dict exists $flop_region [$inst getName]]} {
      utl::error FLW 955 "[$inst getName] of chain $chain is in no region of $regions_path"
    }
    dict get $flop_region [$inst getName]
  }]]
  if {[llength $found] != 1} {
    utl::error FLW 956 "chain $chain has flops of regions $found"
  }
  dict lappend region_chains [lindex $found 0] $chain
  incr chain
}

set ordered [lrepeat [llength $chains] {}]
dict for {region members} $region_chains {
  set members [lsort -integer $members]
  set flops {}
  foreach chain $members {
    lappend flops {*}[lindex $chains $chain]
  }
  set path [scan_order [scan_port_xy "scan_in\[[lindex $members 0]\]"] $flops $skew_weight]
  if {[llength $path] != [llength $flops] || [llength [lsort -unique $path]] != [llength $flops]} {
    utl::error FLW 947 "region $region lost flops in its new order"
  }
  set start 0
  foreach chain $members {
    set length [llength [lindex $chains $chain]]
    lset ordered $chain [lrange $path $start [expr {$start + $length - 1}]]
    incr start $length
  }
}

set before {0 0.0 0}
set after {0 0.0 0}
set chain 0
foreach order $chains new $ordered {
  set head [scan_port_xy "scan_in\[$chain\]"]
  foreach {total} {before after} {list} [list $order $new] {
    lassign [scan_hops $head $list] crossing negative length
    lassign [set $total] sum_crossing sum_negative sum_length
    set $total [list [expr {$sum_crossing + $crossing}] [expr {$sum_negative + $negative}] [expr {$sum_length + $length}]]
  }
  incr chain
}
foreach {label figures} [list "as stitched" $before "from the tree" $after] {
  lassign $figures crossing negative length
  utl::info FLW 948 [format "scan order %s: %d hops across leaves, %.0f ps of hold lost on them, %.0f um of scan path" \
    $label $crossing $negative [expr {$length / double($::scan_units)}]]
}

# Chain clocks as stitched
set chains_path $::env(RESULTS_DIR)/scan_chains.txt
set chains_file [open $chains_path]
set clocks {}
set listed 0
while {[gets $chains_file line] >= 0} {
  if {[regexp {^chain (\d+) clock (\S+) length (\d+) } $line -> chain port length]} {
    dict set clocks $chain $port
    if {$length != [llength [lindex $chains $chain]]} {
      utl::error FLW 949 "chain $chain has [llength [lindex $chains $chain]] flops, $chains_path says $length"
    }
  } elseif {[regexp {^  \S+ [01]$} $line]} {
    incr listed
  } else {
    utl::error FLW 950 "unparsed line in $chains_path: $line"
  }
}
close $chains_file
if {$listed != [dict size $::scan_flop_data] || [dict size $clocks] != [llength $chains]} {
  utl::error FLW 951 "$chains_path lists $listed flops in [dict size $clocks] chains, the block has [dict size $::scan_flop_data] in [llength $chains]"
}

# Stitching in the new order
proc scan_output {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} { utl::error FLW 952 "[$inst getName] has no QN net" }
  return $net
}

set report [open $chains_path w]
set chain 0
foreach order $ordered {
  set previous [lindex $head_nets $chain]
  puts $report "chain $chain clock [dict get $clocks $chain] length [llength $order] in scan_in\[$chain\] out scan_out\[$chain\]"
  set inverted 0
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [scan_output $inst]
    set inverted [expr {!$inverted}]
    puts $report "  [$inst getName] $inverted"
  }
  set tail [lindex $tail_loads $chain]
  $tail disconnect
  $tail connect $previous
  incr chain
}
close $report

set functional_after [scan_functional_drivers]
proc scan_port_only {inst} {
  set net [[$inst findITerm Y] getNet]
  set bterms [$net getBTerms]
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$loads == 0} {
    return [expr {[llength $bterms] == 1 && [string match scan_out* [[lindex $bterms 0] getName]]}]
  }
  if {$loads != 1 || [llength $bterms]} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set next [$iterm getInst]
      if {![string match BUF* [[$next getMaster] getName]]} { return 0 }
      return [scan_port_only $next]
    }
  }
  return 0
}
foreach tail $tail_loads {
  if {[string match *dbITerm* $tail] && [scan_port_only [$tail getInst]]} {
    dict unset functional_before [[$tail getInst] getName]/[[$tail getMTerm] getName]
  }
}
set changed 0
dict for {load driver} $functional_before {
  if {![dict exists $functional_after $load] || [dict get $functional_after $load] ne $driver} {
    if {$changed < 10} {
      utl::warn FLW 957 "functional load $load changed its driver from $driver"
    }
    incr changed
  }
}
if {$changed} {
  utl::error FLW 958 "the new scan order changed the drivers of $changed functional loads"
}

# Buffers left without a load
# Placement repair buffered some long scan hops. Those buffers that fed only
# a scan input drive nothing now.
foreach inst [lsort -unique $::scan_buffers] {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  if {[llength [$net getITerms]] == 1 && [$net getSigType] eq "SIGNAL"} {
    utl::info FLW 953 "[$inst getName] drives nothing after the new scan order and goes"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# Parasitics of the new scan nets
estimate_parasitics -placement

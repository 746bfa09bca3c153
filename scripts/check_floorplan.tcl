# Floorplan and scan targets of the placed block
set failures 0
proc result {ok name detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# Flow settings
set settings {}
set config [open $::env(CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
proc setting {name} {
  if {![dict exists $::settings $name]} {
    result 0 settings "$name is not set"
    return ""
  }
  return [dict get $::settings $name]
}

set utilization [setting FLOORPLAN_UTILIZATION]
result [expr {$utilization == 52}] settings "starting utilization $utilization%, target 52%"
set aspect [setting FLOORPLAN_ASPECT]
result [expr {$aspect >= 1.0 && $aspect <= 1.4}] settings "aspect $aspect, target 1 to 1.4"
set top_layer [setting MAX_ROUTING_LAYER]
set bottom_layer [setting MIN_ROUTING_LAYER]
result [expr {$top_layer eq "M7" && [regexp {^M[1-7]$} $bottom_layer]}] settings "routing $bottom_layer to $top_layer, target M1 to M7"
set chain_count [setting SCAN_CHAINS]
set chain_length [setting SCAN_CHAIN_MAX]
result [expr {$chain_count ne "" && $chain_count <= 40 && $chain_length ne "" && $chain_length <= 400}] settings \
  "$chain_count chains of at most $chain_length flops, target 40 and 400"

# Starting utilization
# Measured on the floorplan, before taps, with the scan flops in.
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(FLOORPLAN)
set block [[$floorplan getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set core [$block getCoreArea]
set measured [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
result [expr {abs($measured - 52) <= 1.0}] utilization [format "%.2f%% at the floorplan, target 52%% within 1 point" $measured]

# Placed design
read_db $::env(DESIGN)
if {[info exists ::env(DAMAGE)]} {
  puts "damaged by $::env(DAMAGE)"
  source $::env(DAMAGE)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Outline
set width [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]
set ratio [expr {$height / $width}]
result [expr {$ratio >= 1.0 && $ratio <= 1.4}] outline [format "core %.3f x %.3f um, height over width %.3f" $width $height $ratio]

# Macros
# R0 or MY, on the row and site grid, inside the core, apart from each other,
# with a halo and no rows under it.
set site_width 0
set row_height 0
foreach row [$block getRows] {
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  break
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
result [expr {[llength $macros] == 17}] macros "[llength $macros] SRAM macros, 17 expected"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  result [expr {$orient in {R0 MY}}] macros "$name orientation $orient"
  result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] macros "$name status [$inst getPlacementStatus]"
  set dx [expr {[$box xMin] - [$core xMin]}]
  set dy [expr {[$box yMin] - [$core yMin]}]
  result [expr {$dx % $site_width == 0 && $dy % $row_height == 0}] macros "$name on the placement grid"
  result [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] macros "$name inside the core"
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    result 0 keepout "$name has no halo"
    continue
  }
  set keep_x0 [expr {[$box xMin] - [$halo xMin]}]
  set keep_y0 [expr {[$box yMin] - [$halo yMin]}]
  set keep_x1 [expr {[$box xMax] + [$halo xMax]}]
  set keep_y1 [expr {[$box yMax] + [$halo yMax]}]
  result [expr {[$halo xMin] > 0 && [$halo yMin] > 0 && [$halo xMax] > 0 && [$halo yMax] > 0}] keepout \
    [format "%s halo %.3f %.3f %.3f %.3f um" $name [expr {[$halo xMin] / double($dbu)}] [expr {[$halo yMin] / double($dbu)}] [expr {[$halo xMax] / double($dbu)}] [expr {[$halo yMax] / double($dbu)}]]
  set rows_under 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $keep_x1 && $keep_x0 < [$row_box xMax] && [$row_box yMin] < $keep_y1 && $keep_y0 < [$row_box yMax]} {
      incr rows_under
    }
  }
  result [expr {$rows_under == 0}] keepout "$name has $rows_under rows under it or its halo"
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax] && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
      result 0 macros "$name overlaps [$other getName]"
    }
  }
}

# Pin sides
# Ingress by lane eighths of the west edge, clocks within 5 um of the south
# middle.
proc pin_side {bterm} {
  global die
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {![regexp {^M([0-9])$} $layer -> level] || $level > 7} { return "layer $layer" }
      if {[$box xMin] <= [$die xMin]} { return west }
      if {[$box xMax] >= [$die xMax]} { return east }
      if {[$box yMin] <= [$die yMin]} { return south }
      if {[$box yMax] >= [$die yMax]} { return north }
    }
  }
  return unplaced
}
set die_height [expr {[$die dy] / double($dbu)}]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -glob $name {
    ing_* { set side west }
    egr_* { set side east }
    time_base* - axi_* - clk - aclk - rst_n { set side south }
    scan_* - test_mode - bist_* { set side north }
    default { set side unknown }
  }
  set found [pin_side $bterm]
  incr checked
  if {$found ne $side} {
    lappend misplaced "$name $found"
    continue
  }
  set location [$bterm getFirstPinLocation]
  set x [expr {[lindex $location 1] / double($dbu)}]
  set y [expr {[lindex $location 2] / double($dbu)}]
  if {[regexp {^ing_(valid|ready)\[(\d+)\]$} $name -> kind bit] || [regexp {^ing_data\[(\d+)\]$} $name -> bit]} {
    set lane [expr {[string match ing_data* $name] ? $bit / 64 : $bit}]
    if {$y < $lane * $die_height / 8 || $y > ($lane + 1) * $die_height / 8} {
      lappend misplaced "$name outside lane $lane's eighth"
    }
  }
  if {$name in {clk aclk} && abs($x - $die_middle) > 5.0} {
    lappend misplaced "$name [format %.1f $x] um, middle [format %.1f $die_middle]"
  }
}
result [expr {[llength $misplaced] == 0}] pins "$checked pins, misplaced: [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] {, }] : {none}}]"

# Scan flops and chains
# Chains are followed from scan_in through buffers and flops to scan_out.
# Spare flops stay out of scan, with their scan pins tied low.
set flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} continue
  if {[string match SDF* $master]} {
    dict set flops [$inst getName] $inst
  } elseif {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    lappend plain [$inst getName]
  }
}
result [expr {[llength $plain] == 0}] scan "[dict size $flops] scan flops, [llength $plain] plain flops or latches"

proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend loads {*}[loads_through_buffers [$output getNet]]
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend loads $bterm }
  }
  return $loads
}

set lengths {}
set stitched {}
set broken {}
for {set chain 0} {$chain < 64} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL"} break
  set net [$scan_in getNet]
  set length 0
  set end ""
  while {$net ne "NULL" && $length <= 1000} {
    set next ""
    foreach load [loads_through_buffers $net] {
      if {[string match *dbBTerm* $load]} {
        if {[string match scan_out* [$load getName]]} { set end [$load getName] }
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        set next [$load getInst]
      }
    }
    if {$next eq "" || $end ne ""} break
    dict set stitched [$next getName] 1
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {$length == 0} continue
  lappend lengths $length
  if {$end eq ""} { lappend broken "scan_in\[$chain\]" }
}
if {[llength $lengths]} {
  set longest [tcl::mathfunc::max {*}$lengths]
  result [expr {[llength $lengths] <= 40 && $longest <= 400}] chains "[llength $lengths] chains, longest $longest flops"
  result [expr {[dict size $stitched] == [dict size $flops]}] chains "[dict size $stitched] of [dict size $flops] scan flops on a chain"
  result [expr {[llength $broken] == 0}] chains "chains not reaching a scan output: [expr {[llength $broken] ? [join $broken {, }] : {none}}]"
} else {
  result 0 chains "no scan chain is stitched"
}

# Scan enable
# Every scan flop and clock gate takes its test enable from scan_en.
set enable_loads {}
foreach load [loads_through_buffers [[$block findBTerm scan_en] getNet]] {
  if {[string match *dbITerm* $load]} {
    dict set enable_loads [[$load getInst] getName] [[$load getMTerm] getName]
  }
}
set unreached 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} continue
  if {[string match SDF* $master] || [string match ICG* $master]} {
    if {![dict exists $enable_loads [$inst getName]]} { incr unreached }
  }
}
result [expr {$unreached == 0}] scan "$unreached scan flops or clock gates without scan_en"

# Threshold voltages
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isEndCap] || [$master isFiller]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
result [expr {$slvt <= 0.35 * $cells}] cells [format "%d cells, %d SLVT (%.1f%%), limit 35%%" $cells $slvt [expr {100.0 * $slvt / $cells}]]

# Supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
  }
}
result [expr {$unconnected == 0}] supply "$unconnected supply pins unconnected"
# Cells are not on their rails until detailed placement, so the grid itself
# is checked here and the cells by their supply connections above.
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net -floorplanning} message]}]
  result $ok supply "$net grid [expr {$ok ? {connected} : $message}]"
}

if {$failures} {
  puts "FAIL: $failures failures"
  exit 1
}
puts "PASS: floorplan and scan targets met"

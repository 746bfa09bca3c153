# Implementation targets of the routed block
set failures 0
proc result {ok name figure target} {
  if {$ok} {
    puts "PASS $name: $figure ($target)"
  } else {
    puts "FAIL $name: $figure ($target)"
    incr ::failures
  }
}

proc finish {} {
  if {$::failures} {
    puts "FAIL: $::failures failures"
    exit 1
  }
  puts "PASS: implementation targets met"
  exit 0
}

# Inputs
foreach variable {DESIGN FLOORPLAN CONFIG LIMITS CHAINS SPEF} {
  if {$variable eq "SPEF" && ![info exists ::env(SPEF)]} continue
  if {![info exists ::env($variable)]} {
    result 0 inputs "$variable is not set" "a file"
  } elseif {![file readable $::env($variable)]} {
    result 0 inputs "$::env($variable) can't be read" "a readable $variable"
  }
}
if {$failures} finish

# Flow settings
set settings {}
set config [open $::env(CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
foreach name {CORNERS FLOORPLAN_UTILIZATION FLOORPLAN_ASPECT} {
  if {![dict exists $settings $name]} {
    result 0 settings "$name is not set in $::env(CONFIG)" "set"
  }
}
if {$failures} finish

set corners [dict get $settings CORNERS]
result [expr {"slow" in $corners && "fast" in $corners}] settings "corners $corners" "slow and fast"
foreach corner $corners {
  set libraries [string toupper $corner]_LIB_FILES
  if {![info exists ::env($libraries)] || ![llength $::env($libraries)]} {
    result 0 inputs "$libraries is not set" "the Liberty files of the $corner corner"
    continue
  }
  foreach lib $::env($libraries) {
    if {![file readable $lib]} { result 0 inputs "$lib can't be read" "the Liberty files of the $corner corner" }
  }
}

# Clock periods
set periods {}
set table ""
set fields {}
set limits [open $::env(LIMITS)]
foreach line [concat [split [read $limits] \n] {{[end]}}] {
  set line [string trim [regsub {\s*#.*$} $line {}]]
  if {[regexp {^\[\[?\s*([\w.]+)\s*\]\]?$} $line -> header]} {
    if {$table eq "timing.clock" && [dict exists $fields name] && [dict exists $fields period_ns]} {
      dict set periods [dict get $fields name] [dict get $fields period_ns]
    }
    set table $header
    set fields {}
  } elseif {[regexp {^([\w.]+)\s*=\s*(.+)$} $line -> key value]} {
    regexp {^"([^"]*)"$} $value -> value
    dict set fields $key $value
  } elseif {$line ne ""} {
    result 0 inputs "line not understood in $::env(LIMITS): $line" "TOML tables and keys"
  }
}
close $limits
foreach clock {core_clk axi_clk} {
  if {![dict exists $periods $clock] || ![string is double -strict [dict get $periods $clock]]} {
    result 0 inputs "no period of $clock in $::env(LIMITS)" "period_ns of every clock"
  }
}
if {$failures} finish
set core_period [expr {1000.0 * [dict get $periods core_clk]}]

# Starting utilization
# Measured on the floorplan, before taps, with the scan flops in.
set floorplan [odb::dbDatabase_create]
if {[catch {odb::read_db $floorplan $::env(FLOORPLAN)} message]} {
  result 0 inputs "read_db $::env(FLOORPLAN) stopped: $message" "a floorplan database"
  finish
}
set block [[$floorplan getChip] getBlock]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set core [$block getCoreArea]
set planned_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
result [expr {abs($utilization - 52) <= 1.0}] utilization \
  [format "%.2f%% at the floorplan, setting %s" $utilization [dict get $settings FLOORPLAN_UTILIZATION]] "52% within 1 point"
odb::dbDatabase_destroy $floorplan

# Libraries by corner
suppress_message STA 1212
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# Routed design
if {[catch {read_db $::env(DESIGN)} message]} {
  result 0 inputs "read_db $::env(DESIGN) stopped: $message" "a routed database"
  finish
}
if {[info exists ::env(DAMAGE)]} {
  puts "damaged by $::env(DAMAGE)"
  source $::env(DAMAGE)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Outline
# A floorplan from another run would give the utilization of another block.
set routed_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
result [expr {$routed_core eq $planned_core}] floorplan \
  "core [join $planned_core { }] at the floorplan, [join $routed_core { }] routed, in database units" "the same core"
set width [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]
set ratio [expr {$height / $width}]
result [expr {$ratio >= 1.0 && $ratio <= 1.4}] aspect \
  [format "core %.3f x %.3f um, height over width %.3f, setting %s" $width $height $ratio [dict get $settings FLOORPLAN_ASPECT]] \
  "1 to 1.4, west edge the long side"

# Pin sides
proc pin_side {bterm} {
  global die
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {![regexp {^M([0-9])$} $layer -> level] || $level > 7} { return "layer $layer" }
      if {[$box xMin] <= [$die xMin]} { lappend sides west }
      if {[$box xMax] >= [$die xMax]} { lappend sides east }
      if {[$box yMin] <= [$die yMin]} { lappend sides south }
      if {[$box yMax] >= [$die yMax]} { lappend sides north }
    }
  }
  set sides [lsort -unique $sides]
  if {![llength $sides]} { return unplaced }
  return [join $sides /]
}

set groups {
  ingress {ing_*} west
  egress {egr_*} east
  "clocks and resets" {clk aclk rst_n axi_aresetn} south
  "time base" {time_base*} south
  AXI {axi_*} south
  "scan and BIST" {scan_* test_mode bist_*} north
}
set members {}
set outside {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set found ""
  foreach {group patterns side} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set found $group
        break
      }
    }
    if {$found ne ""} break
  }
  if {$found eq ""} {
    lappend outside $name
  } else {
    dict lappend members $found $bterm
  }
}
result [expr {![llength $outside]}] pins \
  "[llength $outside] ports in no group[expr {[llength $outside] ? ": [join [lrange $outside 0 9] {, }]" : {}}]" "every port in a group"

set die_height [expr {[$die dy] / double($dbu)}]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
foreach {group patterns side} $groups {
  if {![dict exists $members $group]} {
    result 0 "pins $group" "no ports" "$side edge"
    continue
  }
  set misplaced {}
  set farthest 0.0
  foreach bterm [dict get $members $group] {
    set name [$bterm getName]
    set found [pin_side $bterm]
    if {$found ne $side} {
      lappend misplaced "$name $found"
      continue
    }
    lassign [$bterm getFirstPinLocation] placed x y
    set x [expr {$x / double($dbu)}]
    set y [expr {($y - [$die yMin]) / double($dbu)}]
    if {[regexp {^ing_(valid|ready)\[(\d+)\]$} $name -> kind lane] || [regexp {^ing_data\[(\d+)\]$} $name -> bit]} {
      if {[string match ing_data* $name]} { set lane [expr {$bit / 64}] }
      if {$y < $lane * $die_height / 8 || $y > ($lane + 1) * $die_height / 8} {
        lappend misplaced "$name outside eighth $lane"
      }
    }
    if {$group eq "clocks and resets"} {
      set farthest [expr {max($farthest, abs($x - $die_middle))}]
    }
  }
  set count [llength [dict get $members $group]]
  set figure "[expr {$count - [llength $misplaced]}] of $count on the $side edge"
  set target "$side edge"
  switch $group {
    ingress {
      append figure ", lanes in their eighths"
      set target "west edge, lane n in the nth eighth from the south"
    }
    "clocks and resets" {
      append figure [format ", at most %.1f um from the middle" $farthest]
      set target "south edge, within 8 um of the middle"
      if {$farthest > 8.0} { lappend misplaced "[format %.1f $farthest] um from the middle" }
    }
  }
  if {[llength $misplaced]} { append figure ", misplaced: [join [lrange $misplaced 0 9] {, }]" }
  result [expr {![llength $misplaced]}] "pins $group" $figure $target
}

# Threshold voltages
# Fillers, decaps and taps have no signal pin and are left out.
set cells 0
set slvt 0
set cell_area 0.0
set slvt_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} continue
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
    set slvt_area [expr {$slvt_area + $area}]
  }
}
if {$cells} {
  set share [expr {100.0 * $slvt / $cells}]
  result [expr {$share <= 35.0}] "SLVT cells" [format "%d of %d standard cells, %.1f%%" $slvt $cells $share] "at most 35%"
  set share [expr {100.0 * $slvt_area / $cell_area}]
  result [expr {$share <= 35.0}] "SLVT area" [format "%.1f of %.1f um2, %.1f%%" $slvt_area $cell_area $share] "at most 35%"
} else {
  result 0 "SLVT cells" "no standard cells" "at most 35%"
}

# Macro read paths
# Cells are told apart by their Liberty view. A flop is a cell with a clock
# to output arc of a register, which leaves out latches and clock gates.
set cell_kinds {}
proc cell_kind {master} {
  global cell_kinds
  set name [$master getName]
  if {![dict exists $cell_kinds $name]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    set kind other
    if {$cell eq ""} {
      set kind "no Liberty view"
    } elseif {[get_property $cell is_buffer]} {
      set kind buffer
    } elseif {[get_property $cell is_inverter]} {
      set kind inverter
    } else {
      foreach arc_set [$cell timing_arc_sets] {
        if {[$arc_set role] eq "Reg Clk to Q"} { set kind flop }
      }
    }
    dict set cell_kinds $name $kind
  }
  return [dict get $cell_kinds $name]
}

proc read_path_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[cell_kind [$inst getMaster]] ni {buffer inverter}} {
      lappend loads $iterm
      continue
    }
    set output ""
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} { set output [$pin getNet] }
    }
    if {$output eq "" || $output eq "NULL"} {
      lappend loads "[$inst getName] with no load"
    } else {
      lappend loads {*}[read_path_loads $output]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend loads "port [$bterm getName]" }
  }
  return $loads
}

# The kit's macros have no output but read data (rdata_out on the register
# files, rd_out on the SRAMs), so every signal output of a macro is taken.
set macro_count 0
set buses {}
set read_pins 0
set offenders {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macro_count
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    regsub {\[\d+\]$} [[$iterm getMTerm] getName] {} bus
    dict set buses $bus 1
    incr read_pins
    set net [$iterm getNet]
    set loads [expr {$net eq "NULL" ? {} : [read_path_loads $net]}]
    set flops 0
    set other ""
    foreach load $loads {
      if {![string match *dbITerm* $load]} {
        set other $load
        continue
      }
      set load_inst [$load getInst]
      set load_pin [[$load getMTerm] getName]
      set kind [cell_kind [$load_inst getMaster]]
      if {$kind eq "flop" && $load_pin eq "D"} {
        incr flops
      } else {
        set other "[$load_inst getName]/$load_pin of [[$load_inst getMaster] getName] ($kind)"
      }
    }
    if {$other ne ""} {
      lappend offenders "$pin reaches $other"
    } elseif {$flops == 0} {
      lappend offenders "$pin has no flop load"
    } elseif {$flops > 1} {
      lappend offenders "$pin reaches $flops flops"
    }
  }
}
result [expr {$macro_count == 17 && $read_pins && ![llength $offenders]}] "macro read paths" \
  "$read_pins read-data pins ([join [dict keys $buses] {, }]) of $macro_count macros, [llength $offenders] failing[expr {[llength $offenders] ? ", first: [lindex $offenders 0]" : {}}]" \
  "17 macros, each read-data pin through buffers and inverters to exactly one flop's D pin"

# Functional constraints with the built tree
set ::clock_tree_built 1
if {[catch {read_sdc flow/constraints/func.sdc} message]} {
  result 0 constraints "read_sdc stopped: $message" "func mode constraints, read from the repository's root"
  finish
}
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  foreach corner $corners {
    if {[catch {read_spef -corner $corner $::env(SPEF)} message]} {
      result 0 parasitics "read_spef stopped: $message" "parasitics of the routed block"
      finish
    }
  }
  set parasitics "read from [file tail $::env(SPEF)]"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set estimate [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "global_routing"}]
  if {$estimate eq "placement"} {
    # The tree is routed on M5, and the platform's clock wire figure is far
    # higher than M5's, so the estimate would put the tree too late.
    set_wire_rc -clock -layer M5
  }
  if {[catch {estimate_parasitics -$estimate} message]} {
    result 0 parasitics "estimate_parasitics -$estimate stopped: $message" "parasitics of the routed block"
    finish
  }
  set parasitics "estimated from [string map {_ { }} $estimate]"
}
puts "timing: func mode, corners $corners, parasitics $parasitics"
report_worst_slack -max
report_worst_slack -min

# Clock arrival of every register
# The arrival is taken midway between the early and the late path, so the
# 5% derates of the constraints cancel out. The vertices hold no paths until
# a full search, which the slack reports above have run.
set macros {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} { lappend macros [$master getName] }
  }
}
set arrivals {}
set untreed {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in $macros} continue
  set name [get_full_name $cell]
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {![llength $driver]} { lappend untreed $name }
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \^(?:min|max) (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
        dict lappend times [list $clock $corner] [expr {1e12 * [$path arrival]}]
      }
    }
    $paths finish
  }
  dict for {key values} $times {
    lassign $key clock corner
    set time [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
    dict set arrivals $clock $corner $name $time
  }
}
result [expr {[dict size $arrivals] && ![llength $untreed]}] "clock tree" \
  "[llength $untreed] registers clocked straight from a port[expr {[llength $untreed] ? ": [join [lrange $untreed 0 4] {, }]" : {}}]" \
  "every register behind the tree"

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set insertion {}
foreach corner $corners {
  set report {}
  foreach clock {core_clk axi_clk} {
    if {![dict exists $arrivals $clock $corner]} {
      result 0 insertion "no register clocked by $clock at the $corner corner" "a propagated tree"
      continue
    }
    set times [dict values [dict get $arrivals $clock $corner]]
    dict set insertion $clock $corner [mean $times]
    lappend report [format "%s mean %.1f ps over %d registers" $clock [mean $times] [llength $times]]
  }
  puts "insertion $corner: [join $report {, }]"
}

# Registers on port paths
# Input ports count at the D pins they reach, so the scan inputs, which meet
# only the SI pins, are left out.
set port_registers {}
foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set pin [$end pin]
  if {[get_property $pin lib_pin_name] eq "D"} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] [get_full_name [[[$end path] start_path] pin]]
  }
}
set counts {}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
  set port [get_full_name [$end pin]]
  dict incr counts $port
  set start [[[$end path] start_path] pin]
  if {[$start is_top_level_port]} continue
  set name [get_full_name [get_cells -of_objects $start]]
  if {![dict exists $port_registers $name]} { dict set port_registers $name $port }
}
dict for {port count} $counts {
  if {$count >= 1000} {
    result 0 "port registers" "more than 1000 paths end at $port" "every path to an output enumerated"
  }
}
if {![dict size $port_registers]} {
  result 0 "port registers" "no register on a port path" "registers at the ports"
}

set window [expr {0.05 * $core_period}]
foreach corner $corners {
  foreach clock {core_clk axi_clk} {
    if {![dict exists $insertion $clock $corner]} continue
    set mean [dict get $insertion $clock $corner]
    set times [dict get $arrivals $clock $corner]
    set count 0
    set early inf
    set late -inf
    set worst ""
    set worst_off 0.0
    foreach name [dict keys $port_registers] {
      if {![dict exists $times $name]} continue
      set time [dict get $times $name]
      incr count
      set early [expr {min($early, $time)}]
      set late [expr {max($late, $time)}]
      if {abs($time - $mean) >= $worst_off} {
        set worst_off [expr {abs($time - $mean)}]
        set worst "$name at [dict get $port_registers $name]"
      }
    }
    if {!$count} {
      result 0 "port registers $clock $corner" "none found" "registers at the ports"
      continue
    }
    result [expr {$worst_off <= $window}] "port registers $clock $corner" \
      [format "%d registers at %.1f to %.1f ps, mean of the tree %.1f ps, farthest %.1f ps off (%s)" $count $early $late $mean $worst_off $worst] \
      [format "within %.1f ps of the mean, 5%% of the core period" $window]
  }
}

# AXI tree against the core tree
# The routed block's AXI tree is balanced to within 10 ps of the core tree
# with 3 ps to spare at both corners, and both are held to that here.
foreach corner $corners {
  if {![dict exists $insertion core_clk $corner] || ![dict exists $insertion axi_clk $corner]} continue
  set core_mean [dict get $insertion core_clk $corner]
  set axi_mean [dict get $insertion axi_clk $corner]
  set apart [expr {$axi_mean - $core_mean}]
  result [expr {abs($apart) <= 7.0}] "AXI insertion $corner" \
    [format "axi_clk mean %.1f ps, core_clk mean %.1f ps, %+.1f ps apart" $axi_mean $core_mean $apart] \
    "within 10 ps of the core tree, with 3 ps to spare"
}

puts "N/A flat timing: the block is flat, so there is no second level to time across"

# Spare cells
# A group is the spares that share a tie cell. It is complete with two
# flops and one cell of each logic kind, and its place is the mean of its
# cells. Every register must lie within 20 um of a complete group.
set spare_kinds {flop inv buf nand2 nor2 ao21 oa21 xor2 mux2}
set groups {}
set spare_area 0.0
set spare_counts {}
set loose {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_([a-z]+)_(\d+)_(\w+?)(?:_\d+)?$} $name -> region number kind]} continue
  set master [$inst getMaster]
  set box [$inst getBBox]
  dict lappend groups $number [list $kind $region [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {$kind ne "tie"} { dict incr spare_counts "$region [$master getName]" }
  if {![$inst isDoNotTouch]} { lappend loose "$name not dont_touch" }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {$kind eq "tie"} {
        if {$net eq "NULL" || [$net getName] ne "spare_${region}_${number}_low"} { lappend loose "$name/$pin off the group's tie net" }
      } elseif {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        lappend loose "$name/$pin loaded"
      }
    } elseif {$pin eq "CLK"} {
      if {$net eq "NULL" || ![string match clknet_*leaf_* [$net getName]]} { lappend loose "$name/CLK not on a leaf clock net" }
    } elseif {$net eq "NULL" || [$net getName] ne "spare_${region}_${number}_low"} {
      lappend loose "$name/$pin not tied in its group"
    }
  }
}
set complete {}
set incomplete 0
dict for {number members} $groups {
  set kinds {}
  set x 0.0
  set y 0.0
  foreach member $members {
    lassign $member kind region cell_x cell_y
    dict incr kinds $kind
    set x [expr {$x + $cell_x}]
    set y [expr {$y + $cell_y}]
  }
  set whole [expr {[dict exists $kinds flop] && [dict get $kinds flop] >= 2}]
  foreach kind $spare_kinds {
    if {![dict exists $kinds $kind]} { set whole 0 }
  }
  if {$whole} {
    lappend complete [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  } else {
    incr incomplete
  }
}
set share [expr {100.0 * $spare_area / $cell_area}]
result [expr {$share >= 1.0 && $share <= 3.0}] "spare area" \
  [format "%d groups, %d complete, %.1f um2 of spares, %.2f%% of %.1f um2" [dict size $groups] [llength $complete] $spare_area $share $cell_area] \
  "1% to 3% of the standard-cell area"
result [expr {[dict size $groups] && ![llength $loose]}] "spare connections" \
  "[llength $loose] faults[expr {[llength $loose] ? ": [join [lrange $loose 0 4] {, }]" : {}}]" \
  "dont_touch, inputs on the group's tie cell, flop clocks on leaf nets, outputs unloaded"

set farthest 0.0
set far_register ""
set far_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set nearest inf
  foreach place $complete {
    lassign $place group_x group_y
    set nearest [expr {min($nearest, hypot($group_x - $x, $group_y - $y))}]
  }
  if {$nearest > 20.0} { incr far_count }
  if {$nearest > $farthest} {
    set farthest $nearest
    set far_register [$inst getName]
  }
}
result [expr {[llength $complete] && $far_count == 0}] "spare reach" \
  [format "%d registers beyond 20 um, farthest %.1f um (%s)" $far_count $farthest $far_register] \
  "every register within 20 um of a complete group"
foreach key [lsort [dict keys $spare_counts]] {
  puts "spares $key [dict get $spare_counts $key]"
}

# Scan chains
# The chain file lists each chain under its header, one flop a line.
set chains {}
set headers {}
set unparsed {}
set chain ""
set file [open $::env(CHAINS)]
foreach line [split [read $file] \n] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^chain (\d+) clock (\S+) length (\d+) in (\S+) out (\S+)$} $line -> chain port length scan_in scan_out]} {
    dict set headers $chain [list $port $length $scan_in $scan_out]
    dict set chains $chain {}
  } elseif {$chain ne "" && [regexp {^\s+(\S+)\s+[01]$} $line -> flop]} {
    dict lappend chains $chain $flop
  } else {
    lappend unparsed $line
  }
}
close $file
if {[llength $unparsed]} {
  result 0 "chain file" "[llength $unparsed] lines not understood, first: [lindex $unparsed 0]" "headers and flop lines"
}

set lengths [lmap {chain flops} $chains { llength $flops }]
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
result [expr {[dict size $chains] == 40}] "chain count" "[dict size $chains] chains" "40"
result [expr {[dict size $chains] && $longest <= 400}] "chain length" "longest $longest flops" "at most 400"
set wrong_length {}
dict for {chain header} $headers {
  if {[lindex $header 1] != [llength [dict get $chains $chain]]} { lappend wrong_length $chain }
}
result [expr {![llength $wrong_length]}] "chain file" \
  "[llength $wrong_length] headers with a wrong length[expr {[llength $wrong_length] ? ": chains $wrong_length" : {}}]" "every header's length as listed"

set flops {}
# Spare flops stay out of the chains, and the file must not list them.
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    dict set flops [$inst getName] 0
  }
}
set unknown {}
dict for {chain members} $chains {
  foreach flop $members {
    if {[dict exists $flops $flop]} {
      dict incr flops $flop
    } else {
      lappend unknown $flop
    }
  }
}
set missing 0
set doubled 0
dict for {flop count} $flops {
  if {$count == 0} { incr missing }
  if {$count > 1} { incr doubled }
}
result [expr {[dict size $flops] && !$missing && !$doubled && ![llength $unknown]}] "chain flops" \
  "[dict size $flops] scan flops, $missing on no chain, $doubled on more than one, [llength $unknown] listed but not scan flops" \
  "every scan flop on exactly one chain"

# Chains as stitched
# Each chain is followed from its scan input through buffers and flops, and
# must meet the flops in the order of the file.
proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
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

set differing {}
dict for {chain header} $headers {
  lassign $header port length scan_in scan_out
  set bterm [$block findBTerm $scan_in]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set traced {}
  set end ""
  while {$net ne "NULL" && [llength $traced] <= 1000} {
    set next ""
    foreach load [loads_through_buffers $net] {
      if {[string match *dbBTerm* $load]} {
        set end [$load getName]
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        set next [$load getInst]
      }
    }
    if {$next eq "" || $end ne ""} break
    lappend traced [$next getName]
    set output [$next findITerm QN]
    set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
  }
  if {$traced ne [dict get $chains $chain] || $end ne $scan_out} {
    lappend differing "$chain ([llength $traced] flops to [expr {$end eq {} ? {no output} : $end}])"
  }
}
result [expr {[dict size $headers] && ![llength $differing]}] "chains stitched" \
  "[expr {[dict size $headers] - [llength $differing]}] of [dict size $headers] chains as listed[expr {[llength $differing] ? ", differing: [join [lrange $differing 0 4] {, }]" : {}}]" \
  "each chain from scan input to scan output in the file's order"

# Chain clocks
# A flop's clock is the one that the functional constraints bring to it, and
# a header's clock is the one defined on its clock port. Flops are keyed by
# their database names, which keep the escapes of the chain file.
set port_clocks {}
set flop_clocks {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach source [get_property $clock sources] {
    dict set port_clocks [get_full_name $source] $clock_name
  }
  foreach cell [all_registers -edge_triggered -clock $clock_name -cells] {
    dict lappend flop_clocks [[sta::sta_to_db_inst $cell] getName] $clock_name
  }
}

set chain_clocks {}
set clock_chains {}
set unclocked 0
set mixed {}
set misnamed {}
dict for {chain members} $chains {
  set clocks {}
  foreach flop $members {
    if {[dict exists $flop_clocks $flop]} {
      lappend clocks {*}[dict get $flop_clocks $flop]
    } else {
      incr unclocked
    }
  }
  set clocks [lsort -unique $clocks]
  set port [lindex [dict get $headers $chain] 0]
  set header_clock [expr {[dict exists $port_clocks $port] ? [dict get $port_clocks $port] : "no clock"}]
  if {[llength $clocks] > 1} {
    lappend mixed $chain
  } elseif {$clocks ne $header_clock} {
    lappend misnamed $chain
  }
  dict set chain_clocks $chain $clocks
  dict lappend clock_chains [expr {[llength $clocks] ? [join $clocks +] : "no clock"}] $chain
}
set tallies [lmap {clock numbers} $clock_chains { format "%d on %s" [llength $numbers] $clock }]
set figure "[join $tallies {, }], $unclocked flops on no clock, [llength $mixed] chains mixing clocks, [llength $misnamed] against their header"
if {[llength $mixed] || [llength $misnamed]} { append figure ", first: chain [lindex [concat $mixed $misnamed] 0]" }
result [expr {[dict size $chains] && !$unclocked && ![llength $mixed] && ![llength $misnamed]}] "chain clocks" $figure \
  "one clock a chain, the clock of its header's port"

# Chain balance
# A chain that mixes clocks counts here as a core_clk chain.
set core_lengths {}
dict for {chain clocks} $chain_clocks {
  if {"core_clk" in $clocks} { lappend core_lengths [llength [dict get $chains $chain]] }
}
if {[llength $core_lengths]} {
  set chain_mean [mean $core_lengths]
  set shortest [tcl::mathfunc::min {*}$core_lengths]
  set longest [tcl::mathfunc::max {*}$core_lengths]
  set long_off [expr {100.0 * ($longest - $chain_mean) / $chain_mean}]
  set short_off [expr {100.0 * ($shortest - $chain_mean) / $chain_mean}]
  result [expr {max($long_off, -$short_off) <= 3.0}] "chain balance" \
    [format "%d core_clk chains, mean %.1f flops, longest %d (%+.1f%%), shortest %d (%+.1f%%)" \
      [llength $core_lengths] $chain_mean $longest $long_off $shortest $short_off] \
    "every core_clk chain within 3% of their mean"
} else {
  result 0 "chain balance" "no chain on core_clk" "every core_clk chain within 3% of their mean"
}

finish

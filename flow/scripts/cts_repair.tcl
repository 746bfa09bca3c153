# SRAM clock pins, port budgets and repair after the tree

# SRAM clock pins onto the register tree
# Each macro gets a leaf buffer of its own beside its clock pins, driven from
# the net that feeds the nearest register leaf buffer of its own clock. The
# macro is then clocked with the registers around it, and no register leaf
# carries the macro's pin and wire, which broke the clock slew limit.
set block [ord::get_db_block]
set leaf_buffers {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![string match clknet_leaf_* $name]} continue
  foreach driver [$net getITerms] {
    if {[$driver getIoType] eq "OUTPUT"} {
      dict lappend leaf_buffers [regsub {^clknet_leaf_[0-9]+_} $name {}] [$driver getInst]
    }
  }
}

set macro_pins {}
foreach entry $::sram_clock_pins {
  lassign $entry iterm root
  dict lappend macro_pins [list [[$iterm getInst] getName] $root] $iterm
}

set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set count 0
dict for {key iterms} $macro_pins {
  lassign $key macro root
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]

  set tree [expr {[dict exists $leaf_buffers ${root}_regs] ? "${root}_regs" : $root}]
  set parent [$block findNet $root]
  set best_distance inf
  if {[dict exists $leaf_buffers $tree]} {
    foreach leaf [dict get $leaf_buffers $tree] {
      lassign [[$leaf findITerm Y] getAvgXY] found leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set parent [[$leaf findITerm A] getNet]
      }
    }
  }

  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$count]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_sram_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  puts "$macro on clkbuf_sram_$count from [$parent getName]"
  incr count
}
global_connect

# Spare flops
# The tree builder has put each spare flop on a leaf net of its clock. They
# take dont_touch now, as the other spares did after placement.
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match spare_*_flop_* [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || ![string match clknet_*leaf_* [$net getName]]} {
    utl::error FLW 973 "spare flop [$inst getName] is on no leaf clock net"
  }
  $inst setDoNotTouch 1
  incr spare_flops
}
utl::info FLW 974 "$spare_flops spare flops on leaf clock nets"

# Constraints with the built tree
# With clock_tree_built set, the port delays count from the registers' mean
# clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

# AXI tree latency
# The AXI tree has few sinks and comes out far shorter than the core tree, so
# every crossing would need hold buffers. Buffers go in at its root until its
# mean arrival at the fast corner is within 10 ps of the core tree's once
# routed: the clock rule puts the routed core tree AXI_TREE_ROUTED_OFFSET
# earlier against the AXI tree than these estimates do.
estimate_parasitics -placement
set axi_root [get_nets aclk]
set axi_offset $::env(AXI_TREE_ROUTED_OFFSET)
for {set count 0} {$count < 20} {incr count} {
  set lag [expr {[mean_clock_arrival core_clk fast] - [mean_clock_arrival axi_clk fast]}]
  if {$lag - $axi_offset < 10} break
  insert_buffer -net $axi_root -buffer_cell BUFx4_ASAP7_75t_L -buffer_name axi_delay
  estimate_parasitics -placement
}
puts "AXI tree: $count delay buffers, [format %.1f $lag] ps behind the core tree at the fast corner, [format %.1f [expr {$lag - $axi_offset}]] ps once routed with the clock rule"

# Scan order from the built tree
source [file dirname [info script]]/scan_reorder.tcl

# Input buffers as hold delay
# An input that misses hold needs about two delay cells behind its port
# buffer. Where setup allows, the port buffer becomes an HB4 delay cell of
# the same pins, which gives the first of them without another cell.
set port_delay [[ord::get_db] findMaster $::env(PORT_HOLD_CELL)]
set swapped 0
foreach port [$block getBTerms] {
  set port_net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $port_net eq "NULL"} continue
  set loads [$port_net getITerms]
  if {[llength $loads] != 1} continue
  set buffer [[lindex $loads 0] getInst]
  if {![string match input* [$buffer getName]] || ![string match BUF* [[$buffer getMaster] getName]]} continue
  set output [sta::find_pin [$buffer getName]/Y]
  if {[get_property $output slack_min] >= $::env(HOLD_SLACK_MARGIN)} continue
  if {[get_property $output slack_max] < $::env(PORT_HOLD_SETUP_RESERVE)} continue
  $buffer swapMaster $port_delay
  incr swapped
}
estimate_parasitics -placement
puts "Input buffers made $::env(PORT_HOLD_CELL): $swapped"

# Setup and hold repair at both corners
# Thousands of short paths, the scan shift paths among them, need hold delay
# after the tree. The HB delay cells, which the platform's *xp* pattern bars,
# give it with fewer cells than buffer chains, and the buffer limit is raised
# because the stock one stopped the repair (RSZ-0060).
unset_dont_use [get_lib_cells HB*]
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose

# Tree report
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew -setup
report_clock_skew -hold
report_design_area

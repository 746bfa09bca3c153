# ECO on the routed block: SLVT twins, then delay cells and routing
# The extraction comes from a session of its own, because extracting here
# drops the router's patches and the router then finds broken nets.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
set_propagated_clock [all_clocks]
source [file dirname [info script]]/eco_route.tcl
set delay_cell $::env(ECO_HOLD_CELL)
unset_dont_use [get_lib_cells */$delay_cell]

# Endpoints under the margin in any mode at any corner
# Each endpoint takes its worst hold slack over the views, and gets one delay
# cell in front of it where the setup slack on the flow's extraction, with
# every mode's paths in the flow SDC, pays for that.
set margin $::env(ECO_HOLD_MARGIN)
set setup_reserve 60
set worst {}
foreach mode $::env(ECO_MODES) {
  foreach corner $::env(ECO_CORNERS) {
    set view_path $::env(RESULTS_DIR)/5_4_eco_hold_${mode}_$corner.txt
    set view_file [open $view_path]
    set count 0
    set ended 0
    while {[gets $view_file line] >= 0} {
      if {[regexp {^end (\d+)$} $line -> listed]} {
        set ended [expr {$listed == $count}]
        continue
      }
      if {![regexp {^(pin|port) (\S+) (-?[0-9.]+)$} $line -> kind name slack]} {
        error "unparsed line in $view_path: $line"
      }
      incr count
      if {$kind eq "port"} {
        puts "ECO: output port $name is left as it is ([format %.1f $slack] ps in $mode at $corner)"
        continue
      }
      if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
        dict set worst $name [list $slack $mode $corner]
      }
    }
    close $view_file
    if {!$ended} {
      error "$view_path has no end line or a wrong count"
    }
  }
}

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
set pins {}
dict for {name figures} $worst {
  lassign $figures slack mode corner
  set setup [get_property [get_pins $name] slack_max]
  if {$setup < $setup_reserve} {
    puts "ECO: $name keeps [format %.1f $slack] ps of hold ($mode, $corner), setup slack [format %.1f $setup] ps is too small"
    continue
  }
  puts "ECO: $name has [format %.1f $slack] ps of hold ($mode, $corner)"
  lappend pins $name
}
puts "ECO: [dict size $worst] endpoints under $margin ps of hold, [llength $pins] to mend"

# Drivers onto their SLVT twins
set swap_file [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt]
set swaps 0
while {[gets $swap_file line] >= 0} {
  incr swaps
  lassign $line name twin
  set inst [sta::sta_to_db_inst [get_cells $name]]
  $inst swapMaster [[ord::get_db] findMaster $twin]
  puts "ECO: $name is now $twin"
}
close $swap_file

# AXI delay stages resized
# A stage takes a cell no wider than its own, so it stays legal where it is,
# and the wires of its two nets are routed again.
set axi_path $::env(RESULTS_DIR)/5_4_eco_axi.txt
set axi_file [open $axi_path]
set axi_swaps {}
set ended 0
while {[gets $axi_file line] >= 0} {
  if {[regexp {^end (\d+)$} $line -> listed]} {
    set ended [expr {$listed == [llength $axi_swaps]}]
    continue
  }
  if {[llength $line] != 2} {
    error "unparsed line in $axi_path: $line"
  }
  lappend axi_swaps $line
}
close $axi_file
if {!$ended} {
  error "$axi_path has no end line or a wrong count"
}
set axi_nets {}
foreach swap $axi_swaps {
  lassign $swap name master
  set inst [sta::sta_to_db_inst [get_cells $name]]
  $inst swapMaster [[ord::get_db] findMaster $master]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} { lappend axi_nets [$iterm getNet] }
  }
  puts "ECO: AXI stage $name is now $master"
}

set changes_file [open $::env(RESULTS_DIR)/5_4_eco_changes.txt w]
puts $changes_file [expr {[llength $pins] + $swaps + [llength $axi_swaps]}]
close $changes_file

if {[llength $pins] || [llength $axi_swaps]} {
  set block [ord::get_db_block]
  remove_fillers

  # Cells that stay in place
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  set index 0
  set touched $axi_nets
  set new_cells {}
  foreach name $pins {
    set pin [get_pins $name]
    lappend touched [sta::sta_to_db_net [get_nets -of_objects $pin]]
    insert_buffer -load_pins [list $pin] -buffer_cell $delay_cell \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    # The new cell and net, whose names get a number appended
    set new_net [get_nets -of_objects $pin]
    lappend touched [sta::sta_to_db_net $new_net]
    set new_cell [get_cells -of_objects [get_pins -of_objects $new_net -filter "direction == output"]]
    dict set new_cells [get_full_name $new_cell] $name
    incr index
  }
  # A delay cell that abuts a flop can leave the flop's pins without an
  # access point (DRT-1231), so the new cells keep a site free on each side.
  if {[llength $pins]} {
    set_placement_padding -instances [get_cells eco_hold_*] -left 1 -right 1
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Wires of every net whose pins changed
  foreach net [lsort -unique $touched] {
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  # Routing
  # A blocked route leaves the block and its blocked cells to the mend
  # session (eco_mend.tcl), and this session fails.
  set slacks {}
  set cells_file [open $::env(RESULTS_DIR)/5_4_eco_cells.txt w]
  dict for {cell name} $new_cells {
    set slack [lindex [dict get $worst $name] 0]
    dict set slacks $cell [list $name $slack]
    puts $cells_file [list $cell $name $slack]
  }
  close $cells_file
  set spots [eco_route_check $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
  if {[llength $spots]} {
    set count [eco_route_blame [dict keys $slacks] $slacks $spots $::env(RESULTS_DIR)/5_4_eco_blocked.txt]
    orfs_write_db $::env(RESULTS_DIR)/5_4_eco_blocked.odb
    error "ECO routing blocked by $count new cells"
  }
  if {![design_is_routed]} {
    error "ECO left unrouted nets"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# ECO on the routed block: SLVT twins, then delay cells and routing
# The endpoints come from a session of their own, because extraction drops
# the router's patches and the router then finds broken nets.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
set_propagated_clock [all_clocks]
set delay_cell $::env(ECO_HOLD_CELL)
unset_dont_use [get_lib_cells */$delay_cell]

set pins {}
set pin_file [open $::env(RESULTS_DIR)/5_4_eco_pins.txt]
while {[gets $pin_file line] >= 0} {
  if {$line ne ""} {
    lappend pins $line
  }
}
close $pin_file
puts "ECO: [llength $pins] endpoints to mend"

# Drivers onto their SLVT twins
set swap_file [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt]
while {[gets $swap_file line] >= 0} {
  lassign $line name twin
  set inst [sta::sta_to_db_inst [get_cells $name]]
  $inst swapMaster [[ord::get_db] findMaster $twin]
  puts "ECO: $name is now $twin"
}
close $swap_file

if {[llength $pins]} {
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
  set touched {}
  foreach name $pins {
    set pin [get_pins $name]
    lappend touched [sta::sta_to_db_net [get_nets -of_objects $pin]]
    insert_buffer -load_pins [list $pin] -buffer_cell $delay_cell \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    # The new net, whose name gets a number appended
    lappend touched [sta::sta_to_db_net [get_nets -of_objects $pin]]
    incr index
  }
  # A delay cell that abuts a flop can leave the flop's pins without an
  # access point (DRT-1231), so the new cells keep a site free on each side.
  set_placement_padding -instances [get_cells eco_hold_*] -left 1 -right 1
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
  # The router can stop on pins of untouched nets that find no access point
  # next to the new cells (DRT-1231). Those nets lose their wires and the
  # router runs again, at most three times.
  for {set round 1} {1} {incr round} {
    utl::redirectStringBegin
    set failed [catch {
      detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
        -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1
    } message]
    set log [utl::redirectStringEnd]
    puts $log
    if {!$failed} break
    set blocked [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {$round == 3 || ![llength $blocked]} {
      error "ECO routing failed: $message"
    }
    foreach {line name} $blocked {
      set slash [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "ECO routing: no instance for $name"
      }
      set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
      puts "ECO: wires of [$net getName] go for $name"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -start_incremental
    global_route -end_incremental
  }
  if {![design_is_routed]} {
    error "ECO left unrouted nets"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

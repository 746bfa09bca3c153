# AXI tree against the core tree on the routed block
# The mean register arrival of both trees is read on the round's extraction
# at the slow and fast corners in functional mode, and the AXI root's delay
# stages are resized until both corners lie within the window.
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
set mode func
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
set_propagated_clock [all_clocks]

set window $::env(AXI_TREE_WINDOW)
set apart {}
foreach corner {slow fast} {
  set core [mean_clock_arrival core_clk $corner]
  set axi [mean_clock_arrival axi_clk $corner]
  dict set apart $corner [expr {$axi - $core}]
  puts [format "AXI tree %s: axi_clk mean %.1f ps, core_clk mean %.1f ps, %+.1f ps apart" $corner $axi $core [expr {$axi - $core}]]
}

# Stage swaps
# Each of the tree step's delay stages may take another buffer or delay
# cell that fits its footprint. A swap moves every AXI register by the same
# time, so a trial reads only the chain's output. The swap that leaves the
# larger miss smallest is kept, one stage after the other from the root,
# while a corner lies outside the window.
set stages [get_cells -quiet axi_delay*]
if {![llength $stages]} {
  error "no AXI delay stage (axi_delay*) in $::env(ECO_INPUT)"
}
set chain_end ""
foreach stage $stages {
  set output [get_pins -of_objects $stage -filter "direction == output"]
  set inside 0
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    if {[string match axi_delay* [get_full_name [get_cells -of_objects $load]]]} { set inside 1 }
  }
  if {!$inside} { set chain_end $output }
}
if {$chain_end eq ""} {
  error "the AXI delay stages have no end"
}
proc chain_delays {} {
  return [list [get_property $::chain_end arrival_max_rise] [get_property $::chain_end arrival_min_rise]]
}

set candidates {}
foreach name {BUFx2 BUFx3 BUFx4 HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
  foreach flavour {L SL} {
    set cell [get_lib_cells -quiet */${name}_ASAP7_75t_$flavour]
    if {[llength $cell]} { lappend candidates [lindex $cell 0] }
  }
}
set apart_slow [dict get $apart slow]
set apart_fast [dict get $apart fast]
set miss [expr {max(abs($apart_slow), abs($apart_fast))}]
set swaps {}
foreach stage $stages {
  if {$miss <= $window || [dict size $swaps] == 3} break
  lassign [chain_delays] base_slow base_fast
  set original [get_lib_cells -of_objects $stage]
  set width [[[sta::sta_to_db_inst $stage] getMaster] getWidth]
  set best ""
  set best_miss $miss
  foreach candidate $candidates {
    if {[get_name $candidate] eq [get_name $original]} continue
    if {[[[ord::get_db] findMaster [get_name $candidate]] getWidth] > $width} continue
    replace_cell $stage $candidate
    lassign [chain_delays] slow fast
    set trial_slow [expr {$apart_slow + $slow - $base_slow}]
    set trial_fast [expr {$apart_fast + $fast - $base_fast}]
    set trial [expr {max(abs($trial_slow), abs($trial_fast))}]
    if {$trial < $best_miss - 0.2} {
      set best_miss $trial
      set best [list $candidate $trial_slow $trial_fast]
    }
  }
  replace_cell $stage $original
  if {$best eq ""} continue
  lassign $best candidate apart_slow apart_fast
  replace_cell $stage $candidate
  set miss $best_miss
  dict set swaps [get_full_name $stage] [get_name $candidate]
  puts [format "AXI tree: %s to %s, %+.1f ps slow, %+.1f ps fast" [get_full_name $stage] [get_name $candidate] $apart_slow $apart_fast]
}

set axi_file [open $::env(RESULTS_DIR)/5_4_eco_axi.txt w]
dict for {name master} $swaps {
  puts $axi_file "$name $master"
}
puts $axi_file "end [dict size $swaps]"
close $axi_file
puts [format "AXI tree: %d swaps, %.1f ps apart at worst after them, window %.1f ps" [dict size $swaps] $miss $window]

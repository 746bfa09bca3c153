# Timing view of the routed block at one corner
# One corner is loaded in each session, because with several loaded the
# fast view takes the slow corner's clock-to-output and hides hold misses at
# the top.
# The flow has no typical corner of its own, so the typical view reads the
# platform's TT list. The macros have typical views only, and every corner
# reads those.
set corner $::env(VIEW_CORNER)
set corner_libraries [dict create \
  slow $::env(SLOW_LIB_FILES) \
  typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
  fast $::env(FAST_LIB_FILES)]
if {![dict exists $corner_libraries $corner]} {
  error "VIEW_CORNER is $corner, not one of [dict keys $corner_libraries]"
}
foreach library [dict get $corner_libraries $corner] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Constraints without drivers
# timing_view drops set_driving_cell from every input. With a driver on the
# clock ports, write_timing_model adds that cell's delay to every arc of the
# view, and the chip's own clock buffer would then be counted twice.
set mode func
set timing_view 1
source flow/constraints/rseq.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# Output arrivals and slews at the ports
# write_timing_model builds each clock-to-output table from the driver's own
# lumped-load table and keeps the driver's slew, so the routed wire from the
# driver to the port, and the outside load charged through it, are lost.
# handoff_view_fix.py shifts the view's output tables onto these figures at
# each port's load from rseq.sdc. They are timed before write_timing_model,
# which times the ports with no load and leaves the wire reductions at that.
set outputs [get_ports -filter "direction == output" *]
set scene [sta::cmd_scene]
set figures [open $::env(OBJECTS_DIR)/handoff_${corner}_outputs.txt w]
foreach port $outputs {
  set name [get_full_name $port]
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "no net named after output $name"
  }
  set outside [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
  puts $figures "load $name [format %.5f [expr {[$net capacitance $scene max] * 1e15}]] [format %.5f [expr {$outside * 1e15}]]"
  foreach edge {rise fall} {
    puts $figures "slew $name $edge [format %.5f [get_property $port slew_max_$edge]]"
  }
}
foreach clock [all_clocks] {
  set clock_port [get_full_name [get_property $clock sources]]
  foreach edge {rise fall} {
    foreach end [find_timing_paths -rise_from $clock -${edge}_to $outputs -path_delay max \
      -group_path_count [expr {[llength $outputs] + 1}] -endpoint_path_count 1] {
      set name [get_full_name [get_property $end endpoint]]
      set arrival [get_property [lindex [get_property $end points] end] arrival]
      puts $figures "arrival $name $clock_port $edge [format %.5f $arrival]"
    }
  }
}
puts $figures end
close $figures

file mkdir $::env(HANDOFF_DIR)
write_timing_model -library_name rseq_$corner -cell_name rseq $::env(HANDOFF_DIR)/rseq_$corner.lib

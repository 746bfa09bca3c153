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

# Constraints without drivers or derates
# timing_view drops set_driving_cell from every input. With a driver on the
# clock ports, write_timing_model adds that cell's delay to every arc of the
# view, and the chip's own clock buffer would then be counted twice. It also
# drops the OCV derates, which the chip applies to the view itself.
set mode func
set timing_view 1
source flow/constraints/rseq.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# Output arrivals and slews at the ports
# write_timing_model builds each clock-to-output table from the driver's own
# lumped-load table and keeps the driver's slew, so the routed wire from the
# driver to the port, and the outside load charged through it, are lost. It
# also writes the latest path only. handoff_view_fix.py shifts the view's
# output tables onto these figures at each port's load from rseq.sdc, and
# adds an arc with the earliest ones.
# Time the ports before write_timing_model: it times them with no outside
# load, and the reduced port wires keep that load for the rest of the session.
set outputs [get_ports -filter "direction == output" *]
set scene [sta::cmd_scene]
set figures [open $::env(OBJECTS_DIR)/handoff_${corner}_outputs.txt w]
foreach port $outputs {
  set name [get_full_name $port]
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "no net named after output $name"
  }
  set total [expr {[$net capacitance $scene max] * 1e15}]
  set outside [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15}]
  puts $figures "load $name [format %.5f $total] [format %.5f $outside]"
  foreach min_max {max min} {
    foreach edge {rise fall} {
      puts $figures "slew $name $min_max $edge [format %.5f [get_property $port slew_${min_max}_$edge]]"
    }
  }
}
foreach clock [all_clocks] {
  set clock_port [get_full_name [get_property $clock sources]]
  foreach min_max {max min} {
    foreach edge {rise fall} {
      foreach end [find_timing_paths -rise_from $clock -${edge}_to $outputs -path_delay $min_max \
        -group_path_count [expr {[llength $outputs] + 1}] -endpoint_path_count 1] {
        set name [get_full_name [get_property $end endpoint]]
        set arrival [get_property [lindex [get_property $end points] end] arrival]
        puts $figures "arrival $name $clock_port $min_max $edge [format %.5f $arrival]"
      }
    }
  }
}
puts $figures end
close $figures

file mkdir $::env(HANDOFF_DIR)
write_timing_model -library_name rseq_$corner -cell_name rseq $::env(HANDOFF_DIR)/rseq_$corner.lib

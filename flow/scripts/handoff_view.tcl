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

file mkdir $::env(HANDOFF_DIR)
write_timing_model -library_name rseq_$corner -cell_name rseq $::env(HANDOFF_DIR)/rseq_$corner.lib

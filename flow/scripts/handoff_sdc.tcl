# Constraints of one mode, with the tree's latencies resolved
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# The port budgets name the register nearest the mean clock arrival at both
# corners. The SPEF goes in before the SDC, because without it that register
# is picked on a tree without wires.
read_spef $::env(RESULTS_DIR)/6_final.spef

set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc flow/constraints/$mode.sdc

set sdc_file $::env(HANDOFF_DIR)/rseq_$mode.sdc
file mkdir $::env(HANDOFF_DIR)
write_sdc -no_timestamp $sdc_file

# Insertion delays
# write_sdc keeps the clocks propagated and the budgets on reference pins, so
# the tree's delay is in the netlist and SPEF, not in a number. We add the
# mean arrival at the registers as comments for budgeting at the top.
set sdc [open $sdc_file a]
puts $sdc "# Mean clock arrival at the registers in ps, routed tree with SPEF"
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set slow [format %.1f [mean_clock_arrival $name slow]]
  set fast [format %.1f [mean_clock_arrival $name fast]]
  puts $sdc "# $name slow $slow fast $fast"
}
close $sdc

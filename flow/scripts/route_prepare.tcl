# Slew repair before detailed routing
# Detailed routing put up to 13% on the slew of long high-fanout nets that
# global routing had estimated under the flow's 10% margin (a 78-load net
# read 325 ps at FF against 320). Those nets are repaired once more here,
# against global-route parasitics with a 20% margin, and rerouted globally.
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_SLEW_MARGIN) -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental

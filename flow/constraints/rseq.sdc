# Jambi-RSEQ constraints in ps and fF, shared by every mode

if {$mode eq "shift"} {
  set core_period 10000
  set axi_period 10000
} else {
  set core_period 1250
  set axi_period 2500
}

# Core clock
create_clock -name core_clk -period $core_period -waveform [list 0 [expr {$core_period / 2}]] [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# AXI clock
# The chip divides clk by two outside the block and brings it in on aclk with
# its rising edges on every second clk edge, so it is a clock of its own here.
# In shift mode the tester drives both pins from one source.
create_clock -name axi_clk -period $axi_period -waveform [list 0 [expr {$axi_period / 2}]] [get_ports aclk]
set_clock_uncertainty -setup 30 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# Crossings between the clocks
# The chip holds the skew between the clk and aclk pins within 20 ps. It is
# added to the uncertainty of every crossing in both directions, so a crossing
# that closes here also closes in the chip.
set pin_skew 20
foreach {from to} {core_clk axi_clk axi_clk core_clk} {
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup [expr {30 + $pin_skew}]
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold [expr {8 + $pin_skew}]
}

# On-chip variation
# The block's timing views are written without derates. The chip derates the
# view's arcs with its own set_timing_derate, -cell_check included, and a
# view with ours folded in would be derated twice.
if {![info exists timing_view]} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay

  # The SRAM macros have a typical view only, so they take twice the derate.
  foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram7_128x64 fakeram7_256x32} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
  }
}

# Test and BIST controls
# The BIST select register is found by name. Its flop may drive QN only, and
# then the value held at the output pin is the inverse of bist_active.
set bist_active_pins [get_pins -of_objects [get_cells u_mbist.bist_active*] -filter "direction == output"]
set bist_active_off [expr {[get_property [lindex $bist_active_pins 0] lib_pin_name] eq "QN"}]
set bist_active_on [expr {!$bist_active_off}]
switch $mode {
  func {
    # Scan muxes and clock gate test enables in their functional state
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    # BIST input muxes of all 17 macros on the functional ports, so the BIST
    # paths into the macros are not timed in this mode
    set_case_analysis $bist_active_off $bist_active_pins
  }
  mbist {
    # At-speed BIST runs with scan off
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    # BIST input muxes of all 17 macros on the controller's command
    set_case_analysis $bist_active_on $bist_active_pins
  }
  shift {
    # Every flop takes its scan input and every clock gate is open
    # OpenSTA passes no clock edge through an ICG whose test enable is held
    # at 1. The flow's own hold view sets ::scan_enable_at_flops and holds
    # the scan flops' SE pins instead of the port, so that the gated
    # registers keep their clocks and the port budgets refer to the same
    # mean arrival as sign-off's.
    if {[info exists ::scan_enable_at_flops]} {
      set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
      set_case_analysis 1 [get_ports test_mode]
    } else {
      set_case_analysis 1 [get_ports {scan_en test_mode}]
    }
  }
}

# Drivers and loads
# A chip-level repeater of moderate drive sits in front of every input,
# clocks included, and every output sees one repeater input and about 20 um
# of wire.
# The block's timing views are written without the driver, because the
# chip's own repeaters time those arcs at the top.
if {![info exists timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets
# Outside delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# Ingress, west edge
set ingress_in [get_ports {ing_valid[*] ing_data[*]}]
set_input_delay {*}$core_outside -max 810 $ingress_in
set_input_delay {*}$core_outside -min 0 $ingress_in
set_output_delay {*}$core_outside -max 810 [get_ports {ing_ready[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {ing_ready[*]}]

# Egress, east edge
set_input_delay {*}$core_outside -max 450 [get_ports egr_ready]
set_input_delay {*}$core_outside -min 0 [get_ports egr_ready]
set egress_out [get_ports {egr_valid egr_data[*]}]
set_output_delay {*}$core_outside -max 450 $egress_out
set_output_delay {*}$core_outside -min 0 $egress_out

# Time base and core reset, south edge
set core_south [get_ports {time_base[*] rst_n}]
set_input_delay {*}$core_outside -max 500 $core_south
set_input_delay {*}$core_outside -min 0 $core_south

# AXI4-Lite and its reset, south edge
set axi_in [get_ports {axi_*valid axi_*ready axi_*addr[*] axi_wdata[*] axi_wstrb[*] axi_aresetn}]
set axi_out [get_ports {axi_*ready axi_*valid axi_bresp[*] axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$axi_outside -max 1000 [get_ports -filter "direction == input" $axi_in]
set_input_delay {*}$axi_outside -min 0 [get_ports -filter "direction == input" $axi_in]
set_output_delay {*}$axi_outside -max 1000 [get_ports -filter "direction == output" $axi_out]
set_output_delay {*}$axi_outside -min 0 [get_ports -filter "direction == output" $axi_out]

# BIST pins, north edge
# They come from and go to the chip's test controller, which we give the
# time base budget.
set_input_delay {*}$core_outside -max 500 [get_ports bist_start]
set_input_delay {*}$core_outside -min 0 [get_ports bist_start]
set_output_delay {*}$core_outside -max 500 [get_ports {bist_done bist_pass}]
set_output_delay {*}$core_outside -min 0 [get_ports {bist_done bist_pass}]

# Scan and test pins, north edge
# The tester gets 40% of the period on each side of the block.
set test_budget [expr {0.4 * $core_period}]
set test_in [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$core_outside -max $test_budget $test_in
set_input_delay {*}$core_outside -min 0 $test_in
set_output_delay {*}$core_outside -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

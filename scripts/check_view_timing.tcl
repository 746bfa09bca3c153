# Port timing at one corner, of the routed block or of its timing view
# The block session writes the constraints that the view session puts on a
# top module with one instance of the view's cell.
set corner $::env(VIEW_CORNER)
set reading $::env(VIEW_READING)
set figures_file $::env(VIEW_FIGURES)
set constraints_file $::env(VIEW_CONSTRAINTS)
file delete $figures_file

switch $reading {
  block {
    set corner_libraries [dict create \
      slow $::env(SLOW_LIB_FILES) \
      typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
      fast $::env(FAST_LIB_FILES)]
    foreach library [dict get $corner_libraries $corner] {
      read_liberty $library
    }
    read_db $::env(RESULTS_DIR)/6_final.odb

    # Same steps as the view's session
    set mode func
    set timing_view 1
    source flow/constraints/rseq.sdc
    set_propagated_clock [all_clocks]
    read_spef $::env(RESULTS_DIR)/6_final.spef

    # Constraints for the view's top
    # Lines naming cells, pins or library cells of the block have nothing to
    # refer to on top of the view and are left out. write_sdc folds the cell
    # and net derates into one global derate, which read back would derate
    # the view's setup and hold arcs too, so it is split again.
    write_sdc -no_timestamp $constraints_file.full
    set source [open $constraints_file.full]
    set stream [open $constraints_file.part w]
    while {[gets $source line] >= 0} {
      if {[regexp {get_(pins|cells|lib_cells|nets)\M} $line] || [string match "current_design *" $line]} {
        continue
      }
      if {[regexp {^set_timing_derate (-early|-late) (\S+)$} $line -> side factor]} {
        set line "set_timing_derate $side -cell_delay $factor\nset_timing_derate $side -net_delay $factor"
      }
      puts $stream $line
    }
    close $source
    close $stream
    file delete $constraints_file.full
    file rename -force $constraints_file.part $constraints_file
  }
  view {
    read_liberty $::env(VIEW_LIB)

    # Top module with rseq's ports, from the block's netlist
    set source [open $::env(VIEW_NETLIST)]
    set ports {}
    set declarations {}
    set inside 0
    while {[gets $source line] >= 0} {
      if {[regexp {^module rseq\M} $line]} {
        set inside 1
      } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;} $line -> direction range name]} {
        lappend ports $name
        lappend declarations " $direction $range$name;"
      } elseif {$inside && [llength $ports]} {
        break
      }
    }
    close $source
    if {![llength $ports]} {
      error "no ports of module rseq in $::env(VIEW_NETLIST)"
    }
    set connections {}
    foreach name $ports {
      lappend connections "    .$name\($name\)"
    }
    set netlist [file rootname $figures_file].v
    set stream [open $netlist w]
    puts $stream "module rseq_top ([join $ports {, }]);"
    puts $stream [join $declarations \n]
    puts $stream "  rseq u_rseq (\n[join $connections ,\n]);"
    puts $stream endmodule
    close $stream

    read_verilog $netlist
    link_design rseq_top
    read_sdc $constraints_file
  }
  default {
    error "VIEW_READING is $reading, not block or view"
  }
}

# Port groups
set port_groups {
  ing_in {input {ing_valid* ing_data*}}
  ing_out {output {ing_ready*}}
  egr_in {input {egr_ready}}
  egr_out {output {egr_valid egr_data*}}
  time_base {input {time_base*}}
  rst_n {input {rst_n}}
  axi_in {input {axi_*}}
  axi_out {output {axi_*}}
  scan_in {input {scan_in* scan_en test_mode}}
  scan_out {output {scan_out*}}
  bist_in {input {bist_start}}
  bist_out {output {bist_done bist_pass}}
}

# Worst slack, and the data arrival of each endpoint's worst path
proc worst_paths {ports direction min_max} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set ends [find_timing_paths $side $ports -path_delay $min_max \
    -group_path_count [expr {[llength $ports] + 1}] -endpoint_path_count 1]
  set slacks {}
  set arrivals {}
  foreach end $ends {
    lappend slacks [get_property $end slack]
    lappend arrivals [get_property [lindex [get_property $end points] end] arrival]
  }
  return [list $slacks $arrivals]
}

proc figure {values pick} {
  if {![llength $values]} {
    return untimed
  }
  return [format %.3f [tcl::mathfunc::$pick {*}$values]]
}

# Figures by group
# The file is renamed into place at the end, so a session that stops early
# leaves none.
set lines {}
dict for {group spec} $port_groups {
  lassign $spec direction patterns
  set ports [get_ports -quiet -filter "direction == $direction" $patterns]
  if {![llength $ports]} {
    error "group $group matches no $direction port"
  }
  lassign [worst_paths $ports $direction max] setup_slacks setup_arrivals
  lassign [worst_paths $ports $direction min] hold_slacks hold_arrivals
  lappend lines "$group setup [figure $setup_slacks min]"
  lappend lines "$group hold [figure $hold_slacks min]"
  if {$direction eq "output"} {
    lappend lines "$group arrival_max [figure $setup_arrivals max]"
    lappend lines "$group arrival_min [figure $hold_arrivals min]"
  }
}
lappend lines end
set stream [open $figures_file.part w]
puts $stream [join $lines \n]
close $stream
file rename -force $figures_file.part $figures_file
puts "view_timing $corner $reading: figures in $figures_file"

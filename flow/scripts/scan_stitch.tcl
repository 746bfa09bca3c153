# Scan chains by placement
set block [ord::get_db_block]

source [file dirname [info script]]/clock_port.tcl

set domains {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq ""} {
    utl::error FLW 930 "no clock port found for [$inst getName]"
  }
  dict lappend domains $port $inst
}

# Chains per domain
# Chains are shared out by flop count, and no domain gets fewer than its
# flops need at the length limit.
set chains $::env(SCAN_CHAINS)
set longest $::env(SCAN_CHAIN_MAX)
set total 0
dict for {port flops} $domains { incr total [llength $flops] }
set share {}
dict for {port flops} $domains {
  set count [llength $flops]
  dict set share $port [expr {max(int(ceil($count / double($longest))), int(round($chains * $count / double($total))))}]
}
set extra [expr {[tcl::mathop::+ {*}[dict values $share]] - $chains}]
while {$extra > 0} {
  set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $share] 0]
  dict incr share $largest -1
  incr extra -1
}
while {$extra < 0} {
  set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $share] 0]
  dict incr share $largest
  incr extra
}

# Regions and order
# scan_regions.py bisects each domain's flops by min-cut of the flop and macro
# hypergraph, each side at the share of flops that its whole number of chains
# needs, and cuts each leaf region into equal chains along placement order.
# This hook writes it the netlist and reads back the ordered chains.
set dump_path $::env(RESULTS_DIR)/scan_netlist.txt
set chains_path $::env(RESULTS_DIR)/scan_regions.txt
set dump [open $dump_path w]
puts $dump "L $longest"
puts $dump "U [$block getDbUnitsPerMicron]"
dict for {port count} $share { puts $dump "D $port $count" }
set flop_domain {}
dict for {port flops} $domains {
  foreach inst $flops { dict set flop_domain [$inst getId] $port }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set id [$inst getId]
  if {[dict exists $flop_domain $id]} {
    set kind F
  } elseif {[$master isBlock]} {
    set kind M
  } elseif {[$master isCore] && ![regexp {^(TAP|FILL|DECAP|TIE|ICG)} $master_name]} {
    set kind C
  } else {
    continue
  }
  set box [$inst getBBox]
  set line "I $id $kind [$box xMin] [$box yMin] [$inst getName]"
  if {$kind eq "F"} { append line " [dict get $flop_domain $id]" }
  puts $dump $line
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      set driver [$inst getId]
      continue
    }
    if {![$iterm isInputSignal]} continue
    set master [$inst getMaster]
    if {[string match SDF* [$master getName]]} {
      if {$pin eq "D"} { lappend sinks "[$inst getId]:d" }
    } elseif {[$master isBlock]} {
      if {[$iterm getSigType] eq "SIGNAL" && ![string match -nocase *clk* $pin]} {
        lappend sinks "[$inst getId]:d"
      }
    } else {
      lappend sinks "[$inst getId]:c"
    }
  }
  if {$driver ne "" && [llength $sinks]} {
    puts $dump "N $driver [join $sinks]"
  }
}
close $dump
set regions_path $::env(RESULTS_DIR)/scan_region_flops.txt
if {[catch {exec python3 [file dirname [info script]]/scan_regions.py $dump_path $chains_path $regions_path} result]} {
  utl::error FLW 933 "scan regions failed: $result"
}
puts $result
set regions {}
set chains_file [open $chains_path]
while {[gets $chains_file line] >= 0} {
  set fields [split $line]
  if {[lindex $fields 0] ne "chain"} {
    utl::error FLW 934 "unparsed line in $chains_path: $line"
  }
  set order {}
  foreach name [lrange $fields 2 end] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 935 "no instance $name" }
    lappend order $inst
  }
  dict lappend regions [lindex $fields 1] $order
}
close $chains_file

# Stitching
# SDFH has only QN, so each flop inverts the shifted data. The chain file
# lists every flop with the inversion that the shift simulation must expect.
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]"]
    $iterm connect $net
  }
  return $net
}

set chain 0
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {port flops} $domains {
  if {![dict exists $regions $port] || [llength [dict get $regions $port]] != [dict get $share $port]} {
    utl::error FLW 936 "scan regions gave no [dict get $share $port] chains for $port"
  }
  foreach order [dict get $regions $port] {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      utl::error FLW 931 "no scan port for chain $chain"
    }
    set previous [$scan_in getNet]
    puts $report "chain $chain clock $port length [llength $order] in scan_in\[$chain\] out scan_out\[$chain\]"
    set inverted 0
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
      set inverted [expr {!$inverted}]
      puts $report "  [$inst getName] $inverted"
    }

    # The RTL ties scan_out low. The port takes the last QN instead, and a tie
    # cell left without a load goes.
    set old [$scan_out getNet]
    $scan_out disconnect
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] <= 1} {
      foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      if {[llength [$old getITerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    $scan_out connect $previous
    incr chain
  }
}
close $report
utl::info FLW 932 "$chain scan chains stitched, [join [lmap {port flops} $domains {format "%s %d flops" $port [llength $flops]}] {, }]"

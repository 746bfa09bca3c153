# Damage to a copy of the routed block, in memory only
set block [ord::get_db_block]
set db [ord::get_db]

# An egress pin moved to the west edge
set die [$block getDieArea]
foreach bpin [[$block findBTerm {egr_data[7]}] getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set y [expr {([$die yMin] + [$die yMax]) / 2}]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer [$die xMin] [expr {$y - 12}] [expr {[$die xMin] + 48}] [expr {$y + 12}]
}

# Two cells in five swapped to their SLVT twins
set count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(\w+)_ASAP7_75t_L$} $name -> base] || [string match TAP* $base] || [string match FILL* $base]
      || [$inst isDoNotTouch]} continue
  incr count
  if {$count % 5 > 1} continue
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL"} { $inst swapMaster $twin }
}

# An ingress register clocked straight from the clock pin
set clock_net [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
  if {[string match {g_lane\[3\].u_ingress.pin_data_q\[20\]*} [string map {\\ {}} [$inst getName]]]} {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $clock_net
  }
}

# A chain cut at one flop
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

# An AND gate with a tied input after one macro read-data pin
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro $inst
    break
  }
}
foreach read_pin [$macro getITerms] {
  if {[$read_pin isOutputSignal]} break
}
set read_net [$read_pin getNet]
set gated_net [odb::dbNet_create $block damage_read_gated]
foreach load [$read_net getITerms] {
  if {[$load isInputSignal]} {
    $load disconnect
    $load connect $gated_net
  }
}
set tied_net [odb::dbNet_create $block damage_read_tied]
set tie [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_L] damage_read_tie]
[$tie findITerm H] connect $tied_net
set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_L] damage_read_gate]
[$gate findITerm A] connect $read_net
[$gate findITerm B] connect $tied_net
[$gate findITerm Y] connect $gated_net

# A chain file with one chain a fifth short and one AXI flop on a core chain
# Flops move between chains of the file only, and the headers follow, so the
# file still lists every scan flop once.
set file [open $::env(CHAINS)]
set chain_headers {}
set chain_flops {}
foreach line [split [read $file] \n] {
  if {[regexp {^chain (\d+) } $line -> number]} {
    dict set chain_headers $number $line
    dict set chain_flops $number {}
  } elseif {[string trim $line] ne ""} {
    dict lappend chain_flops $number $line
  }
}
close $file
set core_chains {}
set axi_chains {}
dict for {number header} $chain_headers {
  if {[string match "* clock clk *" $header]} { lappend core_chains $number }
  if {[string match "* clock aclk *" $header]} { lappend axi_chains $number }
}
lassign $core_chains giver taker
set flops [dict get $chain_flops $giver]
set moved [expr {[llength $flops] / 5}]
dict set chain_flops $giver [lrange $flops 0 end-$moved]
dict set chain_flops $taker [concat [dict get $chain_flops $taker] [lrange $flops end-[expr {$moved - 1}] end]]

set axi_chain [lindex $axi_chains 0]
set flops [dict get $chain_flops $axi_chain]
dict set chain_flops $axi_chain [lrange $flops 0 end-1]
dict lappend chain_flops $taker [lindex $flops end]

set damaged_chains [file join $::env(DAMAGE_DIR) scan_chains.txt]
set file [open $damaged_chains w]
dict for {number header} $chain_headers {
  set flops [dict get $chain_flops $number]
  puts $file [regsub {length \d+} $header "length [llength $flops]"]
  foreach flop $flops { puts $file $flop }
}
close $file
set ::env(CHAINS) $damaged_chains

# Spare flops removed, and one spare gate's input taken off its tie net
# The spares and their tie nets are dont_touch, and the database refuses to
# remove or disconnect such cells and nets: the damage drops the attribute
# for each edit and puts it back on what stays.
proc touch_spare_nets {value} {
  foreach net [[ord::get_db_block] getNets] {
    if {[string match spare_* [$net getName]]} { $net setDoNotTouch $value }
  }
}
touch_spare_nets 0
foreach inst [$block getInsts] {
  if {[string match spare_*_flop_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_*_nand2_0 [$inst getName]]} {
    $inst setDoNotTouch 0
    [$inst findITerm A] disconnect
    $inst setDoNotTouch 1
    break
  }
}
touch_spare_nets 1

# Three delay cells at the AXI clock root
set axi_net [[$block findBTerm aclk] getNet]
set delay_master [$db findMaster HB4xp67_ASAP7_75t_L]
for {set stage 0} {$stage < 3} {incr stage} {
  set delay [odb::dbInst_create $block $delay_master damage_axi_delay_$stage]
  set pin_box [[lindex [[$block findBTerm aclk] getBPins] 0] getBBox]
  $delay setLocation [$pin_box xMin] [$pin_box yMax]
  $delay setPlacementStatus PLACED
  set delayed [odb::dbNet_create $block damage_axi_delayed_$stage]
  foreach load [$axi_net getITerms] {
    $load disconnect
    $load connect $delayed
  }
  [$delay findITerm A] connect $axi_net
  [$delay findITerm Y] connect $delayed
  set axi_net $delayed
}

# Bump feed points for the drop analysis
# Usage: DESIGN=2_floorplan.odb CONFIG=signoff/rseq.toml openroad -exit scripts/bump_sources.tcl
#
# The chip's bumps stand 50 um apart on each rail, VDD on columns from
# x = 20.91 um and rows from y = 37.5 um, VSS on columns from x = 8.41 um and
# rows from y = 12.5 um, so that the VSS rows lie within 12.5 um of the
# block's north and south edges. Each column lies on one of our M9 straps of
# its rail. A bump's 16 um pad joins every strap of its rail under it, and
# feeds each of them at points 2 um apart. The points replace the generated
# part of the sign-off configuration.
set pitch 50.0
set pad 16.0
set step 2.0

read_db $::env(DESIGN)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($units)}]

proc straps {block net_name units} {
  set found {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend found [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
        [expr {[$box yMin] / double($units)}] [expr {[$box yMax] / double($units)}]]
    }
  }
  if {![llength $found]} {
    error "no M9 straps on $net_name"
  }
  return [lsort -real -index 0 $found]
}

set lines {}
foreach {net_name first_x first_y} {VDD 20.91 37.5 VSS 8.41 12.5} {
  set points {}
  set bumps 0
  set all [straps $block $net_name $units]
  for {set column $first_x} {$column < $die_width} {set column [expr {$column + $pitch}]} {
    set under {}
    foreach strap $all {
      if {abs([lindex $strap 0] - $column) <= $pad / 2} {
        lappend under $strap
      }
    }
    if {![llength [lmap strap $under {expr {abs([lindex $strap 0] - $column) < 0.01 ? 1 : [continue]}}]]} {
      error "$net_name bump column at $column um has no M9 strap of its rail"
    }
    set high [tcl::mathfunc::max {*}[lmap strap $under {lindex $strap 2}]]
    for {set y $first_y} {$y - $pad / 2 < $high} {set y [expr {$y + $pitch}]} {
      incr bumps
      foreach strap $under {
        lassign $strap x low top
        for {set offset [expr {-$pad / 2}]} {$offset <= $pad / 2} {set offset [expr {$offset + $step}]} {
          set point_y [expr {$y + $offset}]
          if {$point_y < $low || $point_y > $top} continue
          lappend points [format {["M9", %.3f, %.3f]} $x $point_y]
        }
      }
    }
  }
  puts "$net_name: $bumps bumps, [llength $points] feed points"
  lappend lines "sources.$net_name = \[[join $points {, }]\]"
}

# Generated block of the configuration
set begin "# bump feed points, written by scripts/bump_sources.tcl; do not edit"
set end "# end of bump feed points"
set config [open $::env(CONFIG)]
set text [read $config]
close $config
set first [string first $begin $text]
set last [string first $end $text]
if {$first < 0 || $last < $first} {
  error "$::env(CONFIG) has no generated block of bump feed points"
}
set text "[string range $text 0 [expr {$first - 1}]]$begin\n[join $lines \n]\n[string range $text $last end]"
set config [open $::env(CONFIG) w]
puts -nonewline $config $text
close $config

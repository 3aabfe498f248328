# Nerite-RTS bump source points

# Prints the [power] sources lines of the level's sign-off configuration:
# for each bump in the pdn stage's bumps_NET.vsrc, the centre of every M9
# strap of its net under the 16 um pad, at the pad's centre row and 6 um
# above and below.
source [file join [file dirname [info script]] .. flow level.tcl]
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : $::level(LEVEL_BUILD)}]
puts "Bump feed points of $build/2_pdn.odb for $::level(LEVEL_CONFIG)"
read_db $build/2_pdn.odb
set block [ord::get_db_block]
if {[$block getName] ne $::level(LEVEL_TOP)} {
  puts "MISS $build/2_pdn.odb holds [$block getName], not $::level(LEVEL_TOP)"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]

# Collect each net's M9 straps
proc straps {block net} {
  set found {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $found
}

# List the points under each bump
set failed 0
foreach net {VDD VSS} {
  set points {}
  set strap_list [straps $block $net]
  set channel [open $build/bumps_$net.vsrc]
  foreach line [split [string trim [read $channel]] \n] {
    lassign [split [string map {" " ""} $line] ,] x y size
    set half [expr {$size / 2.0}]
    set count 0
    set bump {}
    foreach strap $strap_list {
      lassign $strap x0 y0 x1 y1
      set centre [expr {($x0 + $x1) / 2.0 / $dbu}]
      if {abs($centre - $x) > $half} continue
      foreach dy {-6.0 0.0 6.0} {
        set point_y [expr {$y + $dy}]
        if {$point_y * $dbu < $y0 || $point_y * $dbu > $y1} continue
        lappend bump [format {["M9", %.3f, %.3f]} $centre $point_y]
        incr count
      }
    }
    lappend points "  [join $bump {, }],"
    if {$count == 0} {
      puts "MISS no $net strap under the bump at $x, $y"
      set failed 1
    }
  }
  close $channel
  puts "sources.$net = \["
  puts [join $points \n]
  puts "\]"
}
if {$failed} { exit 1 }

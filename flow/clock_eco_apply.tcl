# Nerite-RTS clock step on the routed layout: mend the slow clock nets
#
# make clock-eco runs flow/clock_eco.tcl and then this step; flow/finish.tcl
# reads 7_clock.odb. Without a listed net the routed database goes on
# unchanged.
#
# Each net that flow/clock_eco.tcl listed gets one new buffer for its slow
# load pins, with the driver's cell. Where another net of the same tree, at
# the same depth below the tree's root, has a load pin within
# clock_eco_reach of the slow pins' middle, the buffer stands at that
# middle and hangs on that neighbouring net: the slow loads then lie one
# buffer deeper, and the long wire that made them slow is gone. On the
# floorplan that is the usual case: a tree buffer in a channel between
# SRAMs drives loads on the far side of one, and the horizontal tracks over
# the SRAMs (M6 alone, since the macros block M1 to M4) are full, so its
# wire goes round. Otherwise the buffer is a copy of the driver on the
# driver's own input net (a repeater after the driver where the driver or
# the loads are not tree buffers), halfway between the driver and the slow
# pins' middle.
#
# Only the new cells move in legalization. Incremental global routing gives
# the touched nets new guides, with the settings of flow/route.tcl. The
# detailed route then starts again from every net's guides: every signal
# wire is destroyed first. An incremental detailed route over the old wires
# stopped on nerite_rts's release build in its third iteration, 45 minutes
# in, with DRT-1231 (no access point) on a pin of a net that the step had
# not touched, and wrote no database.
#
# CLOCK_ECO_GLOBAL_ONLY=1 stops after global routing, with the new nets'
# slews on global-route parasitics, for a trial.

source [file join [file dirname [info script]] corners.tcl]
set list_file $scratch/clock_eco_nets.txt
if {![file exists $list_file]} {
  error "no list of slow clock nets $list_file: run flow/clock_eco.tcl first"
}
set channel [open $list_file]
set listed [split [string trim [read $channel]] \n]
close $channel
if {[llength $listed] == 0 || [lindex $listed 0] eq ""} {
  file copy -force $build/7_eco.odb $build/7_clock.odb
  puts "Clock ECO: no slow clock net, 7_clock.odb is 7_eco.odb"
  exit
}

read_stage $build/7_eco.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Route as flow/route.tcl does
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
global_route -start_incremental

# Keep a point out of the macros' halo, as the clock-tree stage does
proc outside_macros {x y} {
  set margin 1350
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -real -index 0 $moves] 0] move x y
  }
  return [list [expr {int($x)}] [expr {int($y)}]]
}

# Where the straight line from (x0, y0) to (x1, y1) crosses macros, the
# corner of the last one's halo on the far side, on the side nearer
# (x0, y0); else nothing. From there one wire runs along the macro's edge
# and the other down its side, and neither crosses it: the tracks over the
# macros are the ones that detailed routing runs out of.
proc corner_past_macros {x0 y0 x1 y1} {
  set margin 1350
  set corner {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set bx0 [expr {[$box xMin] - $margin}]
    set by0 [expr {[$box yMin] - $margin}]
    set bx1 [expr {[$box xMax] + $margin}]
    set by1 [expr {[$box yMax] + $margin}]
    # Clip the segment to the box (Liang-Barsky); t_in is where it enters
    set t_in 0.0
    set t_out 1.0
    set dx [expr {$x1 - $x0}]
    set dy [expr {$y1 - $y0}]
    set crosses 1
    foreach {p q} [list [expr {-$dx}] [expr {$x0 - $bx0}] $dx [expr {$bx1 - $x0}] \
                        [expr {-$dy}] [expr {$y0 - $by0}] $dy [expr {$by1 - $y0}]] {
      if {$p == 0} {
        if {$q < 0} { set crosses 0 }
        continue
      }
      set t [expr {double($q) / $p}]
      if {$p < 0} { set t_in [expr {max($t_in, $t)}] } else { set t_out [expr {min($t_out, $t)}] }
    }
    if {!$crosses || $t_in >= $t_out} continue
    # Keep the macro that the line leaves last, nearest the loads
    if {$corner ne "" && $t_out <= $last_out} continue
    set last_out $t_out
    set x [expr {$x1 < $bx0 ? $bx0 : ($x1 > $bx1 ? $bx1 : ($x0 < ($bx0 + $bx1) / 2 ? $bx0 : $bx1))}]
    set y [expr {$y0 > $by1 ? $by1 : ($y0 < $by0 ? $by0 : (abs($y0 - $by0) < abs($y0 - $by1) ? $by0 : $by1))}]
    set corner [list [expr {int($x)}] [expr {int($y)}]]
  }
  return $corner
}

# Hold every placed cell where it is while the new cells are legalized
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {PLACED}} {
    lappend held $inst
    $inst setPlacementStatus LOCKED
  }
}

# Root net and depth of a clock net: the buffers between its driver and
# the first driver that is not a buffer (a clock gate, or the clock port)
proc tree_position {net} {
  set depth 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} break
    set net $input
    incr depth
  }
  return [list [$net getName] $depth]
}

# A neighbouring net serves within this distance of the slow pins' middle
set clock_eco_reach [expr {[info exists ::env(CLOCK_ECO_REACH_UM)] ? $::env(CLOCK_ECO_REACH_UM) : 20.0}]
set listed_names {}
foreach line $listed { lappend listed_names [lindex $line 0] }

set touched [dict create]
set new_nets {}
set index 0
foreach line $listed {
  lassign $line net_name pin_names
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "no net $net_name" }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} { error "net $net_name has no driver" }
  set loads {}
  foreach name $pin_names {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] ne $net} { error "$name is not a load of $net_name" }
    lappend loads $iterm
  }
  set sum_x 0.0
  set sum_y 0.0
  set buffers_only 1
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set buffers_only 0 }
  }
  set mid_x [expr {$sum_x / [llength $loads]}]
  set mid_y [expr {$sum_y / [llength $loads]}]
  lassign [$driver getAvgXY] found driver_x driver_y
  set driver_inst [$driver getInst]
  set driver_is_buffer [string match BUF* [[$driver_inst getMaster] getName]]

  # The nearest load pin of another net of the same tree at the same depth
  set position [tree_position $net]
  set neighbour ""
  set neighbour_distance 1e12
  if {$buffers_only && $driver_is_buffer} {
    foreach other [$block getNets] {
      if {[$other getSigType] ne "CLOCK" || $other eq $net} continue
      if {[$other getName] in $listed_names} continue
      if {[dict exists $touched [$other getName]]} continue
      if {[tree_position $other] ne $position} continue
      foreach iterm [$other getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($x - $mid_x) + abs($y - $mid_y)}]
        if {$distance < $neighbour_distance} {
          set neighbour $other
          set neighbour_distance $distance
        }
      }
    }
  }

  set name clkbuf_eco_$index
  incr index
  if {$neighbour ne "" && $neighbour_distance <= $clock_eco_reach * $dbu} {
    lassign [outside_macros $mid_x $mid_y] x y
    set input_net $neighbour
    set master [$driver_inst getMaster]
    set kind [format "on %s, same tree depth, its nearest load %.1f um away" [$neighbour getName] \
      [expr {$neighbour_distance / $dbu}]]
  } elseif {$buffers_only && $driver_is_buffer} {
    # Halfway from the input's driver, or past the macros that lie between
    set input_net [[$driver_inst findITerm A] getNet]
    set source_x $driver_x
    set source_y $driver_y
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal]} { lassign [$iterm getAvgXY] found source_x source_y }
    }
    set corner [corner_past_macros $source_x $source_y $mid_x $mid_y]
    if {$corner ne ""} {
      lassign $corner x y
    } else {
      lassign [outside_macros [expr {($driver_x + $mid_x) / 2.0}] [expr {($driver_y + $mid_y) / 2.0}]] x y
    }
    set master [$driver_inst getMaster]
    if {[llength $loads] == [llength [$net getITerms]] - 1} {
      # Every load is slow: the driver itself moves
      $driver_inst setPlacementStatus PLACED
      $driver_inst setLocation $x $y
      foreach touched_net [list $net $input_net] {
        dict set touched [$touched_net getName] $touched_net
      }
      puts [format "Clock ECO: net %s, %d slow loads, driver %s moved to (%.2f, %.2f) um, %.1f um from where it stood" \
        $net_name [llength $loads] [$driver_inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]]
      continue
    }
    set kind "copy of [$driver_inst getName] on its input net"
  } else {
    lassign [outside_macros [expr {($driver_x + $mid_x) / 2.0}] [expr {($driver_y + $mid_y) / 2.0}]] x y
    set input_net $net
    set master [$db findMaster BUFx12_ASAP7_75t_L]
    set kind "repeater after [$driver_inst getName]"
  }
  set inst [odb::dbInst_create $block $master $name]
  set new_net [odb::dbNet_create $block [string map {clkbuf_ clknet_} $name]]
  $new_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $new_net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $new_net
  }
  foreach touched_net [list $net $input_net $new_net] {
    dict set touched [$touched_net getName] $touched_net
  }
  lappend new_nets $new_net
  puts [format "Clock ECO: net %s, %d slow loads on %s (%s, %s) at (%.2f, %.2f) um, %.1f um from the driver" \
    $net_name [llength $loads] $name [$master getName] $kind [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]]
}

detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# New guides for the touched nets
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $scratch/congestion_clock_eco.rpt

# Slews on the touched nets, with global-route parasitics
source $platform/setRC.tcl
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
dict for {name net} $touched {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set worst [expr {max($worst, [sta::get_property [get_pins [$iterm getName]] slew_max])}]
  }
  puts [format "Clock ECO: net %s, worst load pin %.1f ps at SS on global-route parasitics" $name $worst]
}
if {[info exists ::env(CLOCK_ECO_GLOBAL_ONLY)]} { exit }

# Route every net again in detail from its guides
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  odb::dbWire_destroy $wire
  incr destroyed
}
puts "Clock ECO: $destroyed nets lose their wires and are routed again from their guides"
detailed_route -output_drc $scratch/clock_eco_drc.rpt -output_maze $scratch/clock_eco_maze.log \
  -drc_report_iter_step 10 -verbose 1
check_antennas -report_file $scratch/clock_eco_antenna.rpt
puts "Clock ECO: [dict size $touched] nets with new guides, [llength $new_nets] new buffers"
write_db $build/7_clock.odb

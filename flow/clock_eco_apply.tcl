# Nerite-RTS clock step on the routed layout: mend the slow clock nets
#
# Not part of the build: make does not run this step, and flow/finish.tcl
# reads 7_eco.odb. At commit d3e73d2 the build ran it (make clock-eco,
# 7_clock.odb). On nerite_rts's release build it listed two nets and
# placed two buffers, but the incremental detailed route stopped in its
# third iteration, 45 minutes in, with DRT-1231 (no access point for the
# scan input of u_host_side.u_scene_loader.shadow_chirps[6], on a net that
# the step did not touch), and wrote no database. To run it by hand:
# LEVEL=... BUILD_DIR=... openroad flow/clock_eco.tcl, then
# flow/clock_eco_apply.tcl, then point flow/finish.tcl at 7_clock.odb.
#
# For each net that flow/clock_eco.tcl listed, the slow load pins get a
# buffer halfway between the net's driver and their middle, as the
# clock-tree stage gives far loads: a copy of the driver on the driver's
# own input net where the driver and the loads are tree buffers, so that the
# loads keep the number of buffers above them, else a repeater after the
# driver. Only the new cells move in legalization. The touched nets lose
# their wires and are routed again incrementally, globally and in detail,
# with the settings of flow/route.tcl. Without a listed net the routed
# database goes on unchanged.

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

# Hold every placed cell where it is while the new cells are legalized
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {PLACED}} {
    lappend held $inst
    $inst setPlacementStatus LOCKED
  }
}

set touched [dict create]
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
  lassign [outside_macros [expr {($driver_x + $mid_x) / 2.0}] [expr {($driver_y + $mid_y) / 2.0}]] x y
  set driver_inst [$driver getInst]
  set name clkbuf_eco_$index
  incr index
  if {$buffers_only && [string match BUF* [[$driver_inst getMaster] getName]]} {
    set input_net [[$driver_inst findITerm A] getNet]
    set master [$driver_inst getMaster]
    set kind "copy of [$driver_inst getName]"
  } else {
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
  puts [format "Clock ECO: net %s, %d slow loads on %s (%s, %s) at (%.2f, %.2f) um, %.1f um from the driver" \
    $net_name [llength $loads] $name [$master getName] $kind [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]]
}

detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# Route the touched nets again
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $scratch/congestion_clock_eco.rpt
detailed_route -output_drc $scratch/clock_eco_drc.rpt -drc_report_iter_step 10 -verbose 1
puts "Clock ECO: [dict size $touched] nets routed again"
write_db $build/7_clock.odb

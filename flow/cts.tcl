# Nerite-RTS clock tree

source [file join [file dirname [info script]] corners.tcl]
read_stage $build/4_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the constraints with ideal clocks
read_constraints

# Estimate clock wires on M5 and above
# The platform's clock estimate is 51 ohm/um, but the tree runs on M5 (19).
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M7

# Limit clock slew for the tree and its repair
set_max_transition 60 -clock_path [all_clocks]

# Detach the SRAM clock pins
# The tree builder would give the macros a tree of their own with its own
# insertion delay. They go back on the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend macro_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "Detached [llength $macro_clocks] SRAM clock pins"

# Build the trees
# With the tree builder's own limit of 15 loads a net, the last level of
# each H-tree spread 12 to 19 buffers over up to 60 um, and their inputs
# read 55 to 91 ps of slew at SS on the routed layout (run first_pass_4ch).
# A fanout limit of 8 gives each tree one more level, so that no H-tree net
# reaches that far, and it also makes each leaf cluster at most 8 registers
# (sink clustering takes the same limit): about twice as many clock
# buffers. The limit holds only for the tree builder; signal nets are
# repaired without one, as before.
# Release 1.1 built every level of every tree with BUFx12, leaves too:
# 3.2 mW of clock power at TT. Each leaf cluster of at most 8 registers
# now gets a BUFx4 (sink_clustering_buffer), which keeps every register's
# clock slew under clock_slew_target; the tree builder characterizes its
# wire segments with the BUFx4 to BUFx12 of tree_buffers and roots each
# tree at a BUFx12. CTS_BUF_LIST, CTS_SINK_BUF and CTS_TREE_BUF change
# them for trials of this stage alone (run record Power recovery, release
# 1.2: a tree built with BUFx6f levels through -tree_buf read up to
# 80.5 ps at SS and spread the registers from -45 to +73 ps).
set_max_fanout 8 [current_design]
repair_clock_inverters
set tree_buffers [expr {[info exists ::env(CTS_BUF_LIST)] ? $::env(CTS_BUF_LIST) : \
  {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}}]
set leaf_buffer [expr {[info exists ::env(CTS_SINK_BUF)] ? $::env(CTS_SINK_BUF) : "BUFx4_ASAP7_75t_L"}]
set tree_level_args {}
if {[info exists ::env(CTS_TREE_BUF)]} { set tree_level_args [list -tree_buf $::env(CTS_TREE_BUF)] }
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $tree_buffers {*}$tree_level_args \
  -sink_clustering_buffer $leaf_buffer \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
  -repair_clock_nets -apply_ndr half
set_max_fanout 100000 [current_design]

# Buffer each clock port and repeat its wire
# The port's driver, a BUFx4 in the constraints, reached the tree's root
# and the buffers that share its net over the wire from the pin: 68.7 ps
# of slew at host_clk's root buffer (run first_pass_4ch), whose pin lies
# at the south end of the west edge. A buffer at the pin drives that wire,
# repeated every feed_segment towards the middle of its loads.
set feed_segment 40.0
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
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
# Place a new clock buffer between a net and a new net
proc clock_buffer {name input_net x y {master ""}} {
  set block [ord::get_db_block]
  if {$master eq ""} { set master $::buffer_master }
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block [string map {clkbuf_ clknet_} $name]]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

# Put a new clock buffer in front of every load of a net
proc buffer_loads {name net x y} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  set buffered [clock_buffer $name $net $x $y]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  return $buffered
}

foreach name {core_clk host_clk} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set sum_x 0.0
  set sum_y 0.0
  set loads [[$block findNet $name] getITerms]
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set mid_x [expr {$sum_x / [llength $loads]}]
  set mid_y [expr {$sum_y / [llength $loads]}]
  set distance [expr {double(abs($mid_x - $pin_x) + abs($mid_y - $pin_y)) / $dbu}]
  set repeaters [expr {max(0, int(ceil($distance / $feed_segment)) - 1)}]
  set net [$block findNet $name]
  for {set step 0} {$step <= $repeaters} {incr step} {
    set fraction [expr {double($step) / ($repeaters + 1)}]
    lassign [outside_macros [expr {$pin_x + $fraction * ($mid_x - $pin_x)}] [expr {$pin_y + $fraction * ($mid_y - $pin_y)}]] x y
    set net [buffer_loads clkbuf_port_${name}_$step $net $x $y]
  }
  puts [format "Clock port %s buffered at the pin and repeated %d times over %.1f um" $name $repeaters $distance]
}

# Repeat the wires to the tree's far loads
# Even with the fanout limit, some tree nets reach a few loads far away:
# 98 ps of slew estimated at SS at a leaf buffer 83 um from its driver in
# nerite_rts's register branch, and 58 ps at the streamer's clock gate,
# 58 um from the buffer of the gates' tree in nerite_rts4 (trials of the
# tree stage, run record Clock-tree slew at every pin). Each group of loads
# that lie together (within loads_together) and whose slew, estimated from
# placement at SS, passes clock_slew_target gets a buffer of its own,
# halfway between the net's driver and the group, where the group lies
# repeat_span or more from the driver; nearer loads are slow from the
# driver's own edge, which a buffer does not mend. Where the group is tree
# buffers and the driver is one too, the new buffer is a copy of the driver
# on the driver's own input net, so that the group keeps its number of
# buffers and its arrival (a repeater after the driver put nerite_rts's
# trigger register 39 ps after the mean, against 23 ps with the copy). A
# group of gates or registers gets a repeater after the driver and arrives
# one buffer later, less the wire that it saves. This runs for up to three
# rounds, since a copy loads the net above. In run tree_slew_4ch the
# render's clock gate, estimated at 49.7 ps after repair, read 58.8 ps
# routed at SS (run record Clock-tree slew at every pin), 18% more; the
# target of 45 ps puts that much below the specification's 57 ps at SS
# (3 ps under the 60 ps limit).
set clock_slew_target 45.0
set loads_together 15.0
set repeat_span 25.0
# Find every delay again after the tree's odb edits
# After odb edits the timer, asked for one pin's slew, can give a value
# that depends on which pins were read before it: in a trial of
# nerite_rts4, the render's clock gate read under 45 ps in the far-load
# loop below, and 45.71 ps when read first in the same round, as a fresh
# session reads it. Re-estimating the wires and invalidating the delays
# did not settle it alone; every judgment in this stage therefore follows
# a full delay update.
proc refresh_timing {} {
  estimate_parasitics -placement
  sta::delays_invalid
  sta::find_delays
}
set far_index 0
proc repeat_far_loads {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set total 0
  set moved {}
  for {set round 1} {$round <= 3} {incr round} {
    # A load moved in an earlier round is not judged again in this call,
    # so that a load is moved at most once a call
    refresh_timing
    set changes {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver ""
      set far {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } elseif {[$iterm isInputSignal] && ![dict exists $moved [$iterm getName]]} {
          set slew [sta::get_property [get_pins [$iterm getName]] slew_max]
          if {$slew > $::clock_slew_target} {
            lappend far $iterm
          }
        }
      }
      if {$driver eq "" || [llength $far] == 0} continue
      # Gather the far loads into groups that lie together
      set groups {}
      foreach iterm $far {
        lassign [$iterm getAvgXY] found x y
        set placed 0
        for {set g 0} {$g < [llength $groups]} {incr g} {
          lassign [lindex $groups $g] gx gy members
          if {double(abs($x - $gx) + abs($y - $gy)) / $dbu <= $::loads_together} {
            lset groups $g [list $gx $gy [concat $members [list $iterm]]]
            set placed 1
            break
          }
        }
        if {!$placed} { lappend groups [list $x $y [list $iterm]] }
      }
      lappend changes [list $net $driver $groups]
    }
    if {[llength $changes] == 0} break
    foreach change $changes {
      lassign $change net driver groups
      lassign [$driver getAvgXY] found driver_x driver_y
      foreach group $groups {
        lassign $group gx gy members
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $members {
          lassign [$iterm getAvgXY] found x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
        set mid_x [expr {$sum_x / [llength $members]}]
        set mid_y [expr {$sum_y / [llength $members]}]
        set span [expr {double(abs($mid_x - $driver_x) + abs($mid_y - $driver_y)) / $dbu}]
        if {$span < $::repeat_span} {
          puts [format "Clock net %s: %d loads over the target only %.1f um from the driver, left as they are" \
            [$net getName] [llength $members] $span]
          continue
        }
        lassign [outside_macros [expr {($driver_x + $mid_x) / 2.0}] [expr {($driver_y + $mid_y) / 2.0}]] x y
        set name clkbuf_far_$::far_index
        incr ::far_index
        # A tree buffer is copied, on its own input net, so that the far
        # loads keep the number of buffers above them; any other driver
        # (a clock gate, a port) gets a repeater after it
        set driver_inst [$driver getInst]
        set buffers_only 1
        foreach iterm $members {
          if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set buffers_only 0 }
        }
        if {$buffers_only && [string match BUF* [[$driver_inst getMaster] getName]]} {
          set repeated [clock_buffer $name [[$driver_inst findITerm A] getNet] $x $y [$driver_inst getMaster]]
        } else {
          set repeated [clock_buffer $name $net $x $y]
        }
        foreach iterm $members {
          $iterm disconnect
          $iterm connect $repeated
        }
        foreach iterm $members { dict set moved [$iterm getName] 1 }
        puts [format "Clock net %s: %d far loads repeated by %s, %.1f um from the driver" [$net getName] \
          [llength $members] $name [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]]
        incr total
      }
    }
    # A tree buffer that has given all its loads to a copy goes
    set removed 1
    while {$removed} {
      set removed 0
      foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver_inst ""
        set left 0
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} { set driver_inst [$iterm getInst] }
          if {[$iterm isInputSignal]} { incr left }
        }
        if {$left > 0 || $driver_inst eq "" || ![string match BUF* [[$driver_inst getMaster] getName]]} continue
        puts "Clock net [$net getName]: no loads left, [$driver_inst getName] removed"
        odb::dbInst_destroy $driver_inst
        odb::dbNet_destroy $net
        set removed 1
      }
    }
  }
  puts "Repeated $total groups of far clock loads"
  set ::moved_loads [dict keys $moved]
}

# Read the moved loads' slews again, as the session gives them after a
# parasitic estimate and a full delay update, so that they can be set
# against the fresh judgment below
proc probe_moved_loads {} {
  estimate_parasitics -placement
  set read {}
  foreach name $::moved_loads {
    lappend read [list $name [sta::get_property [get_pins $name] slew_max]]
  }
  sta::delays_invalid
  sta::find_delays
  foreach entry $read {
    lassign $entry name before
    set after [sta::get_property [get_pins $name] slew_max]
    puts [format "Moved load %s: %.1f ps read in the session, %.1f ps after a full delay update" $name $before $after]
  }
}
set_propagated_clock [all_clocks]
repeat_far_loads

probe_moved_loads

# Size each level of each tree's upper part to its loads
# The tree builder buffers every level above the leaves with BUFx12. Each
# level of each tree, deepest first, takes the smallest of upper_sizes
# with which every load of that level's buffers stays at or under
# upper_slew_target at SS, one size for the whole level, so that every
# path through the tree still passes one buffer of each size per level
# and the tree stays balanced. It runs once every other edit of the tree
# is made, so that each level is judged with all of its loads: the SRAM
# feeds' copies and the far loads' repeaters.
set upper_sizes {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L}
set upper_slew_target 40.0
proc tree_root_net {inst} {
  set net [[$inst findITerm A] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return [$net getName] }
    set net [[$driver findITerm A] getNet]
  }
}
proc size_upper_levels {} {
  global tree_depth upper_sizes upper_slew_target
  set block [ord::get_db_block]
  set tree_depth [dict create]
  set levels [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne "BUFx12_ASAP7_75t_L" || ![regexp {^clkbuf_[0-9]} $name]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    dict lappend levels [list [tree_root_net $inst] [tree_buffer_depth $inst]] $inst
  }
  refresh_timing
  set sized [dict create]
  foreach key [lsort -integer -decreasing -index 1 [dict keys $levels]] {
    set insts [dict get $levels $key]
    set chosen BUFx12_ASAP7_75t_L
    foreach size $upper_sizes {
      foreach inst $insts { replace_cell [$inst getName] $size }
      sta::find_delays
      set worst 0.0
      foreach inst $insts {
        set worst [expr {max($worst, [worst_load_slew [[$inst findITerm Y] getNet]])}]
      }
      if {$worst <= $upper_slew_target} {
        set chosen $size
        break
      }
    }
    if {$chosen eq "BUFx12_ASAP7_75t_L"} {
      foreach inst $insts { replace_cell [$inst getName] BUFx12_ASAP7_75t_L }
      sta::find_delays
    }
    dict incr sized [string map {_ASAP7_75t_L {}} $chosen] [llength $insts]
  }
  set line "Upper tree levels sized at $upper_slew_target ps: [dict size $levels] levels,"
  dict for {size count} $sized { append line " $count $size" }
  puts $line
}
proc tree_buffer_depth {inst} {
  global tree_depth
  if {[dict exists $tree_depth [$inst getName]]} { return [dict get $tree_depth [$inst getName]] }
  set depth 0
  set net [[$inst findITerm A] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set depth [expr {[tree_buffer_depth [$iterm getInst]] + 1}]
      }
    }
  }
  dict set tree_depth [$inst getName] $depth
  return $depth
}
proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set slew [sta::get_property [get_pins [$iterm getName]] slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  return $worst
}

# Find the port net above a clock net, through the tree's buffers
proc tree_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# List the ungated tree's buffers with their output arrival at SS
proc tree_buffers {root} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [tree_root $net] ne $root} continue
    set arrival [sta::get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    lappend found [list $inst $net $arrival]
  }
  return $found
}

# Hang each SRAM clock pin on its register tree
# Each pin gets a buffer of its own beside it, fed from the tree buffer
# whose arrival, plus the feed, comes nearest to 15 ps before the
# registers' mean, so that the macro is clocked with its registers. Its
# inputs then need little hold repair. No feed takes two.
# The feed starts at a copy of that tree buffer, placed beside it and
# driven from the same net, so that the wire to the macro loads a net of
# its own. Hung on the tree's own nets, these wires slowed the balancing
# chains and clocked the gated branches below them up to 84 ps after the
# mean (the clock-tree stage of build/flow5).
# A feed wire longer than feed_segment is repeated: one unrepeated wire of
# 217 um read 106 ps of slew at the input of the buffer beside the macro
# (run first_pass_4ch) against the tree's 60 ps. Where a feed would arrive
# early, buffers beside the macro make up the delay, so that a nearer tree
# buffer can serve. Each um of feed also costs a little in the choice, so
# that of two feeds that reach the target the nearer one is taken.
set_propagated_clock [all_clocks]
refresh_timing
# The delay buffers beside the macro drive only the next buffer: they are
# BUFx4, where release 1.1 used BUFx12. The repeaters keep BUFx12 for
# their wires, and so does the buffer that drives the macro's clock pin:
# as a BUFx4 it clocked the SRAMs of nerite_rts4 up to 35 ps later, after
# the registers' mean (trial of the tree stage).
set sram_local_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set macro_buffer_delay 35.0
set repeater_delay 25.0
set pad_delay 24.0
set wire_delay 0.3
set max_pads 4
set distance_cost 0.1
set taken {}
set index 0

foreach entry $macro_clocks {
  lassign $entry iterm root
  set target [expr {[mean_clock_arrival $root slow] - 15.0}]
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach candidate [tree_buffers $root] {
    lassign $candidate inst net arrival
    if {[$net getName] in $taken} continue
    lassign [$inst getLocation] feed_x feed_y
    set distance [expr {double(abs($feed_x - $x) + abs($feed_y - $y)) / $dbu}]
    set repeaters [expr {max(0, int(ceil($distance / $feed_segment)) - 1)}]
    set base [expr {$arrival + $macro_buffer_delay + $repeaters * $repeater_delay + $wire_delay * $distance}]
    set pads [expr {min($max_pads, max(0, int(round(($target - $base) / $pad_delay))))}]
    set estimate [expr {$base + $pads * $pad_delay}]
    set cost [expr {abs($estimate - $target) + $distance_cost * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_inst $inst
      set best_cost $cost
      set best_estimate $estimate
      set best_distance $distance
      set best_repeaters $repeaters
      set best_pads $pads
    }
  }
  if {$best eq ""} {
    error "no buffer of the $root tree can feed [[$iterm getInst] getName]"
  }
  lappend taken [$best getName]
  # Copy the chosen tree buffer beside it, so that the feed wire loads a
  # net of its own: on the tree net it would slow the branches below.
  lassign [$best_inst getLocation] tap_x tap_y
  set feed [clock_buffer clkbuf_sram_tap_$index [[$best_inst findITerm A] getNet] $tap_x $tap_y [$best_inst getMaster]]
  lappend taken [$feed getName]
  # Repeat the wire at even steps from the copy to the pin
  for {set step 1} {$step <= $best_repeaters} {incr step} {
    set fraction [expr {double($step) / ($best_repeaters + 1)}]
    lassign [outside_macros [expr {$tap_x + $fraction * ($x - $tap_x)}] [expr {$tap_y + $fraction * ($y - $tap_y)}]] step_x step_y
    set feed [clock_buffer clkbuf_sram_rep_${index}_$step $feed $step_x $step_y]
    lappend taken [$feed getName]
  }
  # Make up the delay beside the macro; the legalizer moves these off the pin
  for {set step 1} {$step <= $best_pads} {incr step} {
    set feed [clock_buffer clkbuf_sram_pad_${index}_$step $feed $x $y $sram_local_buffer]
    lappend taken [$feed getName]
  }
  set net [clock_buffer clkbuf_sram_$index $feed $x $y]
  lappend taken [$net getName]
  $iterm connect $net
  puts [format "SRAM %s/%s fed from %s %.1f um away, %d repeaters, %d delay buffers, estimated %.1f ps against %.1f" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] $best_distance \
    $best_repeaters $best_pads $best_estimate $target]
  incr index
}

# Judge the far loads again once the SRAM feeds hang on the tree
# A feed's first buffer is a copy of a tree buffer on that buffer's own
# input net, so it loads a net that the step above judged without it: in
# a trial of nerite_rts4 the render's clock gate, 74 um from its driver,
# read 45.7 ps once a feed's copy stood beside that driver.
repeat_far_loads

# Buffer registers left on an upper tree net
# The tree builder can leave a lone register on a net that drives leaf
# buffers, where its clock pin read 74 ps of slew at SS against the 60 ps
# limit at TT. Each such pin gets a buffer of its own beside it.
refresh_timing
set slow_clock_pins {}
foreach pin [sta::all_registers -clock_pins] {
  if {[sta::get_property $pin slew_max] > $clock_slew_target} { lappend slow_clock_pins $pin }
}
set index 0
foreach pin $slow_clock_pins {
  set slew [sta::get_property $pin slew_max]
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clkbuf_slew_$index -net_name clknet_slew_$index
  [$iterm getNet] setSigType CLOCK
  puts [format "Clock pin %s: %.1f ps of slew, buffered" [get_full_name $pin] $slew]
  incr index
}
# Size up the driver of every tree net whose loads are slow
# The tree builder takes its buffers from tree_buffers, BUFx12 only at the
# root, and gives each leaf cluster a leaf_buffer. The steps above load
# its nets further: copies for far loads and SRAM feeds, repeaters and
# buffers at slow clock pins. Each round estimates the wires afresh, and
# each tree buffer whose loads pass clock_slew_target at SS takes the next
# size up, until none does or the buffer is a BUFx12.
set upsizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L}
proc upsize_slow_drivers {} {
  global upsizes clock_slew_target
  set block [ord::get_db_block]
  set total 0
  for {set round 1} {$round <= 8} {incr round} {
    refresh_timing
    set changed 0
    set stuck 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver ""
      set worst 0.0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
        if {![$iterm isInputSignal]} continue
        set slew [sta::get_property [get_pins [$iterm getName]] slew_max]
        if {$slew > $worst} { set worst $slew }
      }
      if {$worst <= $clock_slew_target || $driver eq ""} continue
      set index [lsearch -exact $upsizes [[$driver getMaster] getName]]
      if {$index < 0 || $index == [llength $upsizes] - 1} {
        incr stuck
        continue
      }
      replace_cell [$driver getName] [lindex $upsizes [expr {$index + 1}]]
      incr changed
    }
    incr total $changed
    if {$changed == 0} break
  }
  puts "Tree buffers sized up for slew: $total in $round rounds, $stuck nets over the target with no larger size"
}
size_upper_levels
upsize_slow_drivers
proc report_tree_sizes {} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    dict incr counts [string map {_ASAP7_75t_L {}} $master]
  }
  set line "Tree buffers by size:"
  foreach master [lsort -dictionary [dict keys $counts]] { append line " [dict get $counts $master] $master" }
  puts $line
}
report_tree_sizes
global_connect

# Save the tree before repair
estimate_parasitics -placement
report_cts
write_db $scratch/5_cts_tree.odb
# Report the worst estimated slew at any pin of the tree and the clock
# buffers. CTS_TREE_ONLY=1 stops here, after the tree and its clock
# arrivals, for trials of the tree alone.
proc report_tree_slew {} {
  set block [ord::get_db_block]
  set worst 0.0
  set worst_pin ""
  set pins 0
  set buffers 0
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set net_worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} { incr buffers }
      if {![$iterm isInputSignal]} continue
      incr pins
      set slew [sta::get_property [get_pins [$iterm getName]] slew_max]
      if {$slew > $net_worst} { set net_worst $slew }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [$iterm getName]
      }
    }
    if {$net_worst > 45.0} { lappend nets [format "%s %.1f" [$net getName] $net_worst] }
  }
  puts [format "Tree slew, estimated at SS: worst %.1f ps at %s over %d pins, %d clock buffers" $worst $worst_pin $pins $buffers]
  foreach net $nets { puts "Tree slew over 45 ps: $net" }
}
report_tree_slew

# Judge every tree pin afresh
# A session of its own reads the tree's database, estimates its wires from
# placement and reads the slew at every input pin of every clock net at SS
# and FF, so that no value from before an edit of this session stands in.
# It prints the worst pin and every pin over its target, and sets each pin
# against the slew that this session reads for it.
set session_file $scratch/tree_slews_session.txt
set stream [open $session_file w]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    puts $stream [format "%s %.2f" [$iterm getName] [sta::get_property [get_pins [$iterm getName]] slew_max]]
  }
}
close $stream
set judge_log $scratch/tree_judge.log
if {[catch {exec env JUDGE_DB=$scratch/5_cts_tree.odb JUDGE_SESSION=$session_file JUDGE_TARGET=$clock_slew_target \
    openroad -no_init -no_splash -exit [file join [file dirname [info script]] tree_judge.tcl] > $judge_log 2>@1} error]} {
  puts "Tree judge failed: $error"
  exit 1
}
set stream [open $judge_log]
foreach line [split [read $stream] "\n"] {
  if {[string match "Tree *" $line]} { puts $line }
}
close $stream

if {[info exists ::env(CTS_TREE_ONLY)]} {
  set ::clock_tree_built 1
  read_constraints
  estimate_parasitics -placement
  report_clock_arrivals
  exit
}

# Count port budgets from the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_arrivals
report_corner_slack

# Repair slew, setup at SS, then hold at SS and FF
repair_design
repair_timing -setup -repair_tns 100
# The margin covers the largest loss of hold slack at FF from this stage's
# estimate to the routed, extracted layout of release 1.1 (run
# baseline_1_1_3ch, scripts/hold_margin.py): 19.5 ps at one scan input,
# 12.7 ps at the 0.1% quantile
repair_hold 20
report_hold_buffers
detailed_placement
check_placement -verbose

# Report the tree and slack
estimate_parasitics -placement
report_tree_slew
report_clock_arrivals
report_corner_slack
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 10 -format end
report_design_area

write_db $build/5_cts.odb

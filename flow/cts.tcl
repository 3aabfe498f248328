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
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
  -repair_clock_nets -apply_ndr half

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
# whose arrival, plus that buffer and the wire to it, comes nearest to 15 ps
# before the registers' mean, so that the macro is clocked with its
# registers. Its inputs then need little hold repair. No feed takes two.
# The feed is a copy of that tree buffer, placed beside it and driven from
# the same net, so that the long wire to the macro loads a net of its own.
# Hung on the tree's own nets, these wires slowed the balancing chains and
# clocked the gated branches below them up to 84 ps after the mean (the
# clock-tree stage of build/flow5); with the copies the registers lie
# within -32 to +38 ps of it.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set buffer_delay 25.0
set wire_delay 0.6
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
    set estimate [expr {$arrival + $buffer_delay + $wire_delay * $distance}]
    set miss [expr {abs($estimate - $target)}]
    if {$best eq "" || $miss < $best_miss} {
      set best $net
      set best_inst $inst
      set best_miss $miss
      set best_estimate $estimate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no buffer of the $root tree can feed [[$iterm getInst] getName]"
  }
  lappend taken [$best getName] clknet_sram_$index clknet_sram_tap_$index
  # Copy the chosen tree buffer beside it, so that the feed wire loads a
  # net of its own: on the tree net it would slow the branches below.
  set source [$best_inst findITerm A]
  set tap [odb::dbInst_create $block $buffer_master clkbuf_sram_tap_$index]
  set tap_net [odb::dbNet_create $block clknet_sram_tap_$index]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect [$source getNet]
  [$tap findITerm Y] connect $tap_net
  lassign [$best_inst getLocation] tap_x tap_y
  $tap setLocation $tap_x $tap_y
  $tap setPlacementStatus PLACED
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  # Place it on the pin and let the legalizer move it beside the macro
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "SRAM %s/%s fed from %s %.1f um away, estimated %.1f ps against %.1f" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] $best_distance \
    $best_estimate $target]
  incr index
}

# Buffer registers left on an upper tree net
# The tree builder can leave a lone register on a net that drives leaf
# buffers, where its clock pin read 74 ps of slew at SS against the 60 ps
# limit at TT. Each such pin gets a buffer of its own beside it.
estimate_parasitics -placement
set slow_clock_pins {}
foreach pin [sta::all_registers -clock_pins] {
  if {[sta::get_property $pin slew_max] > 50.0} { lappend slow_clock_pins $pin }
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
global_connect

# Save the tree before repair
estimate_parasitics -placement
report_cts
write_db $scratch/5_cts_tree.odb

# Count port budgets from the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_arrivals
report_corner_slack

# Repair slew, setup at SS, then hold at SS and FF
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 18
detailed_placement
check_placement -verbose

# Report the tree and slack
estimate_parasitics -placement
report_clock_arrivals
report_corner_slack
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 10 -format end
report_design_area

write_db $build/5_cts.odb

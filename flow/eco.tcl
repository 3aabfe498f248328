# Nerite-RTS ECO on the routed layout

source [file join [file dirname [info script]] corners.tcl]
read_stage $build/7_route.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Time the routed layout on its own extracted parasitics
proc extract_and_read {name} {
  global platform scratch
  set_cut_resistances
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $scratch/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $scratch/$name.spef
  }
}

# Read the constraints once the parasitics are in, since the port budgets
# count from the mean clock arrival that they give
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M5-M7
extract_and_read eco_before
set ::clock_tree_built 1
read_constraints
puts "Before the ECO"
report_corner_slack

# Swap a cell and keep the swap for the routed database
# Extraction drops the detailed router's patches from the database in
# memory, so this session writes no database: it lists its swaps, and
# flow/eco_apply.tcl makes them on the routed database.
set swaps {}
proc swap_cell {name master} {
  global swaps
  replace_cell $name $master
  lappend swaps [list $name $master]
}

# Swap cells on failing setup paths to their SLVT twins
# An SLVT cell has the LVT cell's footprint and pins, so a swap changes no
# wire. Registers and clock cells keep their Vt.
proc swap_failing_paths {margin} {
  global db
  # Collect the cells first: the paths are stale once a cell changes
  set cells [dict create]
  set ends [find_timing_paths -path_delay max -corner slow -slack_max $margin \
    -group_path_count 500 -endpoint_path_count 1 -sort_by_slack]
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} continue
      set inst [$iterm getInst]
      dict set cells [$inst getName] $inst
    }
  }
  set swapped 0
  dict for {name inst} $cells {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $master]} continue
    if {[regexp {^(SDF|DFF|ICG|DLL|TIE)} $master]} continue
    set on_clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set on_clock 1 }
    }
    if {$on_clock} continue
    set twin [$db findMaster [string range $master 0 end-1]SL]
    if {$twin eq "NULL"} continue
    swap_cell $name [$twin getName]
    incr swapped
  }
  return $swapped
}

# Keep swapping until setup meets with 10 ps to spare or nothing is left
# With 2 ps asked for, this stage read +2.3 ps at SS and sign-off +1.9 ps
# (build/flow5), on a path that still held two LVT buffers: the swaps are
# free of wiring, so they aim past the small difference between the
# flow's extraction and sign-off's.
for {set round 0} {$round < 12} {incr round} {
  set count [swap_failing_paths 10.0]
  puts "Setup round $round: $count cells swapped to SLVT"
  if {$count == 0} break
}
puts "After the Vt swaps"
report_corner_slack

# List the pins over their slew or capacitance limit
proc electrical_pins {} {
  with_output_to_variable report {
    report_check_types -max_slew -max_capacitance -violators
  }
  set pins {}
  foreach line [split $report \n] {
    if {[string match *VIOLATED* $line]} { lappend pins [lindex $line 0] }
  }
  return [lsort -unique $pins]
}

# Swap the driver of each such pin to its SLVT twin
# An SLVT cell drives harder with the same footprint, so no wire changes.
proc swap_electrical_drivers {} {
  global db
  set swapped 0
  foreach name [electrical_pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [[sta::sta_to_db_pin $driver] getInst]
      set master [[$inst getMaster] getName]
      if {![string match *_ASAP7_75t_L $master] || [regexp {^(SDF|DFF|ICG|TIE)} $master]} continue
      set twin [$db findMaster [string range $master 0 end-1]SL]
      if {$twin eq "NULL"} continue
      swap_cell [$inst getName] [$twin getName]
      incr swapped
    }
  }
  return $swapped
}

# Repair slew and capacitance by swaps alone
# Rerouting on the routed layout was tried and given up: after a full
# global route for new guides, the detailed router's first pass reported
# 1.29 million markers on a layout that had none. New cells are therefore
# added before routing (flow/route.tcl), and this stage only swaps Vt.
puts "Electrical misses: [llength [electrical_pins]]"
for {set round 0} {$round < 4} {incr round} {
  set count [swap_electrical_drivers]
  puts "Electrical round $round: $count drivers swapped to SLVT"
  if {$count == 0} break
}
puts "Electrical misses left: [llength [electrical_pins]]"

# Report hold, which this stage does not change
set worst_hold [expr {min([sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]], \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]])}]
puts [format "Worst hold %.1f ps" $worst_hold]

# Report the ECO's result on fresh parasitics
puts "After the ECO"
report_clock_arrivals
report_corner_slack
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -violators
report_design_area

# List the swaps
set channel [open $scratch/eco_swaps.txt w]
foreach swap $swaps { puts $channel $swap }
close $channel
puts "Listed [llength $swaps] swaps in $scratch/eco_swaps.txt"

# Utilization, SLVT share and static drop

# Read a setting from the environment
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# Take the level's folders
source [file join [file dirname [info script]] .. flow level.tcl]
set build [setting BUILD_DIR $::level(LEVEL_BUILD)]
set placed [setting PLACED_DB $build/4_place.odb]
set final [setting FINAL_DB $build/6_final.odb]
set ir_folder [setting IR_DIR $::level(LEVEL_SIGNOFF)/ir]
set slvt_limit [setting SLVT_LIMIT_PCT 25]
set ir_limit [setting IR_LIMIT_PCT 3.0]
set supply 0.7
set scale 1.25
set misses 0

# Record one miss
proc miss {text} {
  incr ::misses
  puts "MISS $text"
}

# Open a database of its own
proc open_block {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set chip [$db getChip]
  if {$chip eq "NULL"} { error "$file holds no design" }
  set block [$chip getBlock]
  if {[$block getName] ne $::level(LEVEL_TOP)} { error "$file holds [$block getName], not $::level(LEVEL_TOP)" }
  return $block
}

# Measure cells, taps and macros over the core, without fill and decap
proc utilization {block} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
}

# Count the share of logic cells in SLVT
proc slvt_share {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  if {$cells == 0} { error "no standard cells" }
  return [list [expr {100.0 * $slvt / $cells}] $slvt $cells]
}

# Count the clock buffers by size and the hold buffers by cell, with area
proc buffer_counts {block} {
  set clock [dict create]
  set hold [dict create]
  set hold_count 0
  set hold_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [string map {_ASAP7_75t_L {} _ASAP7_75t_SL {}} [$master getName]]
    if {[string match hold* [$inst getName]]} {
      dict incr hold $name
      incr hold_count
      set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / 1e6}]
      continue
    }
    if {![string match BUF* $name]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    dict incr clock $name
  }
  set clock_line "  clock buffers:"
  foreach size [lsort -dictionary [dict keys $clock]] { append clock_line " [dict get $clock $size] $size" }
  set hold_line [format "  hold buffers: %d cells, %.1f um2" $hold_count $hold_area]
  foreach cell [lsort [dict keys $hold]] { append hold_line ", [dict get $hold $cell] $cell" }
  return [list $clock_line $hold_line]
}

# Report the layout figures of one database
proc layout_figures {label file} {
  puts "$label: $file"
  if {![file exists $file]} {
    miss "$label: $file does not exist"
    return ""
  }
  if {[catch {open_block $file} block]} {
    miss "$label: cannot read $file ($block)"
    return ""
  }
  puts [format "  utilization %.1f%% (cells, taps and macros over the core)" [utilization $block]]
  set recorded [odb::dbDoubleProperty_find $block global_placement_utilization]
  if {$recorded ne "NULL"} {
    puts [format "  utilization at global placement %.1f%%" [$recorded getValue]]
  }
  if {[catch {slvt_share $block} share]} {
    miss "$label: cannot count cells ($share)"
    return $block
  }
  lassign $share percent slvt cells
  puts [format "  SLVT %.1f%% (%d of %d cells, limit %s%%)" $percent $slvt $cells $::slvt_limit]
  if {$percent > $::slvt_limit} { miss [format "$label: SLVT share %.1f%% is over %s%%" $percent $::slvt_limit] }
  foreach line [buffer_counts $block] { puts $line }
  return $block
}

# Report the placed and the final layout
layout_figures "Placed" $placed
set block [layout_figures "Final" $final]

# Name the loads and SRAMs from the final layout, else the placed one
# Taps, fill and decap draw no current, so only cells with signal pins
# and macros count as loads.
if {$block eq ""} {
  catch {open_block $placed} block
}
set loads {}
set macros {}
if {![catch {$block getInsts} insts]} {
  foreach inst $insts {
    set master [$inst getMaster]
    set name [string map {\\ {}} [$inst getName]]
    if {[$master isBlock]} { dict set macros $name 1 }
    if {[$master isBlock] || [$master getType] ni {CORE_SPACER CORE_WELLTAP}} { dict set loads $name 1 }
  }
}
if {[dict size $macros] == 0} { miss "no SRAM instances found to name in the drop results" }

# Read the worst drop of a rail, and of its SRAM pins, from sign-off's results
proc worst_drop {file ground} {
  set stream [open $file]
  set header [gets $stream]
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    close $stream
    error "unexpected header '$header'"
  }
  set worst {-1 {}}
  set worst_macro {-1 {}}
  set rows 0
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    lassign $fields instance terminal layer x y volts
    if {[llength $fields] != 6 || ![string is double -strict $volts]} {
      close $stream
      error "cannot read '$line'"
    }
    incr rows
    set drop [expr {$ground ? $volts : $::supply - $volts}]
    set instance [string map {\\ {}} $instance]
    if {![dict exists $::loads $instance]} continue
    set where "$instance/$terminal ($x, $y)"
    if {$drop > [lindex $worst 0]} { set worst [list $drop $where] }
    if {[dict exists $::macros $instance] && $drop > [lindex $worst_macro 0]} { set worst_macro [list $drop $where] }
  }
  close $stream
  if {$rows == 0 || [lindex $worst 0] < 0} { error "no rows of the design's cells" }
  return [list $worst $worst_macro]
}

# Scale each drop to 1.25 times the workload's power
# Static drop is linear in current, so the figure at the workload's power
# is multiplied by 1.25.
proc judge {label drop where} {
  set millivolts [expr {1000.0 * $::scale * $drop}]
  set percent [expr {100.0 * $::scale * $drop / $::supply}]
  puts [format "  %s: %.2f mV, %.2f%% of %.1f V at 1.25 times peak power (limit %s%%), at %s" \
    $label $millivolts $percent $::supply $::ir_limit $where]
  if {$percent > $::ir_limit} { miss [format "%s drop %.2f%% is over %s%%" $label $percent $::ir_limit] }
}

# Judge each rail and its SRAM pins
puts "Static drop: $ir_folder"
set sram_worst {-1 {}}
foreach net {VDD VSS} {
  set file [file join $ir_folder $net.voltage.csv]
  if {![file exists $file]} {
    miss "$file does not exist"
    continue
  }
  if {[catch {worst_drop $file [expr {$net eq "VSS"}]} result]} {
    miss "$file: $result"
    continue
  }
  lassign $result worst worst_macro
  judge "$net worst" {*}$worst
  if {[lindex $worst_macro 0] < 0} {
    miss "$file has no SRAM supply pin"
    continue
  }
  judge "$net worst SRAM pin" {*}$worst_macro
  if {[lindex $worst_macro 0] > [lindex $sram_worst 0]} { set sram_worst $worst_macro }
}
if {[lindex $sram_worst 0] >= 0} { judge "SRAM supply pin worst" {*}$sram_worst }

# Report
if {$misses > 0} {
  puts "FIGURES FAIL: $misses misses"
  exit 1
}
puts "FIGURES PASS"

# DAC output stage slack

# Take the level's build folder unless one is given
source [file join [file dirname [info script]] .. flow level.tcl]
if {![info exists ::env(BUILD_DIR)]} { set ::env(BUILD_DIR) $::level(LEVEL_BUILD) }
source [file join [file dirname [info script]] .. flow load.tcl]
set placed [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build/4_place.odb"}]
puts "DAC output stage of $placed, top $::level(LEVEL_TOP)"
if {![file exists $placed]} {
  puts "MISS $placed does not exist"
  exit 1
}
read_db $placed
set block [ord::get_db_block]
if {[$block getName] ne $::level(LEVEL_TOP)} {
  puts "MISS $placed holds [$block getName], not $::level(LEVEL_TOP)"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]

# Time as global placement does, at SS with placement parasitics
read_sdc constraints/nerite_rts_flow.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Find the fenced registers
set members {}
set region [$block findRegion dac_output_stage]
if {$region ne "NULL"} {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      if {[[$inst getMaster] isSequential]} { lappend members $inst }
    }
  }
}
if {[llength $members] == 0} {
  puts "MISS no register in the fence dac_output_stage"
  exit 1
}
# Look them up by their database names, which keep the escaped brackets
set registers [lmap inst $members { sta::find_instance [$inst getName] }]
if {"NULL" in $registers} {
  puts "MISS a fenced register is missing from the timing graph"
  exit 1
}
set ys [lmap inst $members { expr {double([lindex [$inst getLocation] 1]) / $dbu} }]
puts [format "Fenced registers: %d, y %.2f to %.2f um" [llength $members] \
  [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]

# Report the worst slack of one path set, and fail on an empty set
proc worst {label delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    puts "MISS $label: no timed path"
    exit 1
  }
  set path [lindex $paths 0]
  puts [format "%s: %.1f ps (%s)" $label [sta::time_sta_ui [$path slack]] \
    [get_full_name [$path pin]]]
}
set ready [get_ports dac_tready]
set outputs [get_ports {dac_tdata[*] dac_tvalid dac_tlast dac_tuser[*]}]
worst "Setup dac_tready to registers" max -from $ready -to $registers
worst "Hold dac_tready to registers" min -from $ready -to $registers
worst "Setup registers to dac outputs" max -from $registers -to $outputs
worst "Hold registers to dac outputs" min -from $registers -to $outputs
puts [format "Design setup WNS: %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "Design setup TNS: %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# Sum the half-perimeter wire length of a net and the nets after its inverters and buffers
proc chain_length {net} {
  global dbu
  set total 0.0
  set seen {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net in $seen} continue
    lappend seen $net
    set box [$net getTermBBox]
    set total [expr {$total + double([$box dx] + [$box dy]) / $dbu}]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set master [[$load getInst] getMaster]
      if {![string match {INV*} [$master getName]] && ![string match {BUF*} [$master getName]]} continue
      foreach out [[$load getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      }
    }
  }
  return $total
}
set ready_net [[$block findBTerm dac_tready] getNet]
puts [format "Wire dac_tready through its buffers: %.1f um" [chain_length $ready_net]]
set total 0.0
foreach inst $members {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set total [expr {$total + [chain_length [$iterm getNet]]}]
    }
  }
}
puts [format "Wire registers to dac outputs: %.1f um" $total]

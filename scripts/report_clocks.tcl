# Clock insertion delay and skew

# Read a setting from the environment
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# Take the level's folders
source [file join [file dirname [info script]] .. flow level.tcl]
set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set database [setting FINAL_DB [setting BUILD_DIR $::level(LEVEL_BUILD)]/6_final.odb]
set checks [setting CHECKS_DIR $::level(LEVEL_CHECKS)]
set mode [setting MODE func]
set corner [setting CORNER slow]
set sdc [setting SDC constraints/nerite_rts_$mode.sdc]
set kit_corner [dict get {slow SS fast FF} $corner]
puts "Clocks of $database in $mode mode at the $corner corner"
foreach file [list $database $sdc] {
  if {![file exists $file]} {
    puts "MISS $file does not exist"
    exit 1
  }
}

# Read every Vt at the corner, then the macros' typical views
foreach vt {LVT SLVT RVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    set file $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$release
    if {![file exists $file]} {
      puts "MISS $file does not exist"
      exit 1
    }
    read_liberty $file
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $::level(LEVEL_TOP)} {
  puts "MISS $database holds [$block getName], not $::level(LEVEL_TOP)"
  exit 1
}

# Extract a routed layout, else estimate from placement
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  puts "Extracting parasitics"
  # Give the cuts the platform's per-cut resistance, as the flow does
  set tech [ord::get_db_tech]
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $checks/figures/clocks_${mode}_$corner.spef
  file mkdir [file dirname $spef]
  write_spef $spef
  read_spef $spef
} else {
  puts "Estimating parasitics from placement: the layout is not routed"
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# Read the mode's constraints with propagated clocks
read_sdc $sdc
set_propagated_clock [all_clocks]

# Free scan_en for the clock figures
# OpenSTA passes no clock edge through a clock gate whose test pin is held
# at 1. The gates pass the clock either way, and scan_en reaches no other
# clock path, so the shift clocks are traced with it free.
if {$mode eq "shift"} { unset_case_analysis [get_ports scan_en] }

# Gather the late rising arrival at every register clock pin
set misses 0
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set arrivals {}
  set missing {}
  foreach pin [all_registers -clock $name -rise_clock $name -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend arrivals $arrival
    } else {
      lappend missing [get_full_name $pin]
    }
  }
  if {[llength $missing] > 0} {
    puts "MISS $name: [llength $missing] clock pins without an arrival, such as [lindex $missing 0]"
    incr misses
  }
  if {[llength $arrivals] == 0} {
    puts "MISS $name: no clock pin with an arrival"
    incr misses
    continue
  }
  set arrivals [lsort -real $arrivals]
  set first [lindex $arrivals 0]
  set last [lindex $arrivals end]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "%s %s %s: insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps over %d clock pins" \
    $name $mode $corner $first $last $mean [expr {$last - $first}] [llength $arrivals]]
}

# Measure slew at every pin of the clock tree
# Tree buffer and clock gate pins, macro clock pins and register clock pins
# all lie on the nets that the tree marks as clock nets. The specification
# limits the slew at the registers to 60 ps at the typical corner, and the
# tree is built under that limit at every one of its pins
# (set_max_transition -clock_path), to meet it at the slow corner. Every
# pin of every clock net is judged here at the limit, in each mode and at
# each corner; the registers' and macros' pins and the tree's inner pins
# (buffers, gates, and the feed buffers beside the SRAMs) are reported
# apart. Release 1.2 asks for 3 ps to spare at SS on the routed layout:
# the slow corner is judged at 57 ps, the fast one at the 60 ps limit.
set slew_limit [setting CLOCK_SLEW_LIMIT_PS [expr {$corner eq "slow" ? 57 : 60}]]
set worst [dict create sink {0.0 ""} inner {0.0 ""}]
set counts [dict create sink 0 inner 0]
set over [dict create sink 0 inner 0]
set shown 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin eq ""} {
      puts "MISS the timer has no pin [$iterm getName]"
      incr misses
      continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      puts "MISS no slew at [get_full_name $pin]"
      incr misses
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    set sink [expr {[$iterm isInputSignal] && [get_property $pin is_clock] && ![string match ICG* $master]}]
    set kind [expr {$sink ? "sink" : "inner"}]
    dict incr counts $kind
    if {$slew > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $slew [get_full_name $pin]]
    }
    if {$slew > $slew_limit} {
      if {$shown < 10} {
        puts [format "MISS clock slew %.1f ps at %s (%s, net %s), over %s ps" $slew [get_full_name $pin] $master [$net getName] $slew_limit]
        incr shown
      }
      dict incr over $kind
    }
  }
}
if {[dict get $counts sink] == 0} {
  puts "MISS no register or macro clock pin on a clock net"
  incr misses
}
if {[dict get $counts inner] == 0} {
  puts "MISS no tree buffer or gate pin on a clock net"
  incr misses
}
lassign [dict get $worst sink] sink_slew sink_pin
lassign [dict get $worst inner] inner_slew inner_pin
puts [format "clock slew %s %s: registers and macros worst %.1f ps at %s over %d pins, %d over %s ps" \
  $mode $corner $sink_slew $sink_pin [dict get $counts sink] [dict get $over sink] $slew_limit]
puts [format "clock slew %s %s: tree buffers and gates worst %.1f ps at %s over %d pins, %d over %s ps" \
  $mode $corner $inner_slew $inner_pin [dict get $counts inner] [dict get $over inner] $slew_limit]
incr misses [expr {[dict get $over sink] + [dict get $over inner]}]

# Report
if {$misses > 0} {
  puts "CLOCKS FAIL: $misses misses"
  exit 1
}
puts "CLOCKS PASS"

# Nerite-RTS clock tree judged afresh
#
# Reads a clock-tree database in a session of its own, estimates its wires
# from placement as the clock-tree stage does, and reads the slew at every
# input pin of every clock net (tree buffers, clock gates, SRAM feeds,
# register and macro clock pins), the worse of SS and FF. Prints the worst
# pin, every pin over JUDGE_TARGET, and, where JUDGE_SESSION lists the
# slews that the calling session read, the pins where the two differ most.
# Fails on a database or session file it cannot read, or on no pins.

source [file join [file dirname [info script]] corners.tcl]
foreach key {JUDGE_DB JUDGE_TARGET} {
  if {![info exists ::env($key)]} { error "tree_judge: $key is not set" }
}
read_stage $::env(JUDGE_DB)
set block [ord::get_db_block]
set target $::env(JUDGE_TARGET)

set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M7
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set session [dict create]
if {[info exists ::env(JUDGE_SESSION)]} {
  set stream [open $::env(JUDGE_SESSION)]
  foreach line [split [read $stream] "\n"] {
    if {$line eq ""} continue
    if {[llength $line] != 2 || ![string is double [lindex $line 1]]} { error "tree_judge: unparsed line '$line'" }
    dict set session [lindex $line 0] [lindex $line 1]
  }
  close $stream
}

set worst 0.0
set worst_pin ""
set pins 0
set over {}
set differences {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set name [$iterm getName]
    set slew [sta::get_property [get_pins $name] slew_max]
    incr pins
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {$slew > $target} { lappend over [list $name $slew] }
    if {[dict exists $session $name]} {
      lappend differences [list $name [dict get $session $name] $slew [expr {abs($slew - [dict get $session $name])}]]
    }
  }
}
if {$pins == 0} { error "tree_judge: no clock pins in $::env(JUDGE_DB)" }
puts [format "Tree judged afresh: worst %.1f ps at %s over %d pins, %d over %.1f ps" $worst $worst_pin $pins [llength $over] $target]
foreach entry [lsort -real -decreasing -index 1 $over] {
  puts [format "Tree pin over target: %s %.1f ps" {*}$entry]
}
if {[dict size $session]} {
  set shown 0
  foreach entry [lsort -real -decreasing -index 3 $differences] {
    lassign $entry name before after difference
    if {$shown == 5 || $difference < 0.05} break
    puts [format "Tree pin read apart: %s %.1f ps in the session, %.1f ps afresh" $name $before $after]
    incr shown
  }
  if {$shown == 0} { puts "Tree pins read apart: none, every pin within 0.05 ps of the session" }
}

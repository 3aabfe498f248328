# Nerite-RTS clock step on the routed layout: find the slow clock nets
#
# make clock-eco runs this session and then flow/clock_eco_apply.tcl, which
# writes 7_clock.odb for flow/finish.tcl.
#
# The clock-tree stage judges every tree pin on placement estimates, and
# global routing keeps them, but detailed routing can still take a clock
# net far round: in run rc2_3ch one leaf net of the render's tree routed
# 102.7 um where both estimates read 35.4 ps, and six leaf buffers read 63.7
# to 65.7 ps at SS once extracted. This session extracts the routed layout
# after the ECO swaps, reads the slew at every load pin of every clock net
# with propagated clocks (the larger of SS and FF, which is SS), and lists
# each net with a load pin over clock_eco_target, with those pins, for
# flow/clock_eco_apply.tcl. Extraction drops the detailed
# router's patches from the database in memory, so this session writes no
# database.

source [file join [file dirname [info script]] corners.tcl]
read_stage $build/7_eco.odb
set block [ord::get_db_block]

# The project's clock check judges SS at 57 ps; the step acts from 52 ps,
# which leaves the difference between this extraction with two corners
# loaded and the check's single-corner session
set clock_eco_target [expr {[info exists ::env(CLOCK_ECO_TARGET_PS)] ? $::env(CLOCK_ECO_TARGET_PS) : 52.0}]

source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M5-M7
set_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $scratch/clock_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $scratch/clock_eco.spef
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# List the nets with a slow load pin
set channel [open $scratch/clock_eco_nets.txt w]
set listed 0
set worst 0.0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set slow {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set slew [sta::get_property [get_pins [$iterm getName]] slew_max]
    if {![string is double -strict $slew]} {
      error "no slew at [$iterm getName]"
    }
    set worst [expr {max($worst, $slew)}]
    if {$slew > $clock_eco_target} {
      lappend slow [$iterm getName]
      puts [format "Clock ECO: %s reads %.1f ps at SS on net %s" [$iterm getName] $slew [$net getName]]
    }
  }
  if {[llength $slow] == 0} continue
  puts $channel [list [$net getName] $slow]
  incr listed
}
close $channel
puts [format "Clock ECO: %d nets with a load pin over %.1f ps at SS, worst load pin %.1f ps" $listed $clock_eco_target $worst]

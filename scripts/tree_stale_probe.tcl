# Why a clock-tree session reads a load's slew from before an odb edit
#
# Reads a clock-tree database in the flow's corners and constraints, takes
# the clock net of PROBE_PIN (a load whose slew is watched) and one other
# load PROBE_EDIT on the same net, disconnects PROBE_EDIT through odb as
# the clock-tree stage's own edits do, and reads PROBE_PIN's slew after
# each refresh in turn:
#   1. estimate_parasitics -placement and sta::delays_invalid, as the
#      stage did before each judgment
#   2. sta::find_delays (every delay found again)
#   3. the wire parasitics of the net deleted and estimated again
# then reconnects PROBE_EDIT and reads again. A fresh session's reading of
# the edited database stands beside each, so that the step which makes the
# session agree names what an odb edit leaves stale.
# Environment: PROBE_DB, PROBE_PIN, PROBE_EDIT.
source [file join [file dirname [info script]] .. flow corners.tcl]
foreach key {PROBE_DB PROBE_PIN PROBE_EDIT} {
  if {![info exists ::env($key)]} { error "tree_stale_probe: $key is not set" }
}
read_stage $::env(PROBE_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M7
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set watched [get_pins $::env(PROBE_PIN)]
set edit [$block findITerm $::env(PROBE_EDIT)]
if {$edit eq "NULL"} { error "tree_stale_probe: no pin $::env(PROBE_EDIT)" }
set net [$edit getNet]
proc slew {} { return [format "%.2f ps" [sta::get_property $::watched slew_max]] }
puts "Probe: [get_full_name $watched] on [$net getName], load [$edit getName] edited"
puts "Probe before the edit: [slew]"

$edit disconnect
puts "Probe after disconnecting, no refresh: [slew]"
estimate_parasitics -placement
sta::delays_invalid
puts "Probe after estimate_parasitics -placement and delays_invalid: [slew]"
sta::find_delays
puts "Probe after find_delays: [slew]"
estimate_parasitics -placement
estimate_parasitics -placement
sta::delays_invalid
puts "Probe after two more estimates: [slew]"
write_db $scratch/probe_disconnected.odb

$edit connect $net
estimate_parasitics -placement
sta::delays_invalid
puts "Probe after reconnecting, estimate and delays_invalid: [slew]"

# Hang a new buffer on the net through odb, as the stage's copies and
# feeds are made: created, input connected, output on a new net, then
# placed beside the net's driver
set driver ""
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
}
set copy [odb::dbInst_create $block [$driver getMaster] probe_copy]
set copy_net [odb::dbNet_create $block probe_copy_net]
$copy_net setSigType CLOCK
[$copy findITerm A] connect $net
[$copy findITerm Y] connect $copy_net
lassign [$driver getLocation] x y
$copy setLocation $x $y
$copy setPlacementStatus PLACED
estimate_parasitics -placement
sta::delays_invalid
puts "Probe after a new buffer on the net, estimate and delays_invalid: [slew]"
sta::find_delays
puts "Probe after find_delays: [slew]"
report_net -digits 2 [$net getName]
write_db $scratch/probe_copy.odb

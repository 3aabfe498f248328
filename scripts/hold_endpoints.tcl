# Hold slack of every endpoint at SS and FF
#
# Reads one stage's database with the flow's corners and constraints, and
# writes the hold slack of every endpoint within HOLD_WINDOW_PS (default
# 100) of zero at either corner, one line each: endpoint, SS slack, FF
# slack in ps. The parasitics are those of the stage:
#   PARASITICS=placement  estimated from placement (clock-tree stage)
#   PARASITICS=groute     global routing run again with the routing stage's
#                         settings, then estimated from it
#   PARASITICS=spef       the SPEF in SPEF_FILE (the finishing stage's)
# Environment: STAGE_DB, PARASITICS, OUT, and SPEF_FILE for spef. Fails on
# a missing file or setting and on an empty result.
source [file join [file dirname [info script]] .. flow corners.tcl]
foreach key {STAGE_DB PARASITICS OUT} {
  if {![info exists ::env($key)]} { error "hold_endpoints: $key is not set" }
}
set window [expr {[info exists ::env(HOLD_WINDOW_PS)] ? $::env(HOLD_WINDOW_PS) : 100.0}]
read_stage $::env(STAGE_DB)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M5-M7
switch $::env(PARASITICS) {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  groute {
    set_global_routing_layer_adjustment M2 0.35
    set_global_routing_layer_adjustment M3 0.30
    set_global_routing_layer_adjustment M4-M7 0.20
    global_route -congestion_iterations 100
    estimate_parasitics -global_routing
  }
  spef {
    if {![file exists $::env(SPEF_FILE)]} { error "hold_endpoints: no SPEF $::env(SPEF_FILE)" }
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(SPEF_FILE)
    }
  }
  default { error "hold_endpoints: unknown PARASITICS $::env(PARASITICS)" }
}
set ::clock_tree_built 1
read_constraints
report_corner_slack

set slacks [dict create]
foreach corner {slow fast} {
  foreach end [find_timing_paths -path_delay min -corner $corner -slack_max $window \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_full_name [$end pin]]
    dict set slacks $pin $corner [sta::time_sta_ui [$end slack]]
  }
}
if {[dict size $slacks] == 0} { error "hold_endpoints: no endpoint within $window ps" }
set stream [open $::env(OUT) w]
dict for {pin corners} $slacks {
  set ss [expr {[dict exists $corners slow] ? [format %.2f [dict get $corners slow]] : "-"}]
  set ff [expr {[dict exists $corners fast] ? [format %.2f [dict get $corners fast]] : "-"}]
  puts $stream "$pin $ss $ff"
}
close $stream
puts "Hold endpoints written: [dict size $slacks] within $window ps, $::env(OUT)"

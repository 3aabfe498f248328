# Nerite-RTS routing

source [file join [file dirname [info script]] corners.tcl]
read_stage $build/5_cts.odb
set block [ord::get_db_block]

# Read the constraints against the built tree
source $platform/setRC.tcl
set ::clock_tree_built 1
read_constraints

# Give each tie cell's load its own tie cell
# Synthesis leaves one tie cell to a unit; in the transform one TIELO drove
# 64 buffers at 329 ps of slew once extracted, over the 320 ps limit.
foreach port {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout -separation 1.0 [lindex [get_lib_pins */$port] 0]
}

# Buffer the output ports that logic drives, then legalize
puts "Buffered [buffer_output_ports] output ports"
detailed_placement

# Route signals on M2 to M7 and clocks on M5 to M7
# M1 holds the cells' pins and rails, and M8 and M9 carry only power.
set_routing_layers -signal M2-M7 -clock M5-M7

# Reserve tracks where the congestion map asked for them
# M2 and M3 carry the pin escapes under the dense lane logic, so they keep
# more in reserve than the long-distance layers above.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

# Route globally, stopping on overflow
global_route -congestion_report_file $scratch/congestion.rpt -congestion_iterations 100 -verbose

# Repair against global-route parasitics
estimate_parasitics -global_routing
report_corner_slack
# Leave slew and load margin for the extracted wires
# A BUFx5 driving 109 render loads met 320 ps on global-route estimates and
# read 610 ps once extracted; with 20% of slew margin a lane register's D
# pin still read 328 ps against 320.
repair_design -slew_margin 30 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $scratch/congestion_repair_design.rpt

estimate_parasitics -global_routing
# Repair setup to 10 ps above zero
# Detailed routing moved the worst setup slack by -5 to +7.5 ps from this
# estimate (release 1.0: -0.5 to +7.0 ps; the first build of 1.0.1: -0.9
# to -5.9 ps, on the one DAC ready path to the southernmost output
# register, which the Vt swaps of the ECO could not recover).
repair_timing -setup -setup_margin 10 -repair_tns 100
# Repair hold with 24 ps of margin
# The margin covers the largest loss of hold slack at FF that any endpoint
# showed from the global-route estimate to the routed, extracted layout of
# release 1.1 (run baseline_1_1_3ch, scripts/hold_margin.py): 23.5 ps at
# one scan input, 17.6 ps at most at the SRAM inputs, 14.8 ps at the 0.1%
# quantile. The SRAM inputs, which release 1.1 gave 23 ps more through a
# hold uncertainty on the macros' clock pins, need no more than the rest.
repair_hold 24
report_hold_buffers
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $scratch/congestion_repair_timing.rpt
check_placement -verbose

# Report global route
estimate_parasitics -global_routing
report_clock_arrivals
report_corner_slack
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 10 -format end
report_design_area
write_guides $scratch/route.guide
write_db $build/6_groute.odb
# ROUTE_GLOBAL_ONLY=1 stops here, for trials judged at global route
if {[info exists ::env(ROUTE_GLOBAL_ONLY)]} { exit }

# Route in detail
detailed_route -output_drc $scratch/route_drc.rpt -output_maze $scratch/maze.log \
  -drc_report_iter_step 10 -verbose 1

# Check antennas
# ASAP7's technology LEF has no antenna rules, so this finds nothing by design.
check_antennas -report_file $scratch/antenna.rpt

report_design_area
write_db $build/7_route.odb

# Nerite-RTS finishing

source [file join [file dirname [info script]] corners.tcl]
read_stage $build/7_clock.odb
set block [ord::get_db_block]

# Fill every row gap
# Plain fillers only: decap cells carry M1 shapes that can break spacing
# to wires that are already routed. Each Vt has its own implant layer, so
# gaps beside SLVT cells take SLVT fillers.
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
check_placement -verbose

# Connect supplies, fillers too
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Check antennas
# ASAP7's technology LEF has no antenna rules, so this finds nothing by design.
check_antennas -report_file $scratch/final_antenna.rpt

# Write the final database, DEF and netlist
# They are written before extraction, which drops the router's patches.
write_db $build/8_final.odb
file copy -force $build/8_final.odb $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $build/final.v

# Extract parasitics with the platform's rules
# The technology LEF gives the cuts no resistance, so they take the
# platform's per-cut figures first; without them extraction read hold on
# port paths about 10 ps better than the sign-off timing did.
set_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}

# Report slack on extracted parasitics
set ::clock_tree_built 1
read_constraints
report_clock_arrivals
report_corner_slack
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Save a small layout picture
save_image -width 700 $build/6_final.png

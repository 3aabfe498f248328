# Power of one stage's layout by group, at TT on a workload's activity
#
# Reads a stage's database at TT (LVT and SLVT cells, the SRAMs' Liberty
# copies without power groups, as the sign-off power check reads them),
# the functional constraints with the built tree, the stage's parasitics
# and the activity that a sign-off power run wrote, and prints the power
# of each group of cells: clock-tree buffers, clock gates, registers, hold
# buffers, combinational logic, other cells (ties, taps, fillers), with
# internal, switching and leakage power, then leakage by Vt and the
# switching power of the register clock pins' capacitance.
#
# Environment: STAGE_DB, PARASITICS (placement or spef), SPEF_FILE for
# spef, ACTIVITY (the sign-off run's activity/activity.tcl), OUT (a CSV of
# the groups). Fails on a missing file or setting, and where the groups do
# not add up to the design's total.
source [file join [file dirname [info script]] .. flow level.tcl]
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "power_breakdown: $name is not set" }
  return $::env($name)
}
set platform $::env(PLATFORM_DIR)
set database [setting STAGE_DB]
set activity [setting ACTIVITY]
set out [setting OUT]
foreach file [list $database $activity build/views/fakeram_256x128_nopower.lib build/views/fakeregfile_64x64_nopower.lib] {
  if {![file exists $file]} { error "power_breakdown: $file does not exist" }
}
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }

foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_TT_nldm_2*.lib*]] {
  read_liberty $file
}
read_liberty build/views/fakeram_256x128_nopower.lib
read_liberty build/views/fakeregfile_64x64_nopower.lib
read_db $database
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc constraints/nerite_rts_func.sdc
set_propagated_clock [all_clocks]
switch [setting PARASITICS] {
  placement {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    set_routing_layers -signal M2-M7 -clock M5-M7
    estimate_parasitics -placement
  }
  spef {
    set spef [setting SPEF_FILE]
    if {![file exists $spef]} { error "power_breakdown: $spef does not exist" }
    read_spef $spef
  }
  default { error "power_breakdown: unknown PARASITICS $::env(PARASITICS)" }
}
namespace eval ::so {}
source $activity

# Sort every instance into its group
proc group_of {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} { return sram }
  if {[string match ICG* $name]} { return clock_gates }
  if {[string match hold* [$inst getName]]} { return hold_buffers }
  if {[regexp {^(BUF|INV)} $name]} {
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} { return clock_tree }
  }
  if {[$master isSequential] || [regexp {^(DFF|SDF|DLL|DHL)} $name]} { return registers }
  if {[regexp {^(TAP|FILLER|TIE|DECAP)} $name]} { return other }
  return logic
}
set scene [sta::cmd_scene]
set groups {clock_tree clock_gates registers hold_buffers logic other sram}
foreach group $groups {
  foreach key {cells internal switching leakage} { dict set sums $group $key 0.0 }
}
set leakage_by_vt [dict create LVT 0.0 SLVT 0.0 other 0.0]
foreach inst [$block getInsts] {
  set sta_inst [sta::find_instance [$inst getName]]
  if {$sta_inst eq "NULL" || $sta_inst eq ""} continue
  set group [group_of $inst]
  lassign [sta::instance_power $sta_inst $scene] internal switching leakage total
  dict set sums $group cells [expr {[dict get $sums $group cells] + 1}]
  dict set sums $group internal [expr {[dict get $sums $group internal] + $internal}]
  dict set sums $group switching [expr {[dict get $sums $group switching] + $switching}]
  dict set sums $group leakage [expr {[dict get $sums $group leakage] + $leakage}]
  set master [[$inst getMaster] getName]
  set vt [expr {[string match *_ASAP7_75t_SL $master] ? "SLVT" : ([string match *_ASAP7_75t_L $master] ? "LVT" : "other")}]
  dict set leakage_by_vt $vt [expr {[dict get $leakage_by_vt $vt] + $leakage}]
}

# The switching power of the register and clock-gate clock pins' own
# capacitance, a share of the clock-tree buffers' switching power above
set pin_power 0.0
set supply [expr {[info exists ::env(SUPPLY_V)] ? $::env(SUPPLY_V) : 0.7}]
set clock_pins [sta::all_registers -clock_pins]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend clock_pins [get_pins [$inst getName]/CLK] }
}
foreach pin $clock_pins {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  set cap [get_property [lindex [get_lib_pins */$ref/[get_property $pin lib_pin_name]] 0] capacitance]
  set density [lindex [get_property $pin activity] 0]
  # capacitance in fF from the Liberty units, density in transitions per second
  set pin_power [expr {$pin_power + 0.5 * $cap * 1e-15 * $supply * $supply * $density}]
}

# Print the groups and compare their sum with the design's total
set total_power [lindex [sta::design_power $scene] 3]
set sum 0.0
set stream [open $out w]
puts $stream "group,cells,internal_mw,switching_mw,leakage_mw,total_mw"
foreach group $groups {
  set internal [expr {[dict get $sums $group internal] * 1e3}]
  set switching [expr {[dict get $sums $group switching] * 1e3}]
  set leakage [expr {[dict get $sums $group leakage] * 1e3}]
  set group_total [expr {$internal + $switching + $leakage}]
  set sum [expr {$sum + $group_total}]
  puts [format "Power %-13s %6d cells: internal %7.3f mW, switching %7.3f mW, leakage %7.4f mW, total %7.3f mW" \
    $group [expr {int([dict get $sums $group cells])}] $internal $switching $leakage $group_total]
  puts $stream [format "%s,%d,%.4f,%.4f,%.5f,%.4f" $group [expr {int([dict get $sums $group cells])}] $internal $switching $leakage $group_total]
}
foreach vt {LVT SLVT other} {
  puts [format "Power leakage %-5s %.4f mW" $vt [expr {[dict get $leakage_by_vt $vt] * 1e3}]]
  puts $stream [format "leakage_%s,,,,%.5f," $vt [expr {[dict get $leakage_by_vt $vt] * 1e3}]]
}
puts [format "Power register clock pins (share of the clock tree's switching): %.3f mW" [expr {$pin_power * 1e3}]]
puts $stream [format "register_clock_pins,,,%.4f,," [expr {$pin_power * 1e3}]]
close $stream
puts [format "Power total %.3f mW, groups add up to %.3f mW" [expr {$total_power * 1e3}] $sum]
if {abs($sum - $total_power * 1e3) > 1e-3 * $total_power * 1e3} {
  error "power_breakdown: the groups add up to $sum mW, not the total [expr {$total_power * 1e3}] mW"
}

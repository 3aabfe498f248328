# Lane seeding trial at global placement

# Read the scan stage's database of a level
source flow/load.tcl
read_db $build/3_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_sdc constraints/nerite_rts_flow.sdc
source $platform/setRC.tcl
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4*}]
set spread $::env(SEED_SPREAD)
if {$spread ni {box column}} {
  error "SEED_SPREAD must be box or column, not '$spread'"
}
set out $::env(SEED_OUT)
file mkdir $out

# Report each lane's mean position
proc lane_centres {label} {
  global dbu
  set sums [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {g_lane\\?\[([0-9])\\?\]} [$inst getName] -> lane]} continue
    lassign [$inst getLocation] x y
    dict update sums $lane entry {
      lassign [expr {[info exists entry] ? $entry : {0 0 0}}] count sum_x sum_y
      set entry [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
    }
  }
  if {[dict size $sums] == 0} {
    error "no lane cells found"
  }
  dict for {lane entry} [lsort -stride 2 -index 0 $sums] {
    lassign $entry count sum_x sum_y
    puts [format "Lane %d %s: %d cells, mean x %.1f um, y %.1f um" $lane $label $count \
      [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]]
  }
}
lane_centres before

# Cut the band over the spectrum pairs and the first frame pair into columns
set x0 [[[find_macro fakeram_256x128 *spectrum_a_even*] getBBox] xMin]
set x1 [[[find_macro fakeram_256x128 *frame_b_even*] getBBox] xMax]
set y0 [expr {[[[find_macro fakeram_256x128 *spectrum_a_even*] getBBox] yMax] + 2 * $dbu}]
set y1 [[$block getCoreArea] yMax]
set width [expr {($x1 - $x0) / 4}]

# Seed each lane's cells in its column, west to east
expr {srand(1)}
set low [expr {$spread eq "box" ? 0.2 : 0.0}]
set span [expr {$spread eq "box" ? 0.6 : 1.0}]
foreach inst [$block getInsts] {
  if {![regexp {g_lane\\?\[([0-9])\\?\]} [$inst getName] -> lane]} continue
  if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED}} continue
  set x [expr {int($x0 + ($lane + $low + $span * rand()) * $width)}]
  set y [expr {int($y0 + ($low + $span * rand()) * ($y1 - $y0))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
lane_centres seeded

# Place from the seeds, without the quadratic start
place_outside_fence -timing_driven -density 0.6 -skip_initial_place
lane_centres placed
estimate_parasitics -placement
report_wns
report_tns
write_db $out/4_place_seeded.odb

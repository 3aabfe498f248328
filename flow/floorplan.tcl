# Nerite-RTS floorplan

source [file join [file dirname [info script]] load.tcl]

# Read the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_verilog $build/1_synth.v
link_design $::level(LEVEL_TOP)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc master_area {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  # Add what the scan swap will add, synchronizer stages aside
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_L$} [$master getName] -> drive]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_L]
    set scan_area [expr {$scan_area + [master_area $scan_master] - [master_area $master]}]
  }
}

# Estimate the utilization of a 3:2 core at 52%
# Taps are estimated at one per 25 um of row plus two end caps, each 0.108 x 0.27 um.
# At RTL freeze the outline below is fixed, and this estimate only reports
# what the netlist fills of it.
set target 0.52
set row_height 0.27
set site_width 0.054
set core_area [expr {($cell_area + $scan_area + $macro_area) / $target}]
for {set pass 0} {$pass < 3} {incr pass} {
  set height [expr {sqrt($core_area / 1.5)}]
  set width [expr {1.5 * $height}]
  set rows [expr {$height / $row_height}]
  set tap_area [expr {$rows * (ceil($width / 25.0) + 2) * 0.108 * $row_height}]
  set core_area [expr {($cell_area + $scan_area + $tap_area + $macro_area) / $target}]
}

# Check the macro band fits with room west and east
# Eight 16.72 um macros and four 12 um channels, at least 20 um of logic
# to the west and 20 um to the east, of which the last 10 um are the DAC strip.
set ram [$db findMaster fakeram_256x128]
set ram_width [expr {double([$ram getWidth]) / $dbu}]
set ram_height [expr {double([$ram getHeight]) / $dbu}]
set channel 12.0
set band_width [expr {8 * $ram_width + 4 * $channel}]
set strip_width 10.0
set min_width [expr {$band_width + 40.0}]
if {$width < $min_width} {
  puts "Widening the core from [format %.1f $width] um to fit the macro band"
  set width $min_width
  set height [expr {$core_area / $width}]
}

# Snap to two rows and whole sites
set pitch_y [expr {2 * $row_height}]
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($height / $pitch_y) * $pitch_y}]

# Take the level's fixed outline where it has one
# nerite_rts: the frozen netlist's cells, with taps and scan at global
# placement, and the macros fill 52.3% of this core (run place_rtl_freeze),
# whose sides are 1.497:1. The estimate above came to the same outline.
set frozen_width $::level(LEVEL_CORE_WIDTH)
set frozen_height $::level(LEVEL_CORE_HEIGHT)
if {$frozen_width ne "" && $frozen_height ne ""} {
  if {abs($width - $frozen_width) > 1e-6 || abs($height - $frozen_height) > 1e-6} {
    puts [format "The netlist would size the core %.3f x %.3f um; the fixed outline stands" $width $height]
  }
  set width $frozen_width
  set height $frozen_height
} else {
  puts [format "Core sized from the netlist, no fixed outline: %.3f x %.3f um" $width $height]
}
set margin 2.16
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_x0 + $width}]
set core_y1 [expr {$core_y0 + $height}]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
puts [format "Cell area %.1f um2, scan swap %.1f, taps %.1f, macros %.1f" $cell_area $scan_area $tap_area $macro_area]
puts [format "Core %.3f x %.3f um, die %.3f x %.3f um, band %.2f um, estimated utilization %.1f%%" \
  $width $height $die_width $die_height $band_width \
  [expr {100 * ($cell_area + $scan_area + $tap_area + $macro_area) / ($width * $height)}]]

# Make the rows and tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# Keep signals on M2 to M7 and the clock on M5 to M7
# M8 and M9 carry only power.
set_routing_layers -signal M2-M7 -clock M5-M7

# Find which side the macro pins are on
proc pins_on_west {master} {
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set box [lindex [[lindex [$term getMPins] 0] getGeometry] 0]
    return [expr {[$box xMin] < [$master getWidth] / 2}]
  }
}
if {[pins_on_west $ram]} {
  set west_facing R0
  set east_facing MY
} else {
  set west_facing MY
  set east_facing R0
}

# Place one macro on the site grid and return its east edge
proc place_on_grid {inst x y orient} {
  global core_x0 core_y0 site_width
  set x [expr {$core_x0 + ceil(($x - $core_x0) / $site_width - 1e-6) * $site_width}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([[$inst getBBox] xMax]) / $dbu}]
}

# Place the bank band along the south edge, west to east
# Each pair faces a 12 um channel; pairs stand back to back.
set x [expr {$core_x0 + ($width - $strip_width - $band_width) / 2}]
set channels {}
foreach {west east} {spectrum_a_even spectrum_b_even spectrum_a_odd spectrum_b_odd
                     frame_a_even frame_b_even frame_a_odd frame_b_odd} {
  set channel_x0 [place_on_grid [find_macro fakeram_256x128 *${west}*] $x $core_y0 $east_facing]
  set x [place_on_grid [find_macro fakeram_256x128 *${east}*] [expr {$channel_x0 + $channel}] $core_y0 $west_facing]
  lappend channels [list $channel_x0 [expr {$x - $ram_width}]]
}

# Place the scene tables in the north-west, pins east
set table [$db findMaster fakeregfile_64x64]
set table_height [expr {double([$table getHeight]) / $dbu}]
set table_facing [expr {[pins_on_west $table] ? "MY" : "R0"}]
set grid_y 2.16
set y [expr {$core_y0 + floor(($core_y1 - $core_y0 - $table_height) / $grid_y) * $grid_y}]
place_on_grid [find_macro fakeregfile_64x64 *scene_table_0*] $core_x0 $y $table_facing
set y [expr {$y - ceil($table_height / $grid_y) * $grid_y}]
place_on_grid [find_macro fakeregfile_64x64 *scene_table_1*] $core_x0 $y $table_facing
set table_bottom $y

# Keep the channels free of logic in global placement
# The soft blockages leave the channel rows to repair buffers, which the
# SRAM pins need for hold.
set halo 2.0
foreach span $channels {
  lassign $span x0 x1
  set blockage [odb::dbBlockage_create $block \
    [expr {round(($x0 + $halo) * $dbu)}] [expr {round($core_y0 * $dbu)}] \
    [expr {round(($x1 - $halo) * $dbu)}] [expr {round(($core_y0 + $ram_height) * $dbu)}]]
  $blockage setSoft
}

# Insert taps and cut rows under the macros and their halos
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Spread pins evenly along one edge, in the order given
proc place_edge_pins {names side layer from to} {
  global die_width die_height
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set size [expr {$side in {west east} ? {0.192 0.024} : {0.024 0.192}}]
  set index 0
  foreach name $names {
    set along [expr {$from + $index * $step}]
    switch $side {
      west { set location [list 0 $along] }
      east { set location [list $die_width $along] }
      north { set location [list $along $die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}
proc bus {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

# Place host stream and trigger pins on the west, below the scene tables
set west [concat chirp_trigger host_clk host_rst_n host_tvalid host_tlast host_tready [bus host_tdata 0 63]]
place_edge_pins $west west M4 [expr {$core_y0 + 4}] [expr {$table_bottom - 4}]

# Place the DAC stream on the east in lane order, south to north
set east [concat [bus dac_tdata 0 63] {dac_tuser[0]} {dac_tuser[1]} dac_tlast dac_tvalid dac_tready [bus dac_tdata 64 127]]
place_edge_pins $east east M4 [expr {$core_y0 + 2}] [expr {$core_y1 - 2}]

# Place the core clock at the middle of the north edge, test pins around it
set middle [expr {$die_width / 2}]
set west_north {scan_in[15] scan_out[15]}
for {set i 0} {$i < 7} {incr i} { lappend west_north "scan_in\[$i\]" "scan_out\[$i\]" }
lappend west_north test_mode scan_en
set east_north {core_rst_n}
for {set i 7} {$i < 15} {incr i} { lappend east_north "scan_in\[$i\]" "scan_out\[$i\]" }
set pitch [expr {($middle - 12) / [llength $west_north]}]
place_edge_pins $west_north north M5 [expr {$middle - $pitch * [llength $west_north]}] [expr {$middle - $pitch}]
place_edge_pins core_clk north M5 $middle $middle
place_edge_pins $east_north north M5 [expr {$middle + $pitch}] [expr {$middle + $pitch * [llength $east_north]}]

# Check the macros
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} continue
    set a [$inst getBBox]
    set b [$other getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# Fence the DAC output stage into the east strip
set strip_x0 [expr {$core_x1 - $strip_width}]
set region [odb::dbRegion_create $block dac_output_stage]
odb::dbBox_create $region [expr {round($strip_x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] \
  [expr {round($core_x1 * $dbu)}] [expr {round($core_y1 * $dbu)}]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region dac_output_stage]
foreach inst [$block getInsts] {
  if {[string match *u_dac_streamer*out_* [$inst getName]]} {
    $group addInst $inst
  }
}
if {[llength [$group getInsts]] == 0} {
  error "no instance under u_dac_streamer has out_ in its name, so the DAC output stage can't be fenced"
}
puts "Fenced [llength [$group getInsts]] DAC output stage instances"


# Place each fenced register level with the port that it drives
# The global placer mishandles a fence this narrow, so the registers are
# placed here and held while the rest is placed (see place_outside_fence).
# Synthesis puts an inverter (the flops have only QN) and a feed-through
# buffer between a register and its port, so the search follows up to four
# inverters and buffers. A register that reaches no port this way, such as
# the valid register behind its reset gate, takes the middle rows, which are
# level with dac_tvalid. Spread along the pins, the stage timed better at
# global placement than packed into the middle rows, from dac_tready to the
# registers as well as from the registers to the pins.
proc port_y {inst} {
  set ys {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set nets [list [$iterm getNet]]
    for {set depth 0} {$depth <= 4 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach bterm [$net getBTerms] {
          foreach bpin [$bterm getBPins] { lappend ys [expr {([[$bpin getBBox] yMin] + [[$bpin getBBox] yMax]) / 2}] }
        }
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set master [[$load getInst] getMaster]
          if {![string match {INV*} [$master getName]] && ![string match {BUF*} [$master getName]]} continue
          set inputs 0
          foreach term [$master getMTerms] {
            if {[$term getIoType] eq "INPUT" && [$term getSigType] eq "SIGNAL"} { incr inputs }
          }
          if {$inputs != 1} continue
          foreach out [[$load getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
          }
        }
      }
      set nets $next
    }
  }
  return $ys
}
set taken [dict create]
set middle_y [expr {round(($core_y0 + $core_y1) / 2 * $dbu)}]
set row [expr {round($row_height * $dbu)}]
set site [expr {round($site_width * $dbu)}]
set beside_port 0
set fallback 0
foreach inst [$group getInsts] {
  set ys [port_y $inst]
  if {[llength $ys]} {
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    incr beside_port
  } else {
    set y $middle_y
    incr fallback
  }
  set y [expr {round($core_y0 * $dbu) + (($y - round($core_y0 * $dbu)) / $row) * $row}]
  dict incr taken $y
  set x [expr {round(($strip_x0 + 1.0) * $dbu) + ([dict get $taken $y] - 1) * 40 * $site}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
puts "Fenced instances placed level with a port: $beside_port, in the middle rows: $fallback"

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $build/1_floorplan.odb

# Nerite-RTS back-end corners

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
source flow/level.tcl
set scratch [expr {[info exists ::env(SCRATCH_DIR)] ? $::env(SCRATCH_DIR) : $::level(LEVEL_SCRATCH)}]
file mkdir $scratch
set_thread_count $::env(THREADS)
suppress_message STA 1212

# Load slow and fast cells, with the macros' typical views in both
# The macros have only a typical view; the SDC derates them by 10%.
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${tag}_nldm_2*.lib*]] {
    read_liberty -corner $corner $file
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_64x64.lib
}

# Read a stage's database and keep weak and odd cells out of repair
proc read_stage {file} {
  read_db $file
  set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4*}]
}

# Repair hold with the kit's delay cells
# The dont_use pattern *xp* above bars the LVT delay cells HB1xp67 to
# HB4xp67 with the weak cells. They are freed for hold repair alone, whose
# buffer is the one with the most delay per area, so that a fix is one
# delay cell where it was a chain of small buffers; no other repair sees
# them.
proc repair_hold {margin} {
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $delay_cells
}

# Count the hold buffers, which repair names hold*, by cell, with their area
proc report_hold_buffers {} {
  set counts [dict create]
  set total 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set master [$inst getMaster]
    dict incr counts [string map {_ASAP7_75t_L {} _ASAP7_75t_SL {}} [$master getName]]
    incr total
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  set line [format "Hold buffers: %d cells, %.1f um2" $total $area]
  foreach master [lsort [dict keys $counts]] { append line ", [dict get $counts $master] $master" }
  puts $line
}

# Read the flow constraints with the test controls at the shift period
# The flow leaves scan_en and test_mode free so that shift paths get hold
# repair. Sign-off holds them constant in func and times them at 10 ns in
# shift, so their setup is checked here over ten core cycles, hold as is.
proc read_constraints {} {
  read_sdc constraints/nerite_rts_flow.sdc
  set test_controls [get_ports {scan_en test_mode}]
  set_multicycle_path -setup 10 -from $test_controls
  set_multicycle_path -hold 9 -from $test_controls
}

# Report each clock's insertion, spread and slew per corner
# Spread is each register's arrival less the mean; the DAC output stage
# and the SRAM clock pins are shown apart, since port budgets count from
# the mean.
proc report_clock_arrivals {} {
  # Registers on the functional port paths, whose arrivals must lie within
  # 5% of the period of the mean
  set port_cells {}
  set inputs [get_ports {host_tdata* host_tvalid host_tlast chirp_trigger dac_tready}]
  set outputs [get_ports {host_tready dac_tdata* dac_tvalid dac_tlast dac_tuser*}]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne ""} { dict set port_cells [get_full_name $cell] 1 }
  }
  foreach clock {core_clk host_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    foreach corner {slow fast} {
      set mean [dict get $means $corner]
      set spread {}
      set stage {}
      set ports {}
      dict for {pin corners} $pins {
        set offset [expr {([dict get $corners $corner] - $mean) * 1e12}]
        lappend spread $offset
        if {[string match *dac_out_* [get_full_name $pin]]} { lappend stage $offset }
        if {[dict exists $port_cells [get_full_name [$pin instance]]]} { lappend ports $offset }
      }
      set line [format "Clock %s %s: mean insertion %.1f ps, registers %+.1f to %+.1f ps" \
        $clock $corner [expr {$mean * 1e12}] [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]
      if {[llength $stage]} {
        append line [format ", DAC output stage %+.1f to %+.1f ps" \
          [tcl::mathfunc::min {*}$stage] [tcl::mathfunc::max {*}$stage]]
      }
      if {[llength $ports]} {
        append line [format ", port registers %+.1f to %+.1f ps" \
          [tcl::mathfunc::min {*}$ports] [tcl::mathfunc::max {*}$ports]]
      }
      puts $line
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      puts [format "SRAM clock %s: arrival %.1f ps, slew %.1f ps" [get_full_name $pin] \
        [sta::get_property $pin arrival_max_rise] [sta::get_property $pin slew_max]]
    }
  }
  set worst 0.0
  set worst_pin ""
  foreach pin [sta::all_registers -clock_pins] {
    set slew [sta::get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "Clock slew at registers, worst corner: %.1f ps at %s" $worst $worst_pin]
}

# Report setup and hold per corner
proc report_corner_slack {} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "Slack %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}

# Give each cut layer the platform's resistance per cut, in ohms
# These are the via figures of the platform's setRC.tcl, which sets them
# for estimates only; V9 takes V8's.
proc set_cut_resistances {} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
  }
}

# Buffer each output port that logic drives
# A scan chain's last flop reaches its scan_out port through the AND gate
# that holds it with scan_en, and a port must see a buffer.
proc buffer_output_ports {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    set cell [[$driver getInst] getMaster]
    if {[string match BUF* [$cell getName]] || [$cell isSequential]} continue
    set base [regsub -all {[][]} [$net getName] _]
    set inner [odb::dbNet_create $block ${base}logic]
    $driver disconnect
    $driver connect $inner
    set buffer [odb::dbInst_create $block $master ${base}buffer]
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    lassign [[$driver getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
  }
  return $count
}

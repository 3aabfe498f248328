# Timing model against the flat layout

# Read a setting from the environment
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
  return $::env($name)
}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc need {file} {
  if {![file exists $file]} { fail "$file does not exist" }
  return $file
}

# Name the level's top
source [file join [file dirname [info script]] .. flow level.tcl]
set top $::level(LEVEL_TOP)

set platform [setting PLATFORM_DIR]
set handoff [setting HANDOFF_DIR]
set out [setting COMPARE_DIR]
set step [setting COMPARE_STEP]
set tags {slow SS typical TT fast FF}
set sides {flat numeric base model}
set steps [concat $sides table]
file mkdir $out

# The models may be pessimistic against flat timing by this much at most
set pessimism_limit [expr {[info exists ::env(MODEL_PESSIMISM_PS)] ? $::env(MODEL_PESSIMISM_PS) : 10.0}]
if {![string is double -strict $pessimism_limit] || $pessimism_limit < 0} { fail "MODEL_PESSIMISM_PS is $pessimism_limit" }

# Port groups: name, ports, and whether paths start or end there
set groups {
  host_inputs  {host_tdata[*] host_tvalid host_tlast}             from
  host_tready  {host_tready}                                      to
  chirp_trigger {chirp_trigger}                                   from
  dac_tready   {dac_tready}                                       from
  dac_outputs  {dac_tdata[*] dac_tvalid dac_tlast dac_tuser[*]}   to
}

# Read a file of per-port figures: port, check, edge and worst slack
proc read_port_figures {file} {
  set figures [dict create]
  set handle [open $file]
  foreach line [split [string trim [read $handle]] \n] {
    if {[string match "derate *" $line]} continue
    if {[llength $line] != 4 || [lindex $line 1] ni {setup hold} || [lindex $line 2] ni {rise fall} ||
        !([lindex $line 3] eq "none" || [string is double -strict [lindex $line 3]])} {
      fail "$file: cannot read '$line'"
    }
    dict set figures [lrange $line 0 2] [lindex $line 3]
  }
  close $handle
  if {[dict size $figures] == 0} { fail "$file holds no figures" }
  return $figures
}

# Print the table of all corners and sides
if {$step eq "table"} {
  set figures {}
  foreach corner [dict keys $tags] {
    foreach side $sides {
      set file [need $out/${side}_$corner.txt]
      set handle [open $file]
      foreach line [split [string trim [read $handle]] \n] {
        if {[llength $line] != 3 || ![string is double -strict [lindex $line 1]] || ![string is double -strict [lindex $line 2]]} {
          fail "$file: cannot read '$line'"
        }
        lassign $line group setup hold
        dict set figures $corner $side $group [list $setup $hold]
      }
      close $handle
    }
  }
  set table [open $out/model_compare.txt w]
  set header [format "%-8s %-14s %9s %9s %9s %9s %8s %9s %9s %9s %9s %8s" corner group \
    "setup flat" numeric base bounds difference "hold flat" numeric base bounds difference]
  puts $header
  puts $table $header

  # Check that the numeric budgets time the flat netlist as the registers
  # do, and that the bounding models are never optimistic and at most the
  # limit pessimistic
  set misses {}
  foreach corner [dict keys $tags] {
    foreach {group ports direction} $groups {
      set cells {}
      foreach index {0 1} check {setup hold} {
        set row {}
        foreach side $sides {
          if {![dict exists $figures $corner $side $group]} { fail "no $group figure for $side at $corner" }
          dict set row $side [lindex [dict get $figures $corner $side $group] $index]
        }
        if {abs([dict get $row numeric] - [dict get $row flat]) > 0.05} {
          fail "$group at $corner: numeric budgets give [dict get $row numeric] ps, reference registers [dict get $row flat] ps"
        }
        set difference [expr {[dict get $row model] - [dict get $row flat]}]
        if {$difference > 0.0 || $difference < -$pessimism_limit} {
          lappend misses [format "%s %s %s: bounding models %.2f ps against flat %.2f ps" $corner $group $check [dict get $row model] [dict get $row flat]]
        }
        lappend cells [dict get $row flat] [dict get $row numeric] [dict get $row base] [dict get $row model] $difference
      }
      set line [format "%-8s %-14s %9.2f %9.2f %9.2f %9.2f %+8.2f %9.2f %9.2f %9.2f %9.2f %+8.2f" $corner $group {*}$cells]
      puts $line
      puts $table $line
    }
  }

  # Check every port, edge and check of the bounding models
  foreach corner [dict keys $tags] {
    set flat [read_port_figures [need $out/ports_flat_$corner.txt]]
    set numeric [read_port_figures [need $out/ports_numeric_$corner.txt]]
    set model [read_port_figures [need $out/ports_model_$corner.txt]]
    if {[lsort [dict keys $flat]] ne [lsort [dict keys $numeric]]} {
      fail "ports at $corner: the flat and numeric runs time different port edges"
    }
    dict for {key slack} $flat {
      set other [dict get $numeric $key]
      if {($slack eq "none") != ($other eq "none") || ($slack ne "none" && abs($other - $slack) > 0.05)} {
        fail "[join $key] at $corner: numeric budgets give $other ps, reference registers $slack ps"
      }
    }
    if {[lsort [dict keys $flat]] ne [lsort [dict keys $model]]} {
      fail "ports at $corner: the flat and bounding-model runs time different port edges"
    }
    set worst_optimism ""
    set worst_pessimism ""
    dict for {key slack} $flat {
      set other [dict get $model $key]
      if {$slack eq "none" && $other eq "none"} continue
      if {$slack eq "none" || $other eq "none"} {
        lappend misses "$corner [join $key]: flat $slack, bounding models $other"
        continue
      }
      set difference [expr {$other - $slack}]
      if {$worst_optimism eq "" || $difference > $worst_optimism} { set worst_optimism $difference }
      if {$worst_pessimism eq "" || $difference < $worst_pessimism} { set worst_pessimism $difference }
      if {$difference > 0.0 || $difference < -$pessimism_limit} {
        lappend misses [format "%s %s: bounding models %.2f ps against flat %.2f ps" $corner [join $key] $other $slack]
      }
    }
    if {$worst_optimism eq ""} { fail "no timed port edge at $corner" }
    set line [format "%-8s every port edge: model minus flat slack from %+.2f to %+.2f ps" $corner $worst_pessimism $worst_optimism]
    puts $line
    puts $table $line
  }
  foreach miss $misses {
    puts "MISS $miss"
    puts $table "MISS $miss"
  }
  close $table
  if {[llength $misses]} { fail "[llength $misses] entries outside 0 to $pessimism_limit ps of pessimism" }
  exit
}

if {$step ni $sides} { fail "COMPARE_STEP must be one of $sides or table, not $step" }
set corner [setting COMPARE_CORNER]
if {![dict exists $tags $corner]} { fail "no corner $corner" }
set tag [dict get $tags $corner]
puts "Port groups at the $corner corner, $step"

# Load the corner's cells, and the macros or the block's model
suppress_msg 1212
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${tag}_nldm_2*.lib*]] {
  read_liberty $file
}
if {$step eq "base"} {
  # The model that write_timing_model gave, from which the bounds start
  read_liberty [need [setting BASE_MODEL_DIR]/${top}_$corner.lib]
} elseif {$step eq "model"} {
  # The bounding models: the late one for setup, the early one for hold
  read_liberty -max [need $handoff/${top}_${corner}_late.lib]
  read_liberty -min [need $handoff/${top}_${corner}_early.lib]
}
if {$step in {base model}} {
  read_verilog [need $out/wrapper.v]
  link_design ${top}_top
} else {
  read_liberty [need $platform/lib/NLDM/fakeram_256x128.lib]
  read_liberty [need $platform/lib/NLDM/fakeregfile_64x64.lib]
  read_verilog [need $handoff/$top.v]
  link_design $top
  read_spef [need $handoff/$top.spef]
}
suppress_msg 1010

# Read the hand-off constraints, or the same budgets as numbers
set sdc [expr {$step eq "flat" ? "$handoff/${top}_func.sdc" : "$out/wrapper_$corner.sdc"}]
sta::redirect_string_begin
set error [catch { read_sdc [need $sdc] } message]
set text [sta::redirect_string_end]
if {$error || [string trim $text] ne ""} { fail "read_sdc $sdc: $message $text" }

# A model's arcs hold the block's own derates, so the top's derate stays
# off the block's cell
if {$step in {base model}} {
  set_timing_derate -cell_delay -early 1.0 [get_cells u_block]
  set_timing_derate -cell_delay -late 1.0 [get_cells u_block]
}

# Measure the worst setup and hold slack of each port group
set figures [open $out/${step}_$corner.txt w]
foreach {group ports direction} $groups {
  set values {}
  foreach side {max min} {
    set worst ""
    foreach end [find_timing_paths -$direction [get_ports $ports] -path_delay $side -group_path_count 1] {
      set slack [sta::time_sta_ui [$end slack]]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq "" || abs($worst) > 1e6} { fail "no $side path for $group" }
    lappend values $worst
  }
  puts $figures "$group $values"
  puts [format "%-14s setup %8.2f ps, hold %8.2f ps" $group {*}$values]
}
close $figures

# Measure the worst slack of each port, check and edge at the port
# An input's edge is the data edge that the model's rise or fall
# constraint names, an output's the edge of its rise or fall delay.
if {true} {
  set figures [open $out/ports_${step}_$corner.txt w]
  if {$step eq "flat"} {
    # The global derates, which the bounds write into the clock tree figures
    set file [open $sdc]
    foreach line [split [read $file] \n] {
      if {[regexp {^set_timing_derate -(early|late) ([0-9.]+)$} [string trim $line] -> side value]} {
        puts $figures "derate $side $value"
      }
    }
    close $file
  }
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clocks [get_full_name $source] }
  }
  set count 0
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clocks} continue
    set direction [expr {[get_property $port direction] eq "input" ? "from" : "to"}]
    foreach check {setup hold} side {max min} {
      foreach edge {rise fall} {
        set worst none
        foreach end [find_timing_paths -${edge}_$direction $port -path_delay $side -group_path_count 1] {
          set slack [sta::time_sta_ui [$end slack]]
          if {abs($slack) > 1e6} continue
          if {$worst eq "none" || $slack < $worst} { set worst $slack }
        }
        puts $figures "$name $check $edge $worst"
        if {$worst ne "none"} { incr count }
      }
    }
  }
  close $figures
  if {$count == 0} { fail "no port edge is timed" }
  puts "Timed $count port edges"
}
if {$step ne "flat"} { exit }

# Write the wrapper that holds the block as one cell
# Its ports are the block's own, from the final netlist's header.
set file [open $handoff/$top.v]
set names {}
set declarations {}
while {[gets $file line] >= 0} {
  if {[regexp {^\s*wire\s} $line]} break
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);\s*$} $line -> direction range name]} {
    lappend names $name
    lappend declarations [string trim $line]
  }
}
close $file
if {[llength $names] != 18} { fail "[llength $names] ports in the netlist header, not 18" }
set wrapper [open $out/wrapper.v w]
puts $wrapper "module ${top}_top ([join $names {, }]);"
foreach declaration $declarations { puts $wrapper " $declaration" }
puts $wrapper " $top u_block ([join [lmap name $names { string cat .$name ( $name ) }] {, }]);"
puts $wrapper "endmodule"
close $wrapper

# Write the budgets against the reference registers as numbers
# An input delay counts from the reference register's late clock arrival
# in setup and its early one in hold, and an output delay is met against
# the same arrivals, so each becomes a delay from the clock's ideal edge.
# Exceptions on inner cells and the SRAM derates stay behind, because the
# model holds those paths.
set file [open $sdc]
set text [string map [list "\\\n" ""] [read $file]]
close $file
set resolved [open $out/wrapper_$corner.sdc w]
set number 0
foreach line [split $text \n] {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} continue
  set command [lindex [split $line] 0]
  if {$command in {create_clock set_clock_uncertainty set_propagated_clock set_driving_cell set_load set_case_analysis}} {
    puts $resolved $line
  } elseif {$command eq "current_design"} {
    continue
  } elseif {$command eq "set_timing_derate"} {
    if {![string match *get_lib_cells* $line]} { puts $resolved $line }
  } elseif {$command in {set_max_delay set_false_path}} {
    if {![regexp {get_(cells|pins)} $line]} { puts $resolved $line }
  } elseif {$command in {set_input_delay set_output_delay}} {
    set pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{[^\}]+\}\])$}
    if {![regexp $pattern $line -> kind value clock side reference ports]} {
      fail "$sdc, command $number: cannot read '$line'"
    }
    set arrival [get_property [get_pins $reference] arrival_${side}_rise]
    if {![string is double -strict $arrival]} { fail "no clock arrival at $reference" }
    set delay [expr {$kind eq "input" ? $value + $arrival : $value - $arrival}]
    puts $resolved [format "set_%s_delay %.4f -clock \[get_clocks {%s}\] -%s -add_delay %s" $kind $delay $clock $side $ports]
  } else {
    fail "$sdc, command $number: no rule for $command"
  }
}
close $resolved
puts "Wrote $out/wrapper.v and $out/wrapper_$corner.sdc"

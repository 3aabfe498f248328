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

set platform [setting PLATFORM_DIR]
set handoff [setting HANDOFF_DIR]
set out [setting COMPARE_DIR]
set step [setting COMPARE_STEP]
set tags {slow SS typical TT fast FF}
set sides {flat numeric model}
file mkdir $out

# Port groups: name, ports, and whether paths start or end there
set groups {
  host_inputs  {host_tdata[*] host_tvalid host_tlast}             from
  host_tready  {host_tready}                                      to
  chirp_trigger {chirp_trigger}                                   from
  dac_tready   {dac_tready}                                       from
  dac_outputs  {dac_tdata[*] dac_tvalid dac_tlast dac_tuser[*]}   to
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
  set header [format "%-8s %-14s %10s %10s %10s %10s %10s %10s %10s %10s" corner group \
    "setup flat" numeric model difference "hold flat" numeric model difference]
  puts $header
  puts $table $header

  # Check that the numeric budgets time the flat netlist as the registers do
  foreach corner [dict keys $tags] {
    foreach {group ports direction} $groups {
      set cells {}
      foreach index {0 1} {
        set row {}
        foreach side $sides {
          if {![dict exists $figures $corner $side $group]} { fail "no $group figure for $side at $corner" }
          dict set row $side [lindex [dict get $figures $corner $side $group] $index]
        }
        if {abs([dict get $row numeric] - [dict get $row flat]) > 0.05} {
          fail "$group at $corner: numeric budgets give [dict get $row numeric] ps, reference registers [dict get $row flat] ps"
        }
        lappend cells [dict get $row flat] [dict get $row numeric] [dict get $row model] \
          [expr {[dict get $row model] - [dict get $row flat]}]
      }
      set line [format "%-8s %-14s %10.2f %10.2f %10.2f %+10.2f %10.2f %10.2f %10.2f %+10.2f" $corner $group {*}$cells]
      puts $line
      puts $table $line
    }
  }
  close $table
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
if {$step eq "model"} {
  read_liberty [need $handoff/nerite_rts_$corner.lib]
  read_verilog [need $out/wrapper.v]
  link_design nerite_rts_top
} else {
  read_liberty [need $platform/lib/NLDM/fakeram_256x128.lib]
  read_liberty [need $platform/lib/NLDM/fakeregfile_64x64.lib]
  read_verilog [need $handoff/nerite_rts.v]
  link_design nerite_rts
  read_spef [need $handoff/nerite_rts.spef]
}

# Read the hand-off constraints, or the same budgets as numbers
set sdc [expr {$step eq "flat" ? "$handoff/nerite_rts_func.sdc" : "$out/wrapper_$corner.sdc"}]
sta::redirect_string_begin
set error [catch { read_sdc [need $sdc] } message]
set text [sta::redirect_string_end]
if {$error || [string trim $text] ne ""} { fail "read_sdc $sdc: $message $text" }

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
if {$step ne "flat"} { exit }

# Write the wrapper that holds the block as one cell
# Its ports are the block's own, from the final netlist's header.
set file [open $handoff/nerite_rts.v]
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
puts $wrapper "module nerite_rts_top ([join $names {, }]);"
foreach declaration $declarations { puts $wrapper " $declaration" }
puts $wrapper " nerite_rts u_block ([join [lmap name $names { string cat .$name ( $name ) }] {, }]);"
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

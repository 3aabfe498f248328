# Worst setup paths with their clock insertion
#
# Reads the final database, one corner's cells, the sign-off parasitics and
# the sign-off tool's effective constraints of one mode and corner, so that
# the timing equals the sign-off run's. Writes the worst setup paths of core_clk with the
# clock network expanded, and one line a path: slack, launch and capture
# insertion (each derated, as reported), the clock reconvergence pessimism
# credit, and the last clock buffer shared by launch and capture.
#
# Run as: FINAL_DB=... SPEF=... SDC=... CORNER=SS OUT=... openroad -exit scripts/clock_paths.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# Take the level's build and sign-off folders
# The report goes beside the level's checks folder.
source [file join [file dirname [info script]] .. flow level.tcl]
set signoff [setting SIGNOFF_OUT $::level(LEVEL_SIGNOFF)]
set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set corner [setting CORNER SS]
set database [setting FINAL_DB [setting BUILD_DIR $::level(LEVEL_BUILD)]/6_final.odb]
set spef [setting SPEF $signoff/parasitics/$corner.spef]
set sdc [setting SDC $signoff/timing/func/$corner/effective.sdc]
set out [setting OUT [file dirname $::level(LEVEL_CHECKS)]/clk/paths_$corner.rpt]
set count [setting COUNT 10]
foreach file [list $database $spef $sdc] {
  if {![file exists $file]} { puts "MISS $file does not exist"; exit 1 }
}
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${corner}_nldm_2*.lib*]] {
  read_liberty $file
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_db $database
if {[[ord::get_db_block] getName] ne $::level(LEVEL_TOP)} {
  puts "MISS $database holds [[ord::get_db_block] getName], not $::level(LEVEL_TOP)"
  exit 1
}
read_spef $spef
# The sign-off tool writes its constraints in ns and fF
set_cmd_units -time ns -capacitance fF
read_sdc $sdc

# Expanded reports of the worst paths of core_clk, one an endpoint
file mkdir [file dirname $out]
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 \
  -path_group core_clk -format full_clock_expanded -digits 4 -fields {fanout cap slew} > $out
set handle [open $out]
set text [read $handle]
close $handle

# One line a path
set paths [regexp -all -inline {Startpoint: .*?slack \([A-Z]+\)} $text]
if {[llength $paths] == 0} { puts "MISS no path in the report"; exit 1 }
puts [format "%-8s %-8s %-8s %-6s %-45s %-45s %s" slack launch capture crpr startpoint endpoint "shared to"]
foreach path $paths {
  regexp {Startpoint: (\S+)} $path -> start
  regexp {Endpoint: (\S+)} $path -> end
  regexp {(-?[0-9.]+)\s+slack} $path -> slack
  set crpr 0.0
  regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $path -> crpr
  # Split the path at the data arrival and at the capture edge
  set lines [split $path \n]
  set part launch
  set launch_clock {}
  set capture_clock {}
  set launch_at ""
  set capture_at ""
  set period ""
  foreach line $lines {
    if {[string match "*data arrival time*" $line]} { set part capture; continue }
    if {$part eq "launch" && [string match "*input external delay*" $line]} { set part data }
    if {$part eq "capture" && [regexp {([0-9.]+)\s+clock core_clk \(rise edge\)} $line -> period]} { continue }
    if {[regexp {([0-9.]+)\s+[\^v] (\S+)/(CLK|clk|GCLK|Y) \((\S+)\)} $line -> time pin port cell]} {
      if {$part eq "launch"} { lappend launch_clock $pin; if {$port in {CLK clk}} { set launch_at $time } }
      if {$part eq "capture" && $capture_at eq ""} { lappend capture_clock $pin; if {$port in {CLK clk}} { set capture_at $time } }
    }
    if {$part eq "launch" && [regexp {^\s+([0-9.]+)\s+[0-9.]+\s+input external delay} $line]} { set part data }
  }
  # An input's launch is the reference register's clock pin
  set shared "-"
  foreach pin $launch_clock {
    if {$pin in $capture_clock} { set shared $pin }
  }
  if {$launch_at eq ""} { set launch_at "-" }
  if {$capture_at ne "" && $period ne ""} { set capture_at [format %.1f [expr {1000.0 * ($capture_at - $period)}]] }
  if {$launch_at ne "-"} { set launch_at [format %.1f [expr {1000.0 * $launch_at}]] }
  puts [format "%-8.1f %-8s %-8s %-6.1f %-45s %-45s %s" [expr {1000.0 * $slack}] $launch_at $capture_at [expr {1000.0 * $crpr}] $start $end $shared]
}

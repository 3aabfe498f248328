# Hand-off constraints read-back

# Read a setting from the environment
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { error "$name is not set" }
  return $default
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
set out [setting CHECK_DIR]
set step [setting CHECK_STEP]
set tags {slow SS typical TT fast FF}
file mkdir $out

# Read one mode at one corner in this session
# The check runs in plain OpenSTA, as an integrator would, with the final
# netlist, its parasitics and the kit's Liberty of the corner.
if {$step eq "read"} {
  set mode [setting CHECK_MODE]
  set corner [setting CHECK_CORNER]
  if {![dict exists $tags $corner]} { fail "no corner $corner" }
  set tag [dict get $tags $corner]
  set sdc [need $handoff/${top}_$mode.sdc]
  puts "Reading $sdc at the $corner corner"

  # Refuse a constraint file that leans on another file
  set file [open $sdc]
  set number 0
  foreach line [split [read $file] \n] {
    incr number
    if {[regexp {^\s*(source|include|read_sdc)\s} $line]} {
      fail "$sdc:$number reads another file: $line"
    }
  }
  close $file

  # Load the corner's cells and macros
  # Shift mode takes the sequential cells from copies whose clock gates
  # pass the clock with scan_en held at 1 (scripts/clock_gate_liberty.tcl).
  source [file join [file dirname [info script]] clock_gate_liberty.tcl]
  suppress_msg 1212
  set libraries [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${tag}_nldm_2*.lib*]]
  if {[llength $libraries] != 10} { fail "[llength $libraries] cell libraries at $tag, not 10" }
  foreach file $libraries {
    if {$mode eq "shift" && [string match *_SEQ_* [file tail $file]]} {
      set copy $out/liberty/[file tail $file]
      puts "Clock gates without enable condition: [clock_gate_liberty $file $copy] in [file tail $file]"
      set file $copy
    }
    read_liberty $file
  }
  read_liberty [need $platform/lib/NLDM/fakeram_256x128.lib]
  read_liberty [need $platform/lib/NLDM/fakeregfile_64x64.lib]
  read_verilog [need $handoff/$top.v]
  link_design $top
  read_spef [need $handoff/$top.spef]

  # Read the constraints and catch every message
  sta::redirect_string_begin
  set error [catch { read_sdc $sdc } message]
  set text [sta::redirect_string_end]
  if {$error} { fail "read_sdc: $message" }
  if {[string trim $text] ne ""} {
    puts $text
    fail "read_sdc of $sdc printed messages"
  }

  # Check that every endpoint is clocked and constrained
  sta::redirect_string_begin
  check_setup -no_clock -unconstrained_endpoints -multiple_clock -loops -generated_clocks
  set text [sta::redirect_string_end]
  if {[string trim $text] ne ""} {
    puts $text
    fail "check_setup is not clean in $mode at $corner"
  }

  # Record the worst slacks
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  foreach value [list $setup $hold] {
    if {![string is double -strict $value] || abs($value) > 1e6} { fail "no slack in $mode at $corner" }
  }
  set figures [open $out/readback_${mode}_$corner.txt w]
  puts $figures "setup_ps $setup"
  puts $figures "hold_ps $hold"
  close $figures
  puts [format "Read back %s at %s: setup %.2f ps, hold %.2f ps" $mode $corner $setup $hold]
  exit
}

if {$step ne "compare"} { fail "CHECK_STEP must be read or compare, not $step" }

# Check that the rest of the hand-off set is there
foreach suffix {.gds .lef .v .spef _slow_late.lib _slow_early.lib _typical_late.lib
                _typical_early.lib _fast_late.lib _fast_early.lib} {
  need $handoff/$top$suffix
}

# Read the sign-off run's figures
set tolerance [setting TOLERANCE_PS]
set report [need [setting SIGNOFF_REPORT]]
set file [open $report]
set json [read $file]
close $file
if {![regexp {"verdict":\s*"([A-Z]+)"} $json -> verdict]} { fail "no verdict in $report" }
set odb "?"
regexp {"([^"]*6_final\.odb)"} $json -> odb
puts "Sign-off run: $report, verdict $verdict, layout $odb"
# The sign-off run must have read this build's layout
set layout [setting LAYOUT]
if {![string match *$layout $odb]} { fail "the sign-off run read $odb, not $layout" }

proc figure {file name} {
  set handle [open $file]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  foreach line $lines {
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      fail "$file: cannot read '$line'"
    }
    if {[lindex $line 0] eq $name} { return [lindex $line 1] }
  }
  fail "$file has no $name"
}

# Compare every mode and corner with the sign-off run
# The sign-off tool's report gives setup_slack_MODE_CORNER_ns and
# hold_slack_MODE_CORNER_ns.
set failed 0
set worst {}
puts [format "%-6s %-8s %-6s %12s %12s %10s" mode corner check "read back" "sign-off" "difference"]
foreach mode {func shift} {
  foreach {corner tag} $tags {
    set figures [need $out/readback_${mode}_$corner.txt]
    foreach check {setup hold} {
      set ours [figure $figures ${check}_ps]
      set key ${check}_slack_${mode}_${tag}_ns
      if {![regexp "\"$key\":\\s*(\[-0-9.eE+\]+)" $json -> theirs]} { fail "$report has no $key" }
      set theirs [expr {$theirs * 1000.0}]
      set difference [expr {$ours - $theirs}]
      set mark ""
      if {abs($difference) > $tolerance} {
        set mark " over $tolerance ps"
        set failed 1
      }
      puts [format "%-6s %-8s %-6s %12.2f %12.2f %+10.2f%s" $mode $corner $check $ours $theirs $difference $mark]
      if {![dict exists $worst $check] || $ours < [dict get $worst $check]} { dict set worst $check $ours }
    }
  }
}

if {$failed} { fail "read-back slack differs from sign-off by more than $tolerance ps" }
puts "Hand-off constraints: PASS, every mode and corner within $tolerance ps of sign-off"

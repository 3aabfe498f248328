# Nerite-RTS hand-off views

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
source flow/level.tcl
set top $::level(LEVEL_TOP)
set scratch [expr {[info exists ::env(SCRATCH_DIR)] ? $::env(SCRATCH_DIR) : $::level(LEVEL_SCRATCH)}]
set view $::env(VIEW)
if {$view ni {abstract slow typical fast func shift}} {
  error "VIEW must be abstract, slow, typical, fast, func or shift, not '$view'"
}
file mkdir $scratch
suppress_message STA 1212

# Load one corner for a timing model, all three for a mode's constraints
# With several corners loaded, the fast view would get the slow corner's
# clock-to-output and hide hold misses at the top. Shift mode reads the
# sequential cells from copies whose clock gates pass the clock with
# scan_en held at 1, so that every register counts in the mean arrival.
source scripts/clock_gate_liberty.tcl
set tags {slow SS typical TT fast FF}
proc read_corner {tag args} {
  global platform scratch view
  foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${tag}_nldm_2*.lib*]] {
    if {$view eq "shift" && [string match *_SEQ_* [file tail $file]]} {
      set copy $scratch/liberty/[file tail $file]
      clock_gate_liberty $file $copy
      set file $copy
    }
    read_liberty {*}$args $file
  }
  read_liberty {*}$args $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty {*}$args $platform/lib/NLDM/fakeregfile_64x64.lib
}
if {$view in {slow typical fast}} {
  read_corner [dict get $tags $view]
} elseif {$view in {func shift}} {
  define_corners {*}[dict keys $tags]
  dict for {corner tag} $tags {
    read_corner $tag -corner $corner
  }
}
read_db $build/6_final.odb

# Write the abstract
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $build/$top.lef
  exit
}

# Resolve a mode's constraints
# The port budgets count from the register nearest the clock's mean arrival
# at every loaded corner, so with all three loaded one register serves
# them all. write_sdc gives every budget as a number against that
# register's clock pin, and the mode needs no sourced file.
if {$view in {func shift}} {
  foreach corner [dict keys $tags] {
    read_spef -corner $corner $build/6_final.spef
  }
  set ::clock_tree_built 1
  read_sdc constraints/nerite_rts_$view.sdc
  write_sdc -no_timestamp -digits 4 $scratch/${top}_$view.sdc

  # Add a title and where the file came from
  set written [open $scratch/${top}_$view.sdc]
  set text [read $written]
  close $written
  if {[regexp -line {^\s*(source|include)\s} $text]} {
    error "write_sdc left a sourced file in the $view constraints"
  }
  set resolved [open $build/${top}_$view.sdc w]
  puts $resolved "# Nerite-RTS $view mode, resolved for hand-off"
  puts $resolved "# write_sdc of constraints/nerite_rts_$view.sdc, read on $build/6_final.odb"
  puts $resolved "# with $build/6_final.spef at the slow, typical and fast corners."
  puts -nonewline $resolved $text
  close $resolved
  exit
}

# Copy the functional SDC without its driving cell
# A timing model counts the clock port's driving cell into every arc, so
# the view is written with ideal ports.
set source [open constraints/nerite_rts_func.sdc]
set copy [open $scratch/views_func_$view.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} { puts $copy $line }
}
close $source
close $copy

# Read parasitics and constraints
read_spef $build/6_final.spef
set ::clock_tree_built 1
read_sdc $scratch/views_func_$view.sdc
set_propagated_clock [all_clocks]

# Write this corner's base timing model
# It stays in the build folder: scripts/model_bounds.py moves its arcs to
# the routed block's derated timing and writes the late and early models
# that are handed off (make model-compare).
set_clock_latency -source 0 [all_clocks]
set model $build/${top}_$view.lib
write_timing_model -library_name ${top}_$view $model

# Mark the SRAM timing as typical only, and what the model leaves out
# write_timing_model sets every derate aside while it measures, and it
# keeps only the latest clock-to-output delay of each output, which hold
# checks at the top then use too.
set remark "Base timing model of $top at the $view corner, functional mode, not for hand-off.\
 The SRAM macros fakeram_256x128 and fakeregfile_64x64 have a typical Liberty\
 view only, which is used at every corner, so their part of each arc is an\
 estimate. The arcs carry no on-chip variation derate, and each output has\
 only its latest clock-to-output delay, so hold at the outputs is optimistic.\
 Time the ports with the netlist and SPEF for sign-off."
set file [open $model]
set text [read $file]
close $file
if {![regsub {\n  comment\s*:\s*"[^"]*";} $text "\n  comment : \"$remark\";" text]} {
  error "no library comment attribute in $model"
}
set file [open $model w]
puts -nonewline $file $text
close $file

# Clock gate Liberty copy

# Write a copy of a sequential cell library for shift mode
# OpenSTA passes no clock edge through an ICG whose SE pin is held at 1,
# so with scan_en held by case analysis every register behind a clock gate
# would go untimed. The copy drops the enable condition of each gate's CLK
# to GCLK fall arc and keeps every table as it is.
proc clock_gate_liberty {source target} {
  set file [open $source]
  set text [read $file]
  close $file
  set gates [regexp -all {clock_gating_integrated_cell} $text]
  set condition {(timing_type : combinational_fall;\n)[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";\n}
  set dropped [regsub -all $condition $text {\1} text]
  if {$dropped != $gates} {
    error "$source: $gates clock gates but $dropped enable conditions dropped"
  }
  file mkdir [file dirname $target]
  set file [open $target w]
  puts -nonewline $file $text
  close $file
  return $dropped
}

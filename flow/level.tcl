# Nerite-RTS level settings

# Read the settings file of the level that make names
set level_name nerite_rts
if {[info exists ::env(LEVEL)] && $::env(LEVEL) ne ""} {
  set level_name $::env(LEVEL)
}
set level_file flow/levels/$level_name.mk
if {![file readable $level_file]} {
  error "no settings file $level_file for level '$level_name'"
}
set level_channel [open $level_file]
foreach level_line [split [read $level_channel] \n] {
  if {[regexp {^\s*#} $level_line] || [string trim $level_line] eq ""} continue
  if {![regexp {^\s*(LEVEL_[A-Z_]+)\s*=\s*(.*?)\s*$} $level_line -> level_key level_value]} {
    error "unparsed line in $level_file: $level_line"
  }
  set ::level($level_key) $level_value
}
close $level_channel
foreach level_key {LEVEL_TOP LEVEL_PREFIX LEVEL_DESIGN LEVEL_CONFIG LEVEL_BUILD LEVEL_SCRATCH
                   LEVEL_CHECKS LEVEL_SIGNOFF LEVEL_HANDOFF LEVEL_CORE_WIDTH LEVEL_CORE_HEIGHT} {
  if {![info exists ::level($level_key)]} {
    error "$level_file sets no $level_key"
  }
}

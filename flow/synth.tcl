# Nerite-RTS synthesis

yosys -import

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
source flow/level.tcl
set top $::level(LEVEL_TOP)
set prefix $::level(LEVEL_PREFIX)
# Map for 780 ps, which leaves the 28 ps uncertainty, setup, 5% derate and
# wire delay out of the 943 ps period
set period 780

# Read cells and macros as black boxes
set vt_tags {}
foreach vt $::env(VT_LIST) { lappend vt_tags [string map {VT ""} $vt] }
set liberty_files {}
foreach tag $vt_tags {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend liberty_files {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_SS_nldm_2*.lib.gz]
  }
  lappend liberty_files $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}VT_SS_nldm_220123.lib
}
set macro_files [list $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeregfile_64x64.lib]
foreach file [concat $liberty_files $macro_files] {
  read_liberty -overwrite -setattr liberty_cell -lib $file
}

# Read the RTL on one thread
# With parsing on several threads two runs on the same RTL gave netlists
# that differ (see the synthesis rule in the Makefile).
read_slang --threads 1 --keep-hierarchy --top $top -D SYNTHESIS --ignore-assertions {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Find the module that holds the units
# A derivative's top is a wrapper with one instance of it, named by the
# level's prefix.
set core $top
if {$prefix ne ""} {
  set core [string trim [tee -q -s result.string select -list-mod $top/c:[string trimright $prefix .] %M]]
  if {$core eq "" || [llength [split $core "\n"]] != 1} {
    error "no single module under $top/[string trimright $prefix .]: '$core'"
  }
  puts "Units are counted under $prefix ($core)"
}

# Keep each unit of the top whole until mapping
set units [tee -q -s result.string select -list-mod $core/c:* %M]
foreach unit [split [string trim $units] "\n"] {
  if {[string match "*fake*" $unit] || [string match "*ASAP7*" $unit]} continue
  setattr -mod -set keep_hierarchy 1 $unit
}

# Keep each lane whole as well
# The lanes' own copies of the twiddle factors are equal registers, which
# optimization would merge into one copy driving every lane.
setattr -mod -set keep_hierarchy 1 butterfly_lane

# Elaborate and optimize with parallel-prefix carries
# State machines keep their RTL encoding, so that every register of the
# netlist has its RTL partner by name; a one-hot recode of the host
# receiver's state left the sign-off comparison with the RTL unmatched.
synth -top $top -booth -nofsm -extra-map +/choices/kogge-stone.v -run :fine
synth -top $top -booth -nofsm -extra-map +/choices/kogge-stone.v -run fine:check
chformal -remove

# Name each flop after its register
# splitnets makes its one-bit wires in the order of the old wires'
# addresses in memory (a map keyed by pointer). Those addresses moved with
# the size of the process environment, which holds the working folder's
# path: a 3,000-byte extra variable alone gave another netlist. sort puts
# wires and cells in name order, so that later passes see one design in
# every folder.
splitnets
sort
yosys rename -wire t:*dff* t:*DFF*
opt -purge

# Map flops; DFFHQx4 has no scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }
dfflibmap -liberty [lindex $liberty_files 4] {*}$dont_use_args
opt

# Map logic for delay
set lib_args {}
foreach file $liberty_files { lappend lib_args -liberty $file }
set constraint_file $build/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_[lindex $vt_tags 0]"
puts $channel "set_load 3.898"
close $channel
setundef -zero
abc -D $period -constr $constraint_file {*}$lib_args {*}$dont_use_args
opt_clean -purge

# Tie constants and buffer feedthroughs
set tag [lindex $vt_tags 0]
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tag H -locell TIELOx1_ASAP7_75t_$tag L
insbuf -buf BUFx2_ASAP7_75t_$tag A Y

# Count cells per unit before flattening
tee -o $build/synth_stat.txt stat {*}$lib_args {*}[concat {*}[lmap file $macro_files {list -liberty $file}]]

# Flatten with dotted instance names
setattr -mod -unset keep_hierarchy
yosys rename -enumerate
flatten
opt_clean -purge
splitnets
sort
check -assert -mapped
write_verilog -noattr -nohex -nodec $build/1_synth.v
tee -o $build/synth_flat_stat.txt stat {*}$lib_args {*}[concat {*}[lmap file $macro_files {list -liberty $file}]]

# Count cells per unit, below the wrapper of a derivative
set counts [dict create]
foreach cell [split [string trim [tee -q -s result.string select -list $top/c:*]] "\n"] {
  set name [string trimleft [string range $cell [string length $top/] end] \\]
  if {$prefix ne "" && [string first $prefix $name] == 0} {
    set name [string range $name [string length $prefix] end]
  }
  set unit [regsub {\[[0-9]+\]} [lindex [split [string trimleft $name \\] .] 0] {}]
  if {![string match u_* $unit] && ![string match g_* $unit]} { set unit top }
  dict incr counts $unit
}
set channel [open $build/synth_units.txt w]
dict for {unit count} [lsort -stride 2 -index 0 $counts] { puts $channel [format "%-24s %7d" $unit $count] }
puts $channel [format "%-24s %7d" total [tcl::mathop::+ {*}[dict values $counts]]]
close $channel
puts [read [open $build/synth_units.txt]]

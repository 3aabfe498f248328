# Mapped netlist for the reset-reach check (scripts/reset_reach.py)
# Reads the kit's cells with their logic, so that each combinational cell
# becomes the gates of its Liberty function and each flop the flop and
# next-state logic of its ff group. The clock gates, whose Liberty gives
# only a state table, and the SRAM macros stay black boxes, as in the
# check of the RTL. The netlist is then flattened and written as JSON with
# no optimization.

yosys -import

set platform $::env(PLATFORM_DIR)
set top $::env(TOP)
set netlist $::env(NETLIST)
set out $::env(OUT)

# Read the cells of both Vt flavours with their logic
# A cell with an output that has no function is left out here and comes
# back as a black box from the second read of its file, so the check
# rejects it unless it knows the cell.
set cell_files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_2*.lib*]]
foreach file $cell_files {
  read_liberty -overwrite -ignore_miss_func $file
}
foreach file $cell_files {
  read_liberty -lib -nooverwrite $file
}
foreach file [list $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeregfile_64x64.lib] {
  read_liberty -overwrite -lib $file
}

# Read the netlist and flatten it into the cells' gates
read_verilog -defer $netlist
hierarchy -check -top $top
flatten -noscopeinfo
techmap
opt_clean
stat
write_json $out

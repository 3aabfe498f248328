# Netlist of the RTL for the reset-reach check (scripts/reset_reach.py)
# Reads the RTL as synthesis does, flattens it and maps it to Yosys's
# single-bit gates, with the kit's clock gate and the SRAM macros as black
# boxes, and writes it as JSON. No optimization runs, so every register and
# every gate of its enable and data logic stays as the RTL wrote it.

yosys -import

set platform $::env(PLATFORM_DIR)
set top $::env(TOP)
set out $::env(OUT)

foreach file [list \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $platform/lib/NLDM/fakeram_256x128.lib \
    $platform/lib/NLDM/fakeregfile_64x64.lib] {
  read_liberty -overwrite -lib $file
}
read_slang --threads 1 --top $top -D SYNTHESIS --ignore-assertions {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top
yosys proc
flatten
yosys memory -nomap
memory_map
opt_clean
techmap
opt_clean
stat
write_json $out

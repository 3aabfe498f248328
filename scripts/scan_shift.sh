#!/usr/bin/env bash
# Scan shift simulation
set -euo pipefail

cd "$(dirname "$0")/.."
platform=${PLATFORM_DIR:-${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7}
timeout=${SCAN_TIMEOUT:-1200}

# Check the tools
for tool in verilator yosys openroad python3; do
  command -v "$tool" > /dev/null || { echo "scan_shift: $tool not found"; exit 2; }
done

# Read the level's top and folders
level=$(python3 scripts/level.py LEVEL) || { echo "scan_shift: cannot read the level settings"; exit 2; }
top=$(python3 scripts/level.py LEVEL_TOP)
flow=${BUILD_DIR:-$(python3 scripts/level.py LEVEL_BUILD)}
work=${CHECKS_DIR:-$(python3 scripts/level.py LEVEL_CHECKS)}/scan_shift
chains=${SCAN_CHAINS:-$flow/scan_chains.txt}
echo "Level $level: top $top, build folder $flow"
rm -rf "$work"
mkdir -p "$work"
[[ -s $chains ]] || { echo "scan_shift: no chain list $chains"; exit 2; }

# Pick the netlist with scan: given, final, or written from the latest database
netlist=${SCAN_NETLIST:-}
if [[ -z $netlist && -s $flow/final.v ]]; then
  netlist=$flow/final.v
fi
if [[ -z $netlist ]]; then
  for database in $flow/6_final.odb $flow/4_place.odb; do
    [[ -s $database ]] || continue
    echo "Writing the netlist of $database"
    netlist=$work/netlist.v
    # Leave out cells without signal pins (taps, fill, decap)
    cat > "$work/write_netlist.tcl" << EOF
read_db $database
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    set signals [lsearch -all -inline -not -regexp [lmap term [\$master getMTerms] {\$term getSigType}] {POWER|GROUND}]
    if {[llength \$signals] == 0} { lappend physical [\$master getName] }
  }
}
write_verilog -remove_cells \$physical $netlist
EOF
    openroad -no_init -no_splash -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
      || { tail -5 "$work/write_netlist.log"; echo "scan_shift: cannot write the netlist"; exit 2; }
    break
  done
fi
[[ -n $netlist && -s $netlist ]] || { echo "scan_shift: no netlist with scan"; exit 2; }
grep -Eq "^module $top[ (]" "$netlist" || { echo "scan_shift: $netlist has no module $top"; exit 2; }
echo "Netlist: $netlist"
echo "Chains: $chains"
if [[ -n ${database:-} && $chains -nt $database ]]; then
  echo "Note: the chain list is newer than $database, so its order may not match"
fi

# Model the cells from the slow Liberty of each Vt
echo "Modelling cells from Liberty"
libraries=()
for vt in LVT SLVT RVT; do
  for group in SIMPLE AO OA INVBUF SEQ; do
    found=("$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)
    [[ -e ${found[0]} ]] || { echo "scan_shift: no $group $vt Liberty"; exit 2; }
    libraries+=("${found[0]}")
  done
done
yosys -q -p "$(printf 'read_liberty -ignore_miss_func %s; ' "${libraries[@]}") write_verilog -noattr $work/cells.v" \
  > "$work/cells.log" 2>&1 || { cat "$work/cells.log"; echo "scan_shift: cannot model the cells"; exit 2; }

# Model each clock gate, which Liberty gives only as a state table
# The enable latch is open while the clock is low, as in the cell.
for gate in $(zcat -f "${libraries[@]}" | sed -n 's/^ *cell *(\(ICG[^)]*\)).*/\1/p' | sort -u); do
  cat >> "$work/cells.v" << EOF
module $gate (output GCLK, input ENA, input SE, input CLK);
  reg open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
EOF
done

# Add the kit's empty models of tap, fill and decap cells for each Vt
for suffix in R L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$suffix/g" "$platform/verilog/stdcell/empty.v" >> "$work/cells.v"
done

# Turn the chain list into lengths and flop peeks
python3 - "$chains" "$work/scan_chains.svh" << 'EOF'
import re
import sys

header = re.compile(r"chain (\d+) clock (\S+) in scan_in\[(\d+)\] out scan_out\[(\d+)\] length (\d+)( inverting)?$")
chains = []
for number, line in enumerate(open(sys.argv[1]), 1):
    line = line.rstrip("\n")
    if match := header.match(line):
        index, clock, scan_in, scan_out, length, inverting = match.groups()
        if not int(index) == int(scan_in) == int(scan_out) == len(chains):
            sys.exit(f"line {number}: chain {index} out of order or on other ports")
        chains.append((int(length), bool(inverting), []))
    elif re.fullmatch(r"  \S+", line) and chains:
        chains[-1][2].append(line.strip().replace("\\", ""))
    else:
        sys.exit(f"line {number}: cannot read '{line}'")
if len(chains) != 16:
    sys.exit(f"{len(chains)} chains listed, not 16")
for index, (length, _, flops) in enumerate(chains):
    if length != len(flops) or length == 0:
        sys.exit(f"chain {index} gives length {length} but lists {len(flops)} flops")

with open(sys.argv[2], "w") as out:
    out.write(f"localparam int CHAINS = {len(chains)};\n")
    out.write(f"localparam int FLOPS = {sum(len(flops) for _, _, flops in chains)};\n")
    out.write("localparam int LENGTH [CHAINS] = '{%s};\n" % ", ".join(str(length) for length, _, _ in chains))
    out.write("localparam bit INVERTING [CHAINS] = '{%s};\n" % ", ".join(str(int(inverting)) for _, inverting, _ in chains))
    out.write("task automatic check_flops(input int shifted);\n")
    for index, (_, _, flops) in enumerate(chains):
        for position, flop in enumerate(flops):
            out.write(f'  check_flop({index}, {position}, shifted, dut.\\{flop} .QN, "{flop}");\n')
    out.write("endtask\n")
print(f"Read {len(chains)} chains: " + " ".join(str(length) for length, _, _ in chains))
EOF

# Build the bench
# Compile without optimization: the run is short, and -O1 takes ten times longer to build.
echo "Building with Verilator"
timeout "$timeout" verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --top-module scan_shift_tb --Mdir "$work/obj" --build-jobs 3 -DNERITE_DUT="$top" \
  -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
  -I"$work" tests/scan_shift_tb.sv "$work/cells.v" rtl/macros/*.sv "$netlist" \
  > "$work/build.log" 2>&1 || { grep -m 10 -E "%Error|Error" "$work/build.log"; echo "scan_shift: build failed or timed out, see $work/build.log"; exit 2; }

# Shift every chain
echo "Shifting"
timeout "$timeout" "$work/obj/Vscan_shift_tb" | tee "$work/run.log" || echo "scan_shift: the run stopped or timed out"
grep -q "^SCAN PASS" "$work/run.log" || { echo "scan_shift: FAIL"; exit 1; }

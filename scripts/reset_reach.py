#!/usr/bin/env python3
# Reset reach: no register without a reset may see an asynchronous reset
#
# Each reset port (host_rst_n, core_rst_n) clears its synchronizer
# asynchronously, and the synchronizer's output reaches logic at any time
# relative to the clock. A register that the reset clears lands in its
# reset value at the next edge whatever the timing. A register that the
# reset only holds or steers, through an enable or data input with no
# constant next value while the reset is asserted, can load some bits and
# keep others at the edge where the reset arrives: a commit can then land
# in part.
#
# The netlist is either the RTL flattened and mapped to single-bit gates by
# scripts/reset_reach.ys.tcl, or a mapped netlist of the kit's cells
# flattened into the gates and flops of their Liberty functions by
# scripts/reset_reach_netlist.ys.tcl, in both cases with no optimization.
# For each reset port the check asserts the port and its synchronizer's
# flops, sets test_mode and scan_en low (function mode, which also makes
# every scan flop load its D input) and every other input and register
# unknown, and evaluates the gates in three-valued logic. Three-valued
# logic can read a constant as unknown, never the other way, so a pass is
# sound.
#
# A register with no constant next value in reset fails where the reset
# reaches its own data or enable logic. Where the reset reaches only the
# enable of the clock gate in front of it, the gate's one latch decides for
# all of its registers, which then load or hold together; such a register
# passes only if its gate runs on the reset's own clock and nothing that it
# feeds runs on another clock, since the reset then clears its whole domain
# and leaves the register as arbitrary as at power-up, which the bench's
# random start covers. An output port counts as read on the reset's own
# clock: the block's outputs other than host_tready are the DAC stream's,
# on core_clk, and host_tready comes from host_clk registers that have a
# reset. SRAM macros are registers without a reset: one fails where the
# reset reaches its write enable, address, data or mask.
#
# In a mapped netlist a synchronizer flop is the kit's flop with
# asynchronous set and clear, whose set and clear logic must hang on one
# reset port alone, and a clock reaches its registers through buffers and
# inverters of the clock tree as well as through a clock gate of any size.
#
# Usage: reset_reach.py NETLIST.json TOP
# Exit 0 when no register fails, 1 when one does, 2 when the netlist cannot
# be read or holds a cell this check does not know.

import json
import re
import sys

if len(sys.argv) != 3:
    print("usage: reset_reach.py NETLIST.json TOP", file=sys.stderr)
    sys.exit(2)
path, top = sys.argv[1], sys.argv[2]


def fail_to_run(message):
    print(f"reset_reach: ERROR: {message}", flush=True)
    sys.exit(2)


try:
    with open(path) as handle:
        design = json.load(handle)
    module = design["modules"][top]
except (OSError, ValueError, KeyError) as error:
    fail_to_run(f"cannot read module {top} from {path}: {error}")

X = 2
GATES = {
    "$_BUF_": ("A",), "$_NOT_": ("A",),
    "$_AND_": ("A", "B"), "$_OR_": ("A", "B"), "$_XOR_": ("A", "B"),
    "$_NAND_": ("A", "B"), "$_NOR_": ("A", "B"), "$_XNOR_": ("A", "B"),
    "$_ANDNOT_": ("A", "B"), "$_ORNOT_": ("A", "B"),
    "$_MUX_": ("A", "B", "S"),
}
FLOPS = {"$_DFF_P_", "$_DFF_N_"}
# Synchronizer flops: the RTL's load form and the kit's set and clear form
ASYNC_FLOPS = {"$_ALDFF_PN_": ("L",), "$_DFFSR_PPP_": ("S", "R")}
# Clock gates of every size, all with pins CLK, ENA, SE and GCLK
CLOCK_GATE = re.compile(r"ICGx[0-9p]+(DC)?_ASAP7_75t_(L|SL)")
# Write-side inputs, and the clock of each input pin
MACROS = {
    "fakeram_256x128": ("ce_in", "we_in", "addr_in", "wd_in"),
    "fakeregfile_64x64": ("wen_in", "waddr_in", "wdata_in", "wmask_in"),
}
MACRO_CLOCKS = {
    "fakeram_256x128": {"clk": ("ce_in", "we_in", "addr_in", "wd_in")},
    "fakeregfile_64x64": {"wclk": ("wen_in", "waddr_in", "wdata_in", "wmask_in"),
                          "rclk": ("ren_in", "raddr_in")},
}


def evaluate(kind, a, b=None, s=None):
    if kind == "$_BUF_":
        return a
    if kind == "$_NOT_":
        return X if a == X else 1 - a
    if kind == "$_MUX_":
        if s == 0:
            return a
        if s == 1:
            return b
        return a if a == b and a != X else X
    if kind in ("$_ANDNOT_", "$_ORNOT_"):
        b = X if b == X else 1 - b
        kind = "$_AND_" if kind == "$_ANDNOT_" else "$_OR_"
    if kind in ("$_AND_", "$_NAND_"):
        value = 0 if 0 in (a, b) else (1 if a == b == 1 else X)
        return value if kind == "$_AND_" or value == X else 1 - value
    if kind in ("$_OR_", "$_NOR_"):
        value = 1 if 1 in (a, b) else (0 if a == b == 0 else X)
        return value if kind == "$_OR_" or value == X else 1 - value
    value = X if X in (a, b) else a ^ b
    return value if kind == "$_XOR_" or value == X else 1 - value


def constant(bit):
    return {"0": 0, "1": 1}.get(bit, X) if isinstance(bit, str) else None


# Names of bits: public names first
bit_names = {}
for name, net in sorted(module["netnames"].items(), key=lambda item: item[1].get("hide_name", 0), reverse=True):
    for index, bit in enumerate(net["bits"]):
        if isinstance(bit, int):
            label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
            if not net.get("hide_name") or bit not in bit_names:
                bit_names.setdefault(bit, label)


def register_name(cell_name, q):
    """The netlist instance of a flop from a Liberty cell, else the name of its output."""
    if cell_name.startswith("$flatten\\") and ".$auto$liberty" in cell_name:
        return cell_name[len("$flatten\\"):].split(".$auto$liberty")[0]
    return bit_names.get(q, "?")


port_bits = {}
for name, port in module["ports"].items():
    for index, bit in enumerate(port["bits"]):
        port_bits[bit] = name if len(port["bits"]) == 1 else f"{name}[{index}]"

gates, flops, async_flops, clock_gates, macros = [], [], [], [], []
for name, cell in module["cells"].items():
    kind = cell["type"]
    if kind in GATES:
        gates.append(cell)
    elif kind in FLOPS:
        flops.append((name, cell))
    elif kind in ASYNC_FLOPS:
        async_flops.append((name, cell))
    elif CLOCK_GATE.fullmatch(kind):
        clock_gates.append((name, cell))
    elif kind in MACROS:
        macros.append((name, cell))
    else:
        fail_to_run(f"cell {name} of type {kind} is not known to this check")
if not flops or not async_flops:
    fail_to_run(f"{len(flops)} registers and {len(async_flops)} reset synchronizer flops: nothing to check")

# Order the gates so that each follows its inputs
driver = {}
for index, cell in enumerate(gates):
    driver[cell["connections"]["Y"][0]] = index
order, state = [], [0] * len(gates)
for start in range(len(gates)):
    if state[start]:
        continue
    stack = [(start, 0)]
    while stack:
        index, step = stack.pop()
        if step == 0:
            if state[index]:
                continue
            state[index] = 1
            stack.append((index, 1))
            for port in GATES[gates[index]["type"]]:
                source = driver.get(gates[index]["connections"][port][0])
                if source is not None and not state[source]:
                    stack.append((source, 0))
                elif source is not None and state[source] == 1:
                    fail_to_run(f"combinational loop through {bit_names.get(gates[index]['connections']['Y'][0])}")
        else:
            state[index] = 2
            order.append(index)

gated_clock = {cell["connections"]["GCLK"][0]: (name, cell) for name, cell in clock_gates}


def clock_source(bit):
    """The net behind a clock pin, back through the tree's buffers and inverters."""
    seen = set()
    while bit in driver and gates[driver[bit]]["type"] in ("$_BUF_", "$_NOT_") and bit not in seen:
        seen.add(bit)
        bit = gates[driver[bit]]["connections"]["A"][0]
    return bit


def clock_gate_of(bit):
    """The clock gate in front of a clock pin, or None."""
    return gated_clock.get(clock_source(bit))


def clock_root(bit):
    """The clock port bit behind a register's clock pin, through a clock gate."""
    bit = clock_source(bit)
    if bit in gated_clock:
        bit = clock_source(gated_clock[bit][1]["connections"]["CLK"][0])
    if bit not in port_bits:
        fail_to_run(f"clock net {bit_names.get(bit, bit)} is neither a port nor a clock gate's output")
    return bit


# Clock of every register and macro input that each gate output feeds
sink_clocks = {}
for _, cell in flops:
    sink_clocks.setdefault(cell["connections"]["D"][0], set()).add(clock_root(cell["connections"]["C"][0]))
for _, cell in clock_gates:
    sink_clocks.setdefault(cell["connections"]["ENA"][0], set()).add(clock_root(cell["connections"]["CLK"][0]))
for _, cell in macros:
    for clock, pins in MACRO_CLOCKS[cell["type"]].items():
        root = clock_root(cell["connections"][clock][0])
        for pin in pins:
            for bit in cell["connections"][pin]:
                sink_clocks.setdefault(bit, set()).add(root)
readers = {}
for cell in gates:
    for port in GATES[cell["type"]]:
        readers.setdefault(cell["connections"][port][0], []).append(cell["connections"]["Y"][0])


def fanout_clocks(bit):
    """Clocks of the registers and macro inputs that a net reaches through gates."""
    seen, stack, clocks = {bit}, [bit], set()
    while stack:
        net = stack.pop()
        clocks |= sink_clocks.get(net, set())
        for output in readers.get(net, []):
            if output not in seen:
                seen.add(output)
                stack.append(output)
    return clocks


def input_ports(bits):
    """Ports that a set of nets depends on through gates, and whether anything else feeds it."""
    seen, stack, ports, other = set(bits), list(bits), set(), False
    while stack:
        bit = stack.pop()
        if isinstance(bit, str):
            continue
        if bit in port_bits:
            ports.add(bit)
        elif bit in driver:
            for pin in GATES[gates[driver[bit]]["type"]]:
                source = gates[driver[bit]]["connections"][pin][0]
                if source not in seen:
                    seen.add(source)
                    stack.append(source)
        else:
            other = True
    return ports, other


# Group the synchronizer flops by the reset port that clears them
resets = {}
for name, cell in async_flops:
    pins = [cell["connections"][pin][0] for pin in ASYNC_FLOPS[cell["type"]]]
    ports, other = input_ports(pins)
    label = register_name(name, cell["connections"]["Q"][0])
    if len(ports) != 1 or other:
        fail_to_run(f"asynchronous flop {label} is cleared by logic that does not hang on exactly one port")
    resets.setdefault(port_bits[ports.pop()], []).append((name, cell))

failures = 0
for reset, cells in sorted(resets.items()):
    value, reached = {}, set()
    for bit, name in port_bits.items():
        value[bit] = {"test_mode": 0, "scan_en": 0}.get(name, X)
    reset_bit = module["ports"][reset]["bits"][0]
    value[reset_bit] = 0
    reached.add(reset_bit)

    def read(bit):
        if isinstance(bit, str):
            return constant(bit)
        return value.get(bit, X)

    def propagate():
        for index in order:
            cell = gates[index]
            pins = [cell["connections"][port][0] for port in GATES[cell["type"]]]
            output = cell["connections"]["Y"][0]
            value[output] = evaluate(cell["type"], *[read(bit) for bit in pins])
            if any(bit in reached for bit in pins):
                reached.add(output)

    # Set each synchronizer flop to the value that the reset forces on it
    # The set and clear logic of the kit's flop is evaluated first; clear
    # wins where both are active, as in the cell.
    if any(cell["type"] != "$_ALDFF_PN_" for _, cell in cells):
        propagate()
    for name, cell in cells:
        q = cell["connections"]["Q"][0]
        if cell["type"] == "$_ALDFF_PN_":
            value[q] = constant(cell["connections"]["AD"][0])
        else:
            set_value, clear_value = read(cell["connections"]["S"][0]), read(cell["connections"]["R"][0])
            value[q] = 0 if clear_value == 1 else (1 if set_value == 1 and clear_value == 0 else X)
        if value[q] == X:
            fail_to_run(f"{reset} does not force synchronizer flop {register_name(name, q)} to a constant")
        reached.add(q)
    propagate()

    reset_clock = clock_root(cells[0][1]["connections"]["C"][0])
    checked, steered, behind_gates = 0, [], {}
    for flop_name, cell in flops:
        d = cell["connections"]["D"][0]
        clock = cell["connections"]["C"][0]
        q = cell["connections"]["Q"][0]
        enable, enable_reached = 1, False
        clock_gate = clock_gate_of(clock)
        if clock_gate:
            gate = clock_gate[1]["connections"]
            enable = evaluate("$_OR_", read(gate["ENA"][0]), read(gate["SE"][0]))
            enable_reached = gate["ENA"][0] in reached or gate["SE"][0] in reached
        if d not in reached and not enable_reached:
            continue
        checked += 1
        if enable == 1 and read(d) != X:
            continue
        name = register_name(flop_name, q)
        if d in reached:
            steered.append(f"{name} (its own data or enable logic)")
        elif clock_root(clock) != reset_clock:
            steered.append(f"{name} (behind clock gate {clock_gate[0]} on another clock)")
        elif fanout_clocks(q) - {reset_clock}:
            steered.append(f"{name} (behind clock gate {clock_gate[0]}, read on another clock)")
        else:
            behind_gates.setdefault(clock_gate[0], []).append(name)
    for name, cell in macros:
        for port in MACROS[cell["type"]]:
            hits = [bit for bit in cell["connections"][port] if bit in reached]
            if hits:
                steered.append(f"{name}.{port} ({len(hits)} of {len(cell['connections'][port])} bits)")
    print(f"reset_reach: {reset}: {len(cells)} synchronizer flops, {checked} registers that the reset reaches, "
          f"{len(steered)} fail, {sum(len(names) for names in behind_gates.values())} pass only behind a clock gate "
          f"on {port_bits[reset_clock]} that the reset opens")
    for gate, names in sorted(behind_gates.items()):
        print(f"reset_reach: {reset}: {len(names)} registers without a reset behind {gate}, read on {port_bits[reset_clock]} alone")
    for name in sorted(steered):
        print(f"reset_reach: FAIL {reset} reaches {name}")
    failures += len(steered)

if failures:
    print(f"reset_reach: FAIL: {failures} registers or macro inputs see an asynchronous reset that does not clear them")
    sys.exit(1)
print(f"reset_reach: PASS: every register that an asynchronous reset reaches is cleared by it ({len(flops)} registers, {len(macros)} macros, resets {', '.join(sorted(resets))})")

# Nerite-RTS GDS merge

import os
import re
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
build = os.environ["BUILD_DIR"]


def fail(message):
    """Stop with an error: under klayout -zz, sys.exit with a message exits 0."""
    print(f"Error: {message}", file=sys.stderr)
    sys.stdout.flush()
    sys.exit(1)


def level_settings():
    """Read the settings file of the level that make names."""
    path = os.path.join("flow", "levels", os.environ.get("LEVEL") or "nerite_rts") + ".mk"
    settings = {}
    with open(path) as file:
        for line in file:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = re.match(r"(LEVEL_[A-Z_]+)\s*=\s*(.*)$", line)
            if not match:
                fail(f"unparsed line in {path}: {line}")
            settings[match.group(1)] = match.group(2).strip()
    return settings


top = level_settings()["LEVEL_TOP"]
definition = os.path.join(build, "6_final.def")
output = os.path.join(build, "6_final.gds")

# Read the DEF with the kit's technology and every LEF it places
# The LEF paths are given absolute, so the signal vias come through
# wherever the DEF lies.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeregfile_64x64.lef",
]
options.lefdef_config.lef_files = [os.path.join(platform, "lef", name) for name in lefs]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(definition, options)
print(f"Read {definition}")

# Empty the cells that the kit's GDS will fill
top_index = layout.cell(top).cell_index()
vias = 0
for cell in layout.each_cell():
    if cell.cell_index() == top_index:
        continue
    if cell.name.startswith("VIA_"):
        vias += 1
        continue
    cell.clear()
print(f"Kept {vias} via cells")
if vias == 0:
    fail("the DEF brought no via cells, so the signal vias would be lost")

# Merge the standard cells
# The fakeram and fakeregfile macros have no layout and stay empty.
for name in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"):
    layout.read(os.path.join(platform, "gds", name))

# Copy the top cell's tree alone
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

# Check that only the macros are empty
allowed = re.compile(r"fake.*")
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not allowed.match(cell.name):
        print(f"Error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"Error: orphan cell {cell.name}")
        errors += 1
if errors:
    fail(f"{errors} errors in the merge")

merged.write(output)
print(f"Wrote {output}")

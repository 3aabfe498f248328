# Layout picture for the README
#
# Run as: klayout -zz -r scripts/layout_picture.py -rd def=build/flow/6_final.def -rd out=runs/layout.png
# Optional: -rd stage=TEXT names another stage in the title, -rd lanes=1 shades each lane apart
import glob
import os
import statistics
import sys

import pya

# Import the level reader beside this script, since klayout leaves its
# folder off the module path
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import level


def fail(message):
    print(f"Error: {message}", file=sys.stderr)
    sys.exit(1)


# Name the level and the instance prefix of its units
settings = level.read(fail)
prefix = settings["LEVEL_PREFIX"]

# Read the arguments
# def is a Python keyword, so the DEF path is taken from globals().
definition = globals().get("def")
output = globals().get("out")
if not definition or not output:
    fail("give the final DEF and the picture as -rd def=DEF -rd out=PNG")
if not os.path.isfile(definition):
    fail(f"{definition} does not exist")
platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
lefs = sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
if not lefs:
    fail(f"no LEF found under {platform}/lef")

# Read master sizes from the kit's LEF
# For a macro, also note on which vertical edge its signal pins lie and
# how far they spread.
sizes = {}
pin_edges = {}
for path in lefs:
    master = None
    block = False
    pin_use = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                block = False
            elif words[0] == "CLASS" and master:
                block = words[1] == "BLOCK"
            elif words[0] == "SIZE" and master:
                sizes[master] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and block:
                pin_use = "SIGNAL"
            elif words[0] == "OBS":
                pin_use = None
            elif words[0] == "USE" and pin_use:
                pin_use = words[1]
            elif words[0] == "RECT" and pin_use == "SIGNAL" and master in sizes:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                west = x0 < sizes[master][0] / 2
                edge = pin_edges.setdefault(master, [west, y0, y1])
                edge[1] = min(edge[1], y0)
                edge[2] = max(edge[2], y1)
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
                pin_use = None

# Read the die, the fences, the placed instances and the pins from the DEF
# The nets are not needed, so reading stops at the end of the pins.
scale = 1000.0
die = None
fences = []
instances = []
pins = []
with open(definition) as handle:
    section = None
    statement = []
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            scale = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) / scale for word in words if word.lstrip("-").isdigit()]
            die = pya.DBox(numbers[0], numbers[1], numbers[2], numbers[3])
        elif words[0] in ("REGIONS", "COMPONENTS", "PINS"):
            section = words[0]
        elif words[0] == "END" and words[1:] == ["PINS"]:
            break
        elif words[0] == "END":
            section = None
        elif section:
            statement += words
            if statement[-1] != ";":
                continue
            place = next((index for index, word in enumerate(statement) if word in ("FIXED", "PLACED")), None)
            if section == "REGIONS":
                numbers = [float(word) / scale for word in statement if word.lstrip("-").isdigit()]
                fences.append((statement[1], pya.DBox(*numbers[0:4])))
            elif place is not None:
                x = float(statement[place + 2]) / scale
                y = float(statement[place + 3]) / scale
                if section == "COMPONENTS":
                    instances.append((statement[1].replace("\\", ""), statement[2], x, y, statement[place + 5]))
                else:
                    pins.append((x, y))
            statement = []
if die is None:
    fail(f"{definition} has no DIEAREA")
print(f"Read {len(instances)} placed instances and {len(pins)} pins from {definition}")


# Find an instance's box from its origin and orientation
def footprint(master, x, y, orientation):
    if master not in sizes:
        fail(f"master {master} is in no LEF under {platform}/lef")
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.DBox(x, y, x + width, y + height)


# Sort the cells into the units of the data path
# The wiring is left out, because at this size it covers the floorplan.
# The first prefix that matches names the unit, and unnamed cells are
# buffers from repair and the clock tree. A derivative's units lie below
# its wrapper's instance, whose prefix is taken off first. The short name
# is written where the unit's cells gather. The transform control has
# none, because its cells are spread thinly.
units = [
    ("butterfly lanes", "lanes", "#8db4e2", ("u_transform.g_lane",)),
    ("transform control, twiddle ROM", None, "#b49ddb", ("u_transform.u_control", "u_transform.u_twiddle")),
    ("formatter", "formatter", "#e79ccb", ("u_transform.u_formatter",)),
    ("render engine", "render", "#f3b56b", ("u_render_engine",)),
    ("host receiver, loader, handshake", "host side", "#93cf8c", ("u_host_side",)),
    ("DAC streamer and output stage", "streamer", "#e58a8a", ("u_dac_streamer",)),
    ("sequencer, resets, buffers", None, "#cfcfcf", ("",)),
]

# Give each lane its own shade on request (-rd lanes=1), to show their order
if globals().get("lanes"):
    shades = ["#1f4e89", "#3c78c3", "#7fa9dc", "#bcd3ee"]
    lane_units = [(f"butterfly lane {lane}", f"lane {lane}", shades[lane % len(shades)],
                   (f"u_transform.g_lane[{lane}]", f"u_transform.g_lane\\[{lane}\\]"))
                  for lane in range(4)]
    units = lane_units + units[1:]
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
unit_layers = [layout.layer(10 + index, 0) for index in range(len(units))]
unit_points = [[] for _ in units]
macros = []
for name, master, x, y, orientation in instances:
    if master.startswith(("FILLER", "TAPCELL")):
        continue
    box = footprint(master, x, y, orientation)
    if master in pin_edges:
        macros.append((name, master, box, orientation))
        continue
    for index, (_, _, _, prefixes) in enumerate(units):
        if name.removeprefix(prefix).startswith(prefixes):
            top.shapes(unit_layers[index]).insert(box)
            unit_points[index].append(box.center())
            break
if not macros:
    fail(f"no SRAM macro (a master with pins in the LEF of class BLOCK) is placed in {definition}")
for (text, _, _, _), points in zip(units, unit_points):
    print(f"{text}: {len(points)} cells")

# Draw the die, the fences and the macros
die_layer = layout.layer(1, 0)
fence_layer = layout.layer(2, 0)
macro_layer = layout.layer(3, 0)
pin_layer = layout.layer(4, 0)
backing_layer = layout.layer(5, 0)
text_layer = layout.layer(6, 0)
top.shapes(die_layer).insert(die)
for _, box in fences:
    top.shapes(fence_layer).insert(box)
for name, master, box, orientation in macros:
    top.shapes(macro_layer).insert(box)
    # Mark the pin edge, which mirrors with the macro
    west, low, high = pin_edges[master]
    if orientation in ("FN", "S"):
        west = not west
    if orientation in ("S", "FS"):
        low, high = sizes[master][1] - high, sizes[master][1] - low
    x = box.left if west else box.right - 1.0
    top.shapes(pin_layer).insert(pya.DBox(x, box.bottom + low, x + 1.0, box.bottom + high))
    print(f"Macro {name} ({master}) at {box.left:.2f} {box.bottom:.2f} um, {orientation}")

# Write labels as polygons, so that they scale with the picture
# Each label gets a white halo, which keeps it readable over the cells.
generator = pya.TextGenerator.default_generator()


def label(text, x, y, height, vertical=False, halo=True, inside=None, left=False):
    shapes = generator.text(text, layout.dbu, height / 0.7, False, height * 0.02)
    angle = 90 if vertical else 0
    shapes.transform(pya.ICplxTrans(1, angle, False, 0, 0))
    box = shapes.bbox().to_dtype(layout.dbu)
    dx = x - (box.left if left else box.center().x)
    dy = y - box.center().y
    if inside:
        dx = min(max(dx, inside.left + 1 - box.left), inside.right - 1 - box.right)
        dy = min(max(dy, inside.bottom + 1 - box.bottom), inside.top - 1 - box.top)
    shapes.move(round(dx / layout.dbu), round(dy / layout.dbu))
    top.shapes(text_layer).insert(shapes)
    if halo:
        top.shapes(backing_layer).insert(shapes.sized(round(0.5 / layout.dbu)))


# Name each macro by its role, from its instance name
# u_spectrum_a_even.u_macro reads "spectrum A even". A macro takes its
# name upright inside where it fits, else beside it.
banks = {}
for name, master, box, orientation in macros:
    role = name.split(".")[-2] if "." in name else name
    words = role.removeprefix("u_").split("_")
    role = " ".join(word.upper() if len(word) == 1 else word for word in words)
    length = generator.text(role, layout.dbu, 4.0 / 0.7).bbox().width() * layout.dbu
    if length < box.height() - 4 and box.width() > 6:
        label(role, box.center().x, box.center().y, 4.0, vertical=True, halo=False)
        banks.setdefault((words[0], master), []).append((box, role.split()[1]))
    else:
        label(role, box.right + 1.5, box.center().y, 3.4, left=True)

# Bracket the banks of the south band below the die
for (group, master), members in sorted(banks.items(), key=lambda item: item[1][0][0].left):
    left = min(box.left for box, _ in members) + 1
    right = max(box.right for box, _ in members) - 1
    top.shapes(pin_layer).insert(pya.DBox(left, die.bottom - 2.2, right, die.bottom - 1.8))
    for edge in (left, right - 0.4):
        top.shapes(pin_layer).insert(pya.DBox(edge, die.bottom - 2.2, edge + 0.4, die.bottom - 0.6))
    letters = ", ".join(sorted(set(letter for _, letter in members)))
    label(f"{group} banks {letters}", (left + right) / 2, die.bottom - 5, 3.2, halo=False)

# Name the fences and the units where their cells gather
for region, box in fences:
    label(region.replace("_", " ") + " fence", box.center().x, box.bottom + 0.72 * box.height(), 3.6, vertical=True)
for (_, text, _, _), points in zip(units, unit_points):
    if text and points:
        x = statistics.median(point.x for point in points)
        y = statistics.median(point.y for point in points)
        label(text, x, y, 3.8, inside=die)

# Mark the pins on the die edge and name the two stream sides
west_pins = [y for x, y in pins if x <= die.left + 1]
east_pins = [y for x, y in pins if x >= die.right - 1]
for x, y in pins:
    if x <= die.left + 1:
        top.shapes(pin_layer).insert(pya.DBox(die.left - 1.6, y - 0.2, die.left, y + 0.2))
    elif x >= die.right - 1:
        top.shapes(pin_layer).insert(pya.DBox(die.right, y - 0.2, die.right + 1.6, y + 0.2))
    elif y >= die.top - 1:
        top.shapes(pin_layer).insert(pya.DBox(x - 0.2, die.top, x + 0.2, die.top + 1.6))
if west_pins:
    label("host stream, trigger", die.left - 4.2, statistics.mean(west_pins), 3.4, vertical=True, halo=False)
if east_pins:
    label("DAC stream", die.right + 4.2, statistics.mean(east_pins), 3.4, vertical=True, halo=False)

# Add a title above the die and a legend below it
stage = globals().get("stage") or "final layout"
label(f"{settings['LEVEL']} {stage}: SRAM macros and standard cells by unit", die.center().x, die.top + 6.5, 4.0, halo=False)
masters = ", ".join(sorted(set(master for _, master, _, _ in macros)))
entries = [(text, unit_layers[index]) for index, (text, _, _, _) in enumerate(units)]
entries.append(("fence of the DAC output stage", fence_layer))
entries.append((f"SRAM macro with its pin edge ({masters})", macro_layer))
columns = 2
column_width = die.width() / columns
for index, (text, layer) in enumerate(entries):
    x = die.left + (index % columns) * column_width
    y = die.bottom - 12 - (index // columns) * 6
    top.shapes(layer).insert(pya.DBox(x, y - 1.8, x + 6, y + 1.8))
    if layer == macro_layer:
        top.shapes(pin_layer).insert(pya.DBox(x, y - 1.8, x + 1.0, y + 1.8))
    label(text, x + 8, y, 3.2, halo=False, left=True)

# Show the picture layers, each drawn over the ones listed before it
view = pya.LayoutView()
view.set_config("drawing-workers", "1")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("picture").cell_index(), index)
view.clear_layers()


def show(layer, fill, frame, pattern=0, width=1):
    info = layout.get_info(layer)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


show(die_layer, "#ffffff", "#606060", pattern=1)
for layer, (_, _, colour, _) in zip(unit_layers, units):
    show(layer, colour, colour)
show(fence_layer, "#c03030", "#c03030", pattern=1, width=2)
show(macro_layer, "#f4f4f4", "#202020", width=2)
show(pin_layer, "#404040", "#404040")
show(backing_layer, "#ffffff", "#ffffff")
show(text_layer, "#000000", "#000000")

# Save it at README width
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
frame = top.dbbox().enlarged(3.0, 3.0)
width = 900
height = round(width * frame.height() / frame.width())
view.zoom_box(frame)
view.save_image(output, width, height)
if not os.path.isfile(output):
    fail(f"{output} was not written")
print(f"Wrote {output} ({width} x {height} px)")

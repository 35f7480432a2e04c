#!/usr/bin/env python3
# ============================================================================
# picture.py : layout picture of the lane, coloured by unit
# ============================================================================

import argparse
import os
import re
import sys
from collections import Counter

import klayout.db as db
import klayout.lay as lay


def fail(message):
    print(f"picture: FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Units and colours
# ----------------------------------------------------------------------------

# Legend order, colour and the instances that head the cell names of a group
GROUPS = [
    ("ingress and luma map",    0x2f6fdf, {"u_coef_ingress", "u_lmap_store", "u_mode_map"}),
    ("coefficient buffers",     0x25b8d0, {"u_coef_ram"}),
    ("MAC array and sequencer", 0xf28c1c, {"u_mac_array", "u_pair_sequencer"}),
    ("kernel store and bridge", 0x8c5a3c, {"u_kernel_store", "u_kernel_bridge"}),
    ("evaluation and decision", 0x2ca02c, {"u_lfnst_eval", "u_lfnst_decide"}),
    ("level buffers",           0xa8b820, {"u_level_ram"}),
    ("egress",                  0xd62728, {"u_res_egress"}),
    ("AHB registers",           0x9467bd, {"u_ahb_regs"}),
    ("BIST and TAP",            0xe36fc0, {"u_mbist_ctrl", "u_tap_ctrl"}),
    ("control and resets",      0x00796b, {"u_core_control", "u_reset_sync", "u_bist_request_sync",
                                           "u_fabric_request_sync"}),
    ("spare cells",             0x000000, {"spare"}),
]
NO_UNIT = len(GROUPS)
NO_UNIT_NAME = "no unit (clock tree, scan)"
NO_UNIT_COLOUR = 0xb4b4b4

# The clock tree and the scan cells serve every unit, so they stay grey. Every
# other cell without a unit in its name (synthesis cells, repair and hold
# buffers) takes the unit of the cells it drives.
SHARED_CELLS = re.compile(r"(clkbuf|clkload|clkinv|delaybuf|cts|scan_lockup|scan_out_buffer)")

BACKGROUND = 0xffffff
MACRO_FILL = 0xeeeeee
INK = 0x202020

# Pin labels by edge: a name pattern and its label
PIN_GROUPS = [
    (r"coef_", "coef"),
    (r"lmap_", "lmap"),
    (r"res_", "res"),
    (r"clk_core$", "clk_core"),
    (r"rst_core_n$", "rst_core_n"),
    (r"scan_", "scan"),
    (r"h", "AHB"),
    (r"t", "TAP"),
]

# Role names of the macros by the wrapper that holds them
MACRO_ROLES = [
    (r"u_lmap_ram(\d)", "luma map {}"),
    (r"u_coef_ram(\d)", "coefficient buffer {}"),
    (r"u_kernel_ram(\d)", "kernel {}"),
    (r"u_level_ram(\d)", "level {}"),
]


def group_of_head(head):
    stem = re.sub(r"\d+$", "", head)
    for index, (_, _, heads) in enumerate(GROUPS):
        if head in heads or stem in heads:
            return index
    fail(f"no unit for instance {head}")


# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------

class Master:
    def __init__(self):
        self.width = self.height = 0.0
        self.kind = ""
        self.outputs = set()


# Size, class and output pins of every macro in the LEFs
def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        name = pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, pin = words[1], None
                masters[name] = Master()
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name].kind = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[name].width, masters[name].height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                masters[name].outputs.add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = pin = None
    if not masters:
        fail("the LEFs hold no macros")
    return masters


# Statements of one DEF section, each as a string up to its semicolon. Net
# statements are cut at their first property, so routing is never kept.
def def_statements(lines, cut_at_property):
    statement = []
    keep = True
    for line in lines:
        text = line.strip()
        if text.startswith("END "):
            return
        if not statement:
            keep = True
        if keep:
            part = text
            if cut_at_property and (text.startswith("+") or " + " in text):
                part = text.split("+")[0]
                keep = False
            statement.append(part)
        if text.endswith(";"):
            yield " ".join(statement).rstrip(" ;")
            statement = []
    fail("a DEF section has no END")


class Design:
    def __init__(self):
        self.units = 0
        self.die = None
        self.components = []
        self.pins = []
        self.nets = []


def read_def(path):
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    design = Design()
    point = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    placement = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design.units = int(words[3])
            elif words[0] == "DIEAREA":
                corners = [tuple(map(int, pair)) for pair in point.findall(line)]
                if len(corners) != 2:
                    fail(f"{path}: the die is not a rectangle")
                design.die = corners
            elif words[0] == "COMPONENTS":
                for statement in def_statements(stream, False):
                    fields = statement.split()
                    found = placement.search(statement)
                    if len(fields) < 3 or fields[0] != "-" or not found:
                        fail(f"{path}: unplaced or unread component: {statement[:80]}")
                    design.components.append((fields[1].replace("\\", ""), fields[2],
                                               int(found.group(2)), int(found.group(3)), found.group(4)))
            elif words[0] == "PINS":
                for statement in def_statements(stream, False):
                    if "+ SPECIAL" in statement:
                        continue
                    found = placement.search(statement)
                    if not found:
                        fail(f"{path}: unplaced pin: {statement[:80]}")
                    design.pins.append((statement.split()[1], int(found.group(2)), int(found.group(3))))
            elif words[0] == "NETS":
                for statement in def_statements(stream, True):
                    pairs = [(instance.replace("\\", ""), pin) for instance, pin in connection.findall(statement)]
                    design.nets.append(pairs)
    if not design.units or not design.die or not design.components or not design.nets:
        fail(f"{path} lacks its units, die, components or nets")
    return design


# ----------------------------------------------------------------------------
# Unit of every cell
# ----------------------------------------------------------------------------

# Cells named after their unit keep it. Any other cell takes the unit that the
# most of its load pins belong to, through chains of unnamed cells, and a cell
# that drives no unit takes the unit of its drivers.
def assign_units(design, masters):
    names = {name: index for index, (name, *_) in enumerate(design.components)}
    group = [None] * len(design.components)
    for index, (name, master, *_) in enumerate(design.components):
        if masters[master].kind in ("CORE WELLTAP", "CORE SPACER"):
            group[index] = NO_UNIT
        elif name.startswith("u_"):
            group[index] = group_of_head(name.split(".")[0])
        elif name.startswith("spare_"):
            group[index] = group_of_head("spare")
        elif SHARED_CELLS.match(name):
            group[index] = NO_UNIT

    loads = [[] for _ in design.components]
    drivers = [[] for _ in design.components]
    for pairs in design.nets:
        sources, sinks = [], []
        for instance, pin in pairs:
            index = names.get(instance)
            if index is None:
                continue
            master = masters[design.components[index][1]]
            (sources if pin in master.outputs else sinks).append(index)
        for source in sources:
            loads[source].extend(sinks)
            for sink in sinks:
                drivers[sink].append(source)

    derived = {}

    def vote(neighbours, table):
        votes = Counter(unit for unit in (table(other) for other in neighbours)
                        if unit is not None and unit != NO_UNIT)
        return votes.most_common(1)[0][0] if votes else None

    def settled(index):
        return group[index] if group[index] is not None else derived.get(index)

    # Loads first, walked without recursion through long chains
    for start in range(len(group)):
        if group[start] is not None or start in derived:
            continue
        stack = [start]
        visiting = {start}
        while stack:
            index = stack[-1]
            pending = [load for load in loads[index]
                       if group[load] is None and load not in derived and load not in visiting]
            if pending:
                visiting.update(pending)
                stack.extend(pending)
                continue
            stack.pop()
            if index not in derived:
                derived[index] = vote(loads[index], settled)

    # Then drivers, until nothing changes
    changed = True
    while changed:
        changed = False
        for index, unit in list(derived.items()):
            if unit is None:
                unit = vote(drivers[index], settled)
                if unit is not None:
                    derived[index] = unit
                    changed = True

    for index, unit in derived.items():
        group[index] = NO_UNIT if unit is None else unit
    return group, len(derived)


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

TEXT = db.TextGenerator.default_generator()


def text_region(text, height, dbu):
    return TEXT.text(text, dbu, height)


# Lines of text centred on a point, turned by a quarter when upright
def place_text(shapes, lines, centre, height, dbu, upright=False):
    region = db.Region()
    pitch = round(1.6 * height * 0.7 / dbu)
    for row, line in enumerate(lines):
        words = text_region(line, height, dbu)
        words.move(-words.bbox().center().x, -row * pitch)
        region += words
    box = region.bbox()
    turn = db.Trans(db.Trans.R90 if upright else db.Trans.R0)
    region.transform(turn * db.Trans(-box.center().x, -box.center().y))
    region.move(centre)
    shapes.insert(region)


# Largest label up to 3 um that fits the span, on two lines where one is too long
def fit_label(text, span, dbu):
    lines = [text]
    longest = text_region(text, 3.0, dbu).bbox().width() * dbu
    if longest > 0.85 * span and " " in text:
        lines = text.split(" ", 1)
        longest = max(text_region(line, 3.0, dbu).bbox().width() * dbu for line in lines)
    return lines, min(3.0, 3.0 * 0.85 * span / longest)


def macro_role(name):
    for pattern, role in MACRO_ROLES:
        found = re.search(pattern, name)
        if found:
            return role.format(found.group(1))
    fail(f"no role for macro {name}")


def draw(design, masters, group, resolution, out):
    um = design.units
    layout = db.Layout()
    layout.dbu = 1.0 / um
    top = layout.create_cell("picture")
    unit_layers = [layout.layer(index + 1, 0) for index in range(len(GROUPS) + 1)]
    macro_layer = layout.layer(50, 0)
    outline_layer = layout.layer(51, 0)
    pin_layer = layout.layer(52, 0)
    text_layer = layout.layer(53, 0)

    (die_x0, die_y0), (die_x1, die_y1) = design.die
    die = db.Box(die_x0, die_y0, die_x1, die_y1)
    top.shapes(outline_layer).insert(die)

    # Cells and macros
    counts = Counter()
    macros = []
    for index, (name, master_name, x, y, orient) in enumerate(design.components):
        master = masters[master_name]
        width, height = round(master.width * um), round(master.height * um)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        if master.kind.startswith("BLOCK"):
            macros.append((name, box))
            continue
        if master.kind in ("CORE WELLTAP", "CORE SPACER"):
            continue
        top.shapes(unit_layers[group[index]]).insert(box)
        counts[group[index]] += 1

    for name, box in macros:
        top.shapes(macro_layer).insert(box)
        role = macro_role(name)
        upright = box.height() > 2 * box.width()
        lines, height = fit_label(role, (box.height() if upright else box.width()) / um, layout.dbu)
        place_text(top.shapes(text_layer), lines, box.center(), height, layout.dbu, upright)

    # Pins as ticks outside the edge, and a label for each group
    tick = round(1.6 * um)
    along = round(0.5 * um)
    spots = {}
    for name, x, y in design.pins:
        if x <= die.left + um:
            mark, side = db.Box(die.left - tick, y - along // 2, die.left, y + along // 2), "west"
        elif x >= die.right - um:
            mark, side = db.Box(die.right, y - along // 2, die.right + tick, y + along // 2), "east"
        elif y <= die.bottom + um:
            mark, side = db.Box(x - along // 2, die.bottom - tick, x + along // 2, die.bottom), "south"
        elif y >= die.top - um:
            mark, side = db.Box(x - along // 2, die.top, x + along // 2, die.top + tick), "north"
        else:
            fail(f"pin {name} is not on the die edge")
        top.shapes(pin_layer).insert(mark)
        label = next((label for pattern, label in PIN_GROUPS if re.match(pattern, name)), None)
        if label is None:
            fail(f"pin {name} belongs to no pin group")
        spots.setdefault((label, side), []).append(y if side in ("west", "east") else x)

    label_height = 3.0
    gap = tick + round(2.2 * um)
    # Labels on one side keep their group's middle unless they would overlap
    # the label before them along the edge, which then pushes them on
    middles = {key: sorted(places)[len(places) // 2] for key, places in spots.items()}
    for side in ("west", "east", "south", "north"):
        keys = sorted((key for key in spots if key[1] == side), key=lambda key: middles[key])
        end = None
        for key in keys:
            half = text_region(key[0], label_height, layout.dbu).bbox().width() // 2 + round(1.5 * um)
            if end is not None and middles[key] - half < end:
                middles[key] = end + half
            end = middles[key] + half
    for (label, side), places in spots.items():
        middle = middles[(label, side)]
        centre = {
            "west":  db.Point(die.left - gap, middle),
            "east":  db.Point(die.right + gap, middle),
            "south": db.Point(middle, die.bottom - gap),
            "north": db.Point(middle, die.top + gap),
        }[side]
        place_text(top.shapes(text_layer), [label], centre, label_height, layout.dbu, side in ("west", "east"))

    # Legend under the die, in three columns, or fewer where the widest entry
    # would run into the next column (a narrow die)
    swatch = round(4 * um)
    pitch = round(7 * um)
    legend_top = die.bottom - gap - round((label_height + 4) * um)
    legend = [(name, unit_layers[index]) for index, (name, _, _) in enumerate(GROUPS)]
    legend += [(NO_UNIT_NAME, unit_layers[NO_UNIT]), ("macro", macro_layer)]
    entries = [(name, layer, text_region(name, 3.5, layout.dbu)) for name, layer in legend]
    widest = max(swatch + round(4 * um) + words.bbox().width() for _, _, words in entries)
    columns = 3
    while columns > 1 and die.width() // columns < widest:
        columns -= 1
    column_width = die.width() // columns
    rows = (len(legend) + columns - 1) // columns
    for place, (name, layer, words) in enumerate(entries):
        x = die.left + (place // rows) * column_width
        y = legend_top - (place % rows) * pitch
        top.shapes(layer).insert(db.Box(x, y - swatch, x + swatch, y))
        words.move(x + swatch + round(2 * um) - words.bbox().left, y - swatch // 2 - words.bbox().center().y)
        top.shapes(text_layer).insert(words)

    # View: solid fills, no grid, exactly one pixel for every resolution step
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.clear_layers()
    colours = [colour for _, colour, _ in GROUPS] + [NO_UNIT_COLOUR]
    styles = [(layer, colour, colour, 0) for layer, colour in zip(unit_layers, colours)]
    styles += [(macro_layer, MACRO_FILL, INK, 1), (outline_layer, None, INK, 1),
               (pin_layer, INK, INK, 0), (text_layer, INK, INK, 0)]
    for layer, fill, frame, line in styles:
        info = layout.get_info(layer)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.frame_color = frame
        node.width = line
        if fill is None:
            node.dither_pattern = 1
        else:
            node.fill_color = fill
            node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    frame = top.bbox().enlarged(round(3 * um))
    target = db.DBox(frame.left / um, frame.bottom / um, frame.right / um, frame.top / um)
    width_px = round(target.width() / resolution)
    height_px = round(target.height() / resolution)
    view.save_image_with_options(out, width_px, height_px, 0, 1, 0, target, False)
    if not os.path.isfile(out) or os.path.getsize(out) == 0:
        fail(f"no picture written to {out}")
    return counts, (width_px, height_px)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def tcl_setting(path, name):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    found = re.search(rf"^set\s+{name}\s+(\S+)", text, re.M)
    if not found:
        fail(f"{path} sets no {name}")
    return float(found.group(1))


def main():
    parser = argparse.ArgumentParser(description="Layout picture coloured by unit")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the cells and macros")
    parser.add_argument("--settings", required=True, help="flow settings with picture_resolution")
    parser.add_argument("--out", required=True, help="PNG to write")
    args = parser.parse_args()

    resolution = tcl_setting(args.settings, "picture_resolution")
    masters = read_lefs(args.lef)
    design = read_def(args.def_file)
    unknown = sorted({master for _, master, *_ in design.components if master not in masters})
    if unknown:
        fail(f"no LEF holds {', '.join(unknown[:5])}")
    group, derived = assign_units(design, masters)
    counts, size = draw(design, masters, group, resolution, args.out)

    print(f"picture: {args.out}, {size[0]} x {size[1]} pixels at {resolution} um")
    print(f"picture: {derived} cells took the unit of their loads or drivers")
    names = [name for name, _, _ in GROUPS] + [NO_UNIT_NAME]
    for index, name in enumerate(names):
        print(f"  {name:<28s} {counts[index]:7d}")


if __name__ == "__main__":
    main()

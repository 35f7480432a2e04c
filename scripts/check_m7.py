#!/usr/bin/env python3
# ============================================================================
# check_m7.py : reserved M7 tracks held on the GDS and abstract
# ============================================================================

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

LAYER = "M7"


def fail(message):
    print(f"check_m7: FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Layer map, tracks and rules
# ----------------------------------------------------------------------------

# GDS layer numbers of the metal and of the cuts that land on it, from the
# layer map and the connectivity of the KLayout technology
def gds_layers(lyt):
    root = ElementTree.parse(lyt).getroot()
    text = root.findtext("reader-options/lefdef/layer-map") or ""
    numbers = {name: int(number) for name, number in re.findall(r"'([\w.]+) : (\d+)/\d+'", text)}
    cuts = []
    for connection in root.iterfind("connectivity/connection"):
        parts = [part.strip() for part in connection.text.split(",")]
        if len(parts) == 3 and LAYER in (parts[0], parts[2]):
            cuts.append(parts[1])
    layers = {LAYER: numbers.get(LAYER)}
    layers.update({cut: numbers.get(cut) for cut in cuts})
    missing = [name for name, number in layers.items() if number is None]
    if missing:
        fail(f"{lyt} maps no {', '.join(missing)}")
    if len(cuts) != 2:
        fail(f"{lyt} connects {len(cuts)} cut layers to {LAYER}, not two")
    return layers


# Pitch, least width and least spacing in microns from the technology LEF
def layer_rules(lef):
    text = open(lef).read()
    block = re.search(rf"^LAYER {LAYER}\s*$(.*?)^END {LAYER}", text, re.M | re.S)
    if not block:
        fail(f"{lef} has no layer {LAYER}")
    rules = [re.search(rf"^\s*{word} ([\d.]+)", block.group(1), re.M) for word in ("PITCH", "WIDTH", "SPACING")]
    if not all(rules):
        fail(f"{lef} gives {LAYER} no pitch, width or spacing")
    return [float(rule.group(1)) for rule in rules]


# Design name, units, die and the vertical track patterns of the layer, read
# from the DEF up to its components
def def_tracks(path):
    design, units, die, patterns = None, None, None, []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                break
            if words[0] == "DESIGN":
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            elif words[0] == "TRACKS" and words[1] == "X" and words[-2] == LAYER:
                patterns.append((int(words[2]), int(words[4]), int(words[6])))
    if not units or not die or not patterns:
        fail(f"{path} gives no units, die or X tracks on {LAYER}")
    return design, units, die, patterns


# Reserved tracks are the places in each group of kept patterns that no
# pattern covers.
def reserved_tracks(patterns, pitch):
    steps = {step for _, _, step in patterns}
    if len(steps) != 1:
        fail(f"{LAYER} track patterns step by {sorted(steps)}")
    step = steps.pop()
    every = step // pitch
    if every * pitch != step:
        fail(f"{LAYER} tracks step {step}, not a multiple of the pitch {pitch}")
    origin = min(start for start, _, _ in patterns)
    kept = set()
    for start, _, _ in patterns:
        if (start - origin) % pitch:
            fail(f"{LAYER} pattern at {start} is off the pitch")
        kept.add((start - origin) // pitch)
    phases = [phase for phase in range(every) if phase not in kept]
    if not phases:
        fail(f"every {LAYER} track is kept")
    return [origin + phase * pitch for phase in phases], step


# Rectangles of the block's pins and obstructions on the layer, in microns
# from the block's origin, read from its LEF abstract
def abstract_shapes(path, design):
    shapes = {"pin": [], "obstruction": []}
    found, inside, section, layer = False, False, None, None
    origin = (0.0, 0.0)
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == design
                found = found or inside
            elif not inside:
                continue
            elif words[0] == "END" and words[1:] == [design]:
                inside = False
            elif words[0] == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif words[0] in ("PIN", "OBS"):
                section, layer = ("pin" if words[0] == "PIN" else "obstruction"), None
            elif words[0] == "LAYER":
                layer = words[1]
            elif layer == LAYER and words[0] == "RECT":
                x_low, y_low, x_high, y_high = (float(word) for word in words[-4:])
                shapes[section].append((x_low + origin[0], y_low + origin[1], x_high + origin[0], y_high + origin[1]))
            elif layer == LAYER and words[0] in ("POLYGON", "PATH", "VIA", "ITERATE"):
                fail(f"{path}:{number}: a {words[0]} on {LAYER} is not read")
    if not found:
        fail(f"{path} has no macro {design}")
    return shapes


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Reserved M7 tracks on a GDS and its abstract")
    parser.add_argument("gds")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF with the track statements")
    parser.add_argument("--lyt", required=True, help="KLayout technology with the layer map")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--abstract", help="the block's LEF abstract, held off the reserved tracks too")
    parser.add_argument("--show", type=int, default=5, help="offending shapes to list")
    args = parser.parse_args()

    layers = gds_layers(args.lyt)
    pitch_um, width_um, spacing_um = layer_rules(args.lef)
    design, units, die, patterns = def_tracks(args.def_file)
    pitch = round(pitch_um * units)
    reserved, step = reserved_tracks(patterns, pitch)

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1 or (design and tops[0].name != design):
        fail(f"{args.gds} has top cells {[cell.name for cell in tops]}, expected {design}")
    top = tops[0]

    # DEF units to GDS units; the widened band must land on the GDS grid.
    scale = 1.0 / (units * layout.dbu)
    half = width_um / 2.0 / layout.dbu
    spacing = spacing_um / layout.dbu
    if any(abs(value - round(value)) > 1e-9 for value in (scale, half, spacing)):
        fail(f"GDS grid {layout.dbu} um does not hold the DEF units, the band or the spacing")
    scale, half, spacing = round(scale), round(half), round(spacing)

    frame = top.bbox() + db.Box(*(corner * scale for corner in die))

    def track_bands(half_width):
        bands = db.Region()
        for origin in reserved:
            x = origin
            while x * scale - half_width < frame.right:
                centre = x * scale
                if centre + half_width > frame.left:
                    bands.insert(db.Box(centre - half_width, frame.bottom - 1, centre + half_width, frame.top + 1))
                x += step
        bands.merged_semantics = False
        return bands

    bands = track_bands(half)

    # Every datatype of the metal and cut layers counts: drawing, pins, fill.
    checked = 0
    counts = []
    offenders = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = next((name for name, number in layers.items() if number == info.layer), None)
        if name is None:
            continue
        shapes = db.Region(top.begin_shapes_rec(index))
        shapes.merged_semantics = False
        if shapes.is_empty():
            continue
        hits = shapes.overlapping(bands)
        checked += shapes.count()
        counts.append(f"{name} {info.layer}/{info.datatype} {shapes.count()}")
        for polygon in hits.each():
            offenders.append((name, polygon.bbox()))

    origins = ", ".join(f"{origin / units:.3f}" for origin in reserved)
    print(f"check_m7: {args.gds}, reserved {LAYER} tracks from x = {origins} um every {step / units:.3f} um, "
          f"band {width_um:.3f} um")
    print(f"check_m7: shapes checked: {'; '.join(counts) or 'none'}")
    if not any(part.startswith(f"{LAYER} ") for part in counts):
        fail(f"no shape on {LAYER} (layer {layers[LAYER]})")
    for name, box in offenders[:args.show]:
        print(f"  {name} x {box.left * layout.dbu:.4f} to {box.right * layout.dbu:.4f}, "
              f"y {box.bottom * layout.dbu:.4f} to {box.top * layout.dbu:.4f} um")
    if offenders:
        fail(f"{len(offenders)} of {checked} shapes on reserved tracks")
    print(f"check_m7: none of {checked} shapes on a reserved track")
    if args.abstract:
        check_abstract(args, layout, top, layers, design, units, die, scale, track_bands(half + spacing))
    print("check_m7: PASS")


# The abstract must leave each reserved track open for its band and the
# layer's spacing on both sides, and must still cover every shape of the
# layer in the GDS, or the chip's router would meet metal it cannot see.
def check_abstract(args, layout, top, layers, design, units, die, scale, clearances):
    shapes = abstract_shapes(args.abstract, design)

    def to_gds(rect):
        x_low, y_low, x_high, y_high = (round((micron * units + offset) * scale)
                                        for micron, offset in zip(rect, (die[0], die[1], die[0], die[1])))
        return db.Box(x_low, y_low, x_high, y_high)

    offenders = []
    cover = db.Region()
    for section, rects in shapes.items():
        region = db.Region([to_gds(rect) for rect in rects])
        region.merged_semantics = False
        cover += region
        offenders += [(section, polygon.bbox()) for polygon in region.overlapping(clearances).each()]
    print(f"check_m7: {args.abstract}, {LAYER} pin shapes {len(shapes['pin'])}, obstructions {len(shapes['obstruction'])}")
    for section, box in offenders[:args.show]:
        print(f"  {section} x {box.left * layout.dbu:.4f} to {box.right * layout.dbu:.4f}, "
              f"y {box.bottom * layout.dbu:.4f} to {box.top * layout.dbu:.4f} um")
    if offenders:
        fail(f"{len(offenders)} {LAYER} shapes of the abstract within the spacing of a reserved track")

    metal = db.Region()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == layers[LAYER]:
            metal += db.Region(top.begin_shapes_rec(index))
    hidden = metal - cover
    for polygon in list(hidden.each())[:args.show]:
        box = polygon.bbox()
        print(f"  uncovered x {box.left * layout.dbu:.4f} to {box.right * layout.dbu:.4f}, "
              f"y {box.bottom * layout.dbu:.4f} to {box.top * layout.dbu:.4f} um")
    if not hidden.is_empty():
        fail(f"the abstract leaves {hidden.count()} pieces of {LAYER} metal in the GDS uncovered")
    print(f"check_m7: abstract clear of the reserved tracks and covering the {LAYER} metal")


if __name__ == "__main__":
    main()

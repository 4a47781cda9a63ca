#!/usr/bin/env python3
# GDS check of the top

import os
import re
import sys
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError:
    db = None

# The specification's keep-out is a 50 um square at the north-east corner
KEEPOUT_SIZE = 50.0
DESIGN = "morlaix"

# M8, V8 and M9 carry the grid over the keep-out in drawing, pin and label
GRID_LAYERS = ("M8", "V8", "M9")
GRID_PURPOSES = ("", "drawing", "pin", "label")


def finish(ok, detail):
    print(f"gds check: {'PASS' if ok else 'FAIL'} ({detail})")
    sys.exit(0 if ok else 1)


# Name the kit's layers
# The layer properties name every drawing layer of the cells, and the DEF
# layer map adds the outline and label layers that the stream writes.
def read_kit_layers(platform):
    technology = os.path.join(platform, "KLayout", "asap7.lyt")
    properties = os.path.join(platform, "KLayout", "asap7.lyp")
    names = {}

    # Read the layer properties
    for properties_node in ElementTree.parse(properties).getroot().iter("properties"):
        source = properties_node.findtext("source") or ""
        match = re.fullmatch(r"(\d+)/(\d+)@\d+", source.strip())
        if not match:
            continue
        number = (int(match.group(1)), int(match.group(2)))
        text = (properties_node.findtext("name") or "").strip()
        named = re.fullmatch(r"\d+\s*/\s*\d+\s+(.*)", text)
        names.setdefault(number, named.group(1) if named else "")

    # Read the DEF layer map and the outline layer
    lefdef = ElementTree.parse(technology).getroot().find("reader-options/lefdef")
    layer_map = lefdef.findtext("layer-map") or ""
    mapped = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", layer_map):
        number = (int(layer), int(datatype))
        mapped[name] = number
        if not names.get(number):
            names[number] = name
    outline_name = (lefdef.findtext("cell-outline-layer") or "").strip()
    if not mapped or outline_name not in mapped:
        raise ValueError(f"no layer map or no outline layer {outline_name!r} in {technology}")
    print(f"kit layers: {len(names)} from {properties} and {technology}")
    return names, mapped[outline_name]


def is_grid_layer(name):
    words = name.replace(".", " ").split()
    return bool(words) and words[0] in GRID_LAYERS and " ".join(words[1:]).lower() in GRID_PURPOSES


# Count the shapes of one layer in the corner, at any depth
# Shapes that only touch its edges from outside are not counted.
def count_in_corner(layout, top, layer_index, corner, die_outline):
    count = 0
    outline = 0
    iterator = db.RecursiveShapeIterator(layout, top, layer_index, corner, False)
    while not iterator.at_end():
        shape = iterator.shape()
        transform = iterator.trans()

        # Count a label by its anchor and any other shape by its area
        if shape.is_text():
            inside = corner.contains(transform * shape.text.trans.disp)
        else:
            polygon = shape.polygon
            if polygon is None:
                inside = True
            else:
                polygon = polygon.transformed(transform)
                inside = polygon.bbox().overlaps(corner) and (
                    polygon.is_box() or not (db.Region(polygon) & db.Region(corner)).is_empty())

        # Set the die outline apart
        # The stream draws the die as one box in the top cell, which covers
        # the corner too, so only that box is allowed on the outline layer.
        if inside and die_outline is not None and iterator.cell_index() == top.cell_index() \
                and shape.is_box() and shape.box == die_outline:
            outline += 1
        elif inside:
            count += 1
        iterator.next()
    return count, outline


def count_all(layout, top, layer_index):
    count = 0
    iterator = db.RecursiveShapeIterator(layout, top, layer_index)
    while not iterator.at_end():
        count += 1
        iterator.next()
    return count


def main():
    platform = os.environ.get("PLATFORM_DIR", "")
    gds = os.environ.get("CHECK_GDS", "build/handoff/morlaix/morlaix.gds")

    # Stop on a missing input
    if db is None:
        finish(False, f"no klayout module in {sys.executable}")
    if not os.path.isfile(gds):
        finish(False, f"missing GDS {gds}")
    if not platform or not os.path.isdir(platform):
        finish(False, f"missing platform folder {platform!r} (PLATFORM_DIR)")

    try:
        kit_names, outline_layer = read_kit_layers(platform)
    except (OSError, ElementTree.ParseError, ValueError) as error:
        finish(False, f"kit layers unreadable: {error}")

    # Read the GDS
    print(f"reading {gds}")
    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        finish(False, f"GDS unreadable: {str(error).splitlines()[0]}")
    top_cells = [cell.name for cell in layout.top_cells()]
    print(f"{layout.cells()} cells, top cells {top_cells}, {len(layout.layer_indexes())} layers, "
          f"database unit {layout.dbu} um")
    if top_cells != [DESIGN]:
        finish(False, f"top cells {top_cells}, expected [{DESIGN}]")
    top = layout.top_cell()

    # Take the die from its outline in the top cell
    outline_index = layout.find_layer(*outline_layer)
    outlines = []
    if outline_index is not None:
        outlines = [shape for shape in top.shapes(outline_index).each()]
    if len(outlines) != 1 or not outlines[0].is_box():
        finish(False, f"{len(outlines)} shapes on the die outline layer "
               f"{outline_layer[0]}/{outline_layer[1]} of {DESIGN}, expected one box")
    die = outlines[0].box
    side = round(KEEPOUT_SIZE / layout.dbu)
    corner = db.Box(die.right - side, die.top - side, die.right, die.top)
    print(f"die {die.to_dtype(layout.dbu)} um on {outline_layer[0]}/{outline_layer[1]}, "
          f"keep-out {corner.to_dtype(layout.dbu)} um")

    # Count the shapes of each layer in the keep-out
    unknown = []
    findings = []
    grid = []
    for layer_index in sorted(layout.layer_indexes(),
                              key=lambda index: (layout.get_info(index).layer,
                                                 layout.get_info(index).datatype)):
        info = layout.get_info(layer_index)
        number = (info.layer, info.datatype)
        label = f"{info.layer}/{info.datatype}"
        in_corner, outline = count_in_corner(layout, top, layer_index, corner,
                                             die if number == outline_layer else None)
        if number not in kit_names:
            total = count_all(layout, top, layer_index)
            print(f"FAIL {label} (not a kit layer): {total} shapes in the GDS, {in_corner} in the keep-out")
            unknown.append(label)
            findings.append((label, in_corner))
            continue
        name = kit_names[number]
        if is_grid_layer(name):
            print(f"     {label} ({name}): {in_corner} shapes in the keep-out, allowed")
            grid.append(f"{label} {in_corner}")
            continue
        extra = ", besides the die outline" if outline else ""
        print(f"{'PASS' if in_corner == 0 else 'FAIL'} {label} ({name}): "
              f"{in_corner} shapes in the keep-out{extra}")
        findings.append((label, in_corner))

    # Report the keep-out on every layer but the grid
    occupied = [f"{label} {count}" for label, count in findings if count]
    empty = len(findings) - len(occupied)
    counts = occupied + [f"none on the other {empty}" if occupied else f"none on all {empty}"]
    detail = (f"shapes in the keep-out on the {len(findings)} layers but M8, V8 and M9: "
              f"{', '.join(counts)}; grid layers: {', '.join(grid) or 'none'}")
    if unknown:
        detail = f"not kit layers: {', '.join(unknown)}; {detail}"
    finish(not unknown and not occupied, detail)


if __name__ == "__main__":
    main()

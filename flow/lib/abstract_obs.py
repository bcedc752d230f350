"""Draw a partition view's metal obstructions back to the partition's own metal.

OpenROAD's write_abstract_lef -bloat_occupied_layers gives every layer one obstruction, the
bounding box of all the partition's shapes on all layers, pins included. It therefore reaches
the partition's edge on every metal wherever one layer has a pin there, although the partition's
own wiring on the other layers stops short of it: on the slice's pin edge, M6 starts 64 nm in.
A top track that lies a few nanometres outside the edge then overlaps the obstruction, and the
top's detailed router reported such tracks and the vias onto the pins below them as shorts.

This rewrites each metal layer's obstruction in a view's LEF as the bounding box of that layer's
drawn shapes (datatype 0) in the partition's routed GDS, kept inside the original obstruction and
drawn in by no more than 0.1 um, on the edges that INSET_EDGES names. Pins are left as they are.
The other layers' obstructions are kept.

The limit keeps the top's router out of the partition. Drawn in by the whole free margin (1.45 um
of M6 and 1 um of M1 and M2 on the lookup's south edge), the views gave the global router
capacity along the edges that the detailed router could not reach past the M3 to M5 obstructions,
and the detailed route of the top kept 365 shorts inside the lookup's south edge (top-drt-10).

Only the edges where a top track lies just outside the partition are drawn in (INSET_EDGES, in
each partition's own frame). Drawn in on every layer and edge, the views let the global router
put M6 jogs into the strip beside the slice's east-edge M4 pins, 48 nm apart, and the detailed
route kept shorts there and at the lookup's west edge (top-drt-12).

usage: abstract_obs.py LEF GDS   (the LEF is rewritten in place)
"""

import re
import sys

import klayout.db as kdb

# GDS layer numbers of the kit's routing metals (drawing datatype 0).
METAL_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}

MAX_INSET_UM = 0.1

# M6 tracks lie 8 nm outside the slice's pin edge (south in its own frame, north in the mirrored
# slices) and on the lookup's south edge; M5 tracks 6 nm outside the slice's east edge.
INSET_EDGES = {"sdmx_slice": {"M5": "E", "M6": "S"}, "sdmx_lookup": {"M6": "S"}}


def fail(message):
    sys.exit(f"abstract_obs: {message}")


def layer_boxes(gds_path, cell_name):
    layout = kdb.Layout()
    layout.read(gds_path)
    cell = layout.cell(cell_name)
    if cell is None:
        fail(f"{gds_path} has no cell {cell_name}")
    boxes = {}
    for name, number in METAL_LAYERS.items():
        index = layout.find_layer(number, 0)
        if index is None:
            continue
        box = cell.dbbox_per_layer(index)
        if not box.empty():
            boxes[name] = (box.left, box.bottom, box.right, box.top)
    if not boxes:
        fail(f"no metal shapes in {cell_name} of {gds_path}")
    return boxes


def main():
    if len(sys.argv) != 3:
        fail("usage: abstract_obs.py LEF GDS")
    lef_path, gds_path = sys.argv[1:]
    lines = open(lef_path).read().split("\n")
    macro = None
    for line in lines:
        match = re.match(r"^MACRO (\S+)", line)
        if match:
            if macro is not None:
                fail(f"{lef_path} holds more than one macro")
            macro = match.group(1)
    if macro is None:
        fail(f"{lef_path} holds no macro")
    if macro not in INSET_EDGES:
        fail(f"no edges to draw in are listed for {macro}")
    edges = INSET_EDGES[macro]
    boxes = layer_boxes(gds_path, macro)

    out = []
    in_obs = False
    layer = None
    changed = {}
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            in_obs = True
        elif in_obs and stripped == "END":
            in_obs = False
        elif in_obs and stripped.startswith("LAYER "):
            layer = stripped.split()[1]
        elif in_obs and stripped.startswith("RECT ") and layer in METAL_LAYERS:
            fields = stripped.rstrip(";").split()
            if len(fields) != 5:
                fail(f"unparsed obstruction line: {line}")
            x0, y0, x1, y1 = (float(v) for v in fields[1:])
            if layer in changed:
                fail(f"more than one obstruction on {layer}; only the bloated form is rewritten")
            if layer not in boxes:
                fail(f"{layer} is obstructed in the view but has no drawn shape in the GDS")
            bx0, by0, bx1, by1 = boxes[layer]
            new = (max(x0, min(bx0, x0 + MAX_INSET_UM)), max(y0, min(by0, y0 + MAX_INSET_UM)),
                   min(x1, max(bx1, x1 - MAX_INSET_UM)), min(y1, max(by1, y1 - MAX_INSET_UM)))
            new = tuple(moved if edge in edges.get(layer, "") else kept
                        for edge, moved, kept in zip("WSEN", new, (x0, y0, x1, y1)))
            if new[0] >= new[2] or new[1] >= new[3]:
                fail(f"{layer}: the GDS's shapes {boxes[layer]} lie outside the obstruction {(x0, y0, x1, y1)}")
            # Every drawn shape must stay covered: the GDS box must lie inside the new one.
            if bx0 < new[0] - 1e-6 or by0 < new[1] - 1e-6 or bx1 > new[2] + 1e-6 or by1 > new[3] + 1e-6:
                fail(f"{layer}: drawn shapes {boxes[layer]} reach outside the view's obstruction {(x0, y0, x1, y1)}")
            indent = line[: len(line) - len(line.lstrip())]
            line = indent + "RECT  %s %s %s %s ;" % tuple(f"{v:.4f}".rstrip("0").rstrip(".") for v in new)
            changed[layer] = (x0, y0, x1, y1, new)
        out.append(line)
    if in_obs:
        fail("unterminated OBS section")
    missing = [name for name in edges if name not in changed]
    if not changed or missing:
        fail(f"no obstruction rewritten for {missing or 'any metal'}")
    open(lef_path, "w").write("\n".join(out))
    for name, (x0, y0, x1, y1, new) in changed.items():
        print(f"{macro} {name}: obstruction drawn in by W {new[0] - x0:.3f} S {new[1] - y0:.3f} "
              f"E {x1 - new[2]:.3f} N {y1 - new[3]:.3f} um")


if __name__ == "__main__":
    main()

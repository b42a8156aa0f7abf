#!/usr/bin/env python3
"""Lists the pairs of sky130_fd_sc_hd cells that break npc.2 when abutted.

Each pair is placed edge to edge in one row, either cell mirrored or not,
and the merged npc shapes are checked for a spacing under 0.27 um. Run with
the kit's KLayout Python (PYTHON_EXE); PDK_ROOT names the kit's folder.
"""
import os
import sys

import klayout.db as db

SPACING_UM = 0.27
NPC = (95, 20)
BOUNDARY = (236, 0)


def load_cells(gds):
    layout = db.Layout()
    layout.read(gds)
    npc = layout.layer(*NPC)
    boundary = layout.layer(*BOUNDARY)
    margin = int(SPACING_UM / layout.dbu)
    cells = {}
    for cell in layout.each_cell():
        if not cell.name.startswith("sky130_fd_sc_hd__"):
            continue
        box = db.Region(cell.begin_shapes_rec(boundary)).bbox()
        shapes = db.Region(cell.begin_shapes_rec(npc)).merged()
        if box.empty() or shapes.is_empty():
            continue

        # Only shapes near the left or right edge can meet a neighbour's
        left = db.Region(db.Box(box.left, box.bottom, box.left + margin, box.top))
        right = db.Region(db.Box(box.right - margin, box.bottom, box.right, box.top))
        if shapes.interacting(left).is_empty() and shapes.interacting(right).is_empty():
            continue
        cells[cell.name] = (box, shapes)
    return layout.dbu, cells


def placed(box, shapes, x, mirrored):
    if mirrored:
        shapes = shapes.transformed(db.Trans(db.Trans.M90, box.left + box.right, 0))
    return shapes.moved(x - box.left, 0)


def main():
    gds = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds")
    dbu, cells = load_cells(gds)
    spacing = int(SPACING_UM / dbu)
    pairs = set()
    for left_name, (left_box, left_shapes) in cells.items():
        for left_mirrored in (False, True):
            left = placed(left_box, left_shapes, left_box.left, left_mirrored)
            for right_name, (right_box, right_shapes) in cells.items():
                for right_mirrored in (False, True):
                    right = placed(right_box, right_shapes, left_box.right, right_mirrored)
                    if not (left + right).merged().space_check(spacing).is_empty():
                        pairs.add((left_name, right_name))
    for left_name, right_name in sorted(pairs):
        print(left_name, right_name)
    print(f"{len(pairs)} pairs of {len(cells)} cells with npc near an edge", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ----------------------------------------------------------------------
# drc_windows.py : which of the die's windows the sign-off drc draws
# checked, for the run records
# ----------------------------------------------------------------------
#
# Usage: $PYTHON_EXE scripts/drc_windows.py COLUMNS ROWS OUT_DIR [OUT_DIR ...]
#
# Each OUT_DIR is the --out folder of one `signoff run --only drc` draw.
# Its drc/window*.gds files are the windows that the draw checked. The die
# is cut into COLUMNS x ROWS equal windows (23 x 12 for this die, the 276
# that the drc's notes name), and a window file is placed by the centre
# of its vias (V1 to V8): a window file holds the shapes that touch the
# window, and vias, being small, stand at most a via's width outside it.
# The script prints the windows of each draw and how many distinct
# windows all draws cover, and fails on a folder without window files, a
# file without vias or a centre that lies off the die.

import glob
import os
import sys

import klayout.db as db

VIAS = [(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0)]
BOUNDARY = (235, 0)


def place(path, columns, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        boxes[(info.layer, info.datatype)] = top.dbbox_per_layer(index)
    wires = db.DBox()
    for layer in VIAS:
        if layer in boxes and not boxes[layer].empty():
            wires += boxes[layer]
    if BOUNDARY not in boxes or wires.empty():
        raise SystemExit(f"drc_windows: {path} has no die boundary or no via")
    die = boxes[BOUNDARY]
    x = (wires.left + wires.right) / 2 - die.left
    y = (wires.bottom + wires.top) / 2 - die.bottom
    column = int(x // (die.width() / columns))
    row = int(y // (die.height() / rows))
    if not (0 <= column < columns and 0 <= row < rows):
        raise SystemExit(f"drc_windows: {path} centre ({x:.2f}, {y:.2f}) lies off the die")
    return column, row


def main(argv):
    if len(argv) < 4:
        raise SystemExit("usage: drc_windows.py COLUMNS ROWS OUT_DIR [OUT_DIR ...]")
    columns, rows = int(argv[1]), int(argv[2])
    covered = set()
    for folder in argv[3:]:
        files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not files:
            raise SystemExit(f"drc_windows: no window files in {folder}/drc")
        windows = {place(path, columns, rows) for path in files}
        if len(windows) != len(files):
            raise SystemExit(f"drc_windows: {folder}: {len(files)} files give {len(windows)} windows")
        new = windows - covered
        covered |= windows
        print(f"{folder}: {len(windows)} windows, {len(new)} new, {len(covered)} covered")
    total = columns * rows
    print(f"covered {len(covered)} of {total} windows ({100.0 * len(covered) / total:.1f} %)")


if __name__ == "__main__":
    main(sys.argv)

# ----------------------------------------------------------------------
# clear_sites.py : new cells moved to sites clear of held wires
# ----------------------------------------------------------------------
#
#   openroad -python -exit eco/clear_sites.py IN.odb OUT.odb CELLS_FILE \
#       CLEARED_FILE [--reach UM]
#
# Each cell named in CELLS_FILE stays where the detailed placer put it
# when no held net's M1 or M2 metal lies within spacing of its pins and
# obstructions, as eco/covered_nets.py reads them. Otherwise it takes the
# nearest free legal site (Manhattan distance, at most --reach um, 30 by
# default) where none does. In the dense middle of the block a register
# can lie more than 10 um from its nearest clear site, and each held net
# that a kept cell covers is routed again, against the change order's
# goal on rerouted nets. A cell with no such site stays where the placer
# put it. The nets of the cells and those named in CLEARED_FILE are
# routed again and do not count. The script exits with status 1 when a
# moved cell still lies over held metal, and then writes no database.

import argparse
import os
import re
import sys

import odb

# No bytecode cache is written beside the sources in the repository
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import covered_nets  # noqa: E402

# ----------------------------------------------------------------------
# Rows and their free sites
# ----------------------------------------------------------------------

def is_padded(master):
    """The padding rule of the flow: one site each side of a core cell
    with five or more signal pins, of a scan flop and of a clock gate."""
    if master.isBlock() or master.getType() != "CORE":
        return False
    signals = sum(1 for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND"))
    return signals >= 5 or re.match(r"^(SDF|ICG)", master.getName()) is not None


class Rows:
    """Row segments, the padded span of every cell on them and the spans
    that no cell may enter (macros, their halos and other blockages)."""

    def __init__(self, block):
        self.segments = {}
        self.site = None
        self.height = None
        for row in block.getRows():
            box = row.getBBox()
            site, height = row.getSite().getWidth(), box.yMax() - box.yMin()
            if self.site is None:
                self.site, self.height = site, height
            elif (site, height) != (self.site, self.height):
                raise SystemExit(f"clear_sites: row {row.getName()} has a site of {site} by {height} "
                                 f"against {self.site} by {self.height}")
            self.segments.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), row.getOrient()))
        self.origin = min(self.segments)
        self.taken = {}
        for inst in block.getInsts():
            box = inst.getBBox()
            pad = self.site if is_padded(inst.getMaster()) else 0
            self.mark(box.xMin() - pad, box.yMin(), box.xMax() + pad, box.yMax(), inst.getName())
        for blockage in block.getBlockages():
            box = blockage.getBBox()
            self.mark(box.xMin(), box.yMin(), box.xMax(), box.yMax(), "blockage")

    def mark(self, x0, y0, x1, y1, owner):
        y = self.origin + (y0 - self.origin) // self.height * self.height
        while y < y1:
            if y in self.segments and y + self.height > y0:
                self.taken.setdefault(y, []).append((x0, x1, owner))
            y += self.height

    def release(self, owner, y):
        self.taken[y] = [span for span in self.taken.get(y, []) if span[2] != owner]

    def free(self, x0, x1, y):
        return not any(x0 < high and low < x1 for low, high, owner in self.taken.get(y, []))

    def sites(self, inst, reach):
        """Every site within reach of the cell's location whose row takes
        the cell, as (distance, x, y, orientation), nearest first. A
        cell mirrored about the y axis stays so in every row."""
        master = inst.getMaster()
        width = master.getWidth()
        pad = self.site if is_padded(master) else 0
        x, y = inst.getLocation()
        flipped = inst.getOrient() in ("MY", "R180")
        found = []
        for row_y, segments in self.segments.items():
            rise = abs(row_y - y)
            if rise > reach:
                continue
            for x0, x1, orient in segments:
                if orient == "R0":
                    placed = "MY" if flipped else "R0"
                elif orient == "MX":
                    placed = "R180" if flipped else "MX"
                else:
                    raise SystemExit(f"clear_sites: a row at y {row_y} has orientation {orient}")
                span = reach - rise
                first = max(x0 + pad, x - span)
                first = x0 + -(-(first - x0) // self.site) * self.site
                last = min(x1 - width - pad, x + span)
                for site_x in range(first, last + 1, self.site):
                    found.append((abs(site_x - x) + rise, site_x, row_y, placed))
        found.sort(key=lambda site: (site[0], abs(site[2] - y), site[2], site[1]))
        return found


# ----------------------------------------------------------------------
# Held metal near the cells
# ----------------------------------------------------------------------

class HeldMetal:
    """M1 and M2 boxes of the held nets within reach of the cells, by
    row."""

    def __init__(self, nets, windows, row_origin, row_height):
        self.row_origin = row_origin
        self.row_height = row_height
        self.by_row = {}
        self.count = 0
        self.patches = 0
        ux0 = min(window[0] for window in windows)
        uy0 = min(window[1] for window in windows)
        ux1 = max(window[2] for window in windows)
        uy1 = max(window[3] for window in windows)
        for net in nets:
            for shape in covered_nets.wire_shapes(net):
                layer, x0, y0, x1, y1, kind = shape
                if x0 >= ux1 or x1 <= ux0 or y0 >= uy1 or y1 <= uy0:
                    continue
                if not any(x0 < wx1 and x1 > wx0 and y0 < wy1 and y1 > wy0 for wx0, wy0, wx1, wy1 in windows):
                    continue
                self.count += 1
                self.patches += kind == "patch"
                for index in range(self.row(y0), self.row(y1) + 1):
                    self.by_row.setdefault(index, []).append((*shape, net.getName()))

    def row(self, y):
        return (y - self.row_origin) // self.row_height

    def near(self, boxes, spacing):
        """The first held shape within spacing of a cell box, or None."""
        reach = covered_nets.reach_of(spacing)
        x0 = min(box[1] for box in boxes) - reach
        y0 = min(box[2] for box in boxes) - reach
        x1 = max(box[3] for box in boxes) + reach
        y1 = max(box[4] for box in boxes) + reach
        local = []
        for index in range(self.row(y0), self.row(y1) + 1):
            local.extend(shape for shape in self.by_row.get(index, [])
                         if shape[1] < x1 and shape[3] > x0 and shape[2] < y1 and shape[4] > y0)
        for shape in local:
            for box in boxes:
                if covered_nets.close(spacing, box, shape):
                    return shape
        return None


# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(prog="clear_sites.py")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("cells_file")
    parser.add_argument("cleared_file")
    parser.add_argument("--reach", type=float, default=30.0, help="largest move in um")
    options = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, options.source)
    if db.getChip() is None:
        raise SystemExit(f"clear_sites: no design in {options.source}")
    block = db.getChip().getBlock()
    tech = db.getTech()
    spacing = covered_nets.layer_spacing(tech)
    reach = int(round(options.reach * tech.getDbUnitsPerMicron()))

    cells = []
    for name in covered_nets.read_names(options.cells_file):
        inst = block.findInst(name)
        if inst is None:
            raise SystemExit(f"clear_sites: no cell {name}")
        if inst.getPlacementStatus() != "PLACED":
            raise SystemExit(f"clear_sites: {name} is {inst.getPlacementStatus()}, not PLACED")
        cells.append(inst)
    if not cells:
        raise SystemExit("clear_sites: no cell named in " + options.cells_file)
    rows = Rows(block)

    # Held metal within reach of each cell, spacing included
    margin = reach + covered_nets.reach_of(spacing)
    windows = []
    for inst in cells:
        box = inst.getBBox()
        windows.append((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))
    nets = covered_nets.held_nets(block, cells, covered_nets.read_names(options.cleared_file))
    held = HeldMetal(nets, windows, rows.origin, rows.height)

    # Nearest clear site, one cell at a time
    moves = []
    missing = []
    for inst in cells:
        name = inst.getName()
        master = inst.getMaster()
        boxes = covered_nets.master_boxes(master)
        start = inst.getLocation()
        start_orient = inst.getOrient()
        blocker = held.near(covered_nets.cell_shapes(inst), spacing)
        box = inst.getBBox()
        pad = rows.site if is_padded(master) else 0
        rows.release(name, box.yMin())
        chosen = None
        if blocker is None:
            chosen = (0, start[0], start[1], start_orient)
        else:
            for site in rows.sites(inst, reach):
                distance, x, y, orient = site
                if not rows.free(x - pad, x + master.getWidth() + pad, y):
                    continue
                if held.near(covered_nets.placed_boxes(master, boxes, x, y, orient), spacing) is None:
                    chosen = site
                    break
        if chosen is None:
            rows.mark(box.xMin() - pad, box.yMin(), box.xMax() + pad, box.yMax(), name)
            missing.append((name, blocker))
            continue
        distance, x, y, orient = chosen
        inst.setOrient(orient)
        inst.setLocation(x, y)
        if tuple(inst.getLocation()) != (x, y) or inst.getOrient() != orient:
            raise SystemExit(f"clear_sites: {name} did not take {x} {y} {orient}")
        rows.mark(x - pad, y, x + master.getWidth() + pad, y + master.getHeight(), name)
        moves.append((name, start, (x, y), orient, distance, blocker))

    # The cells as placed, read back. A cell with no clear site stays at
    # the placer's site, and the physical stage clears the nets it covers.
    kept = {name for name, blocker in missing}
    left = [inst.getName() for inst in cells
            if inst.getName() not in kept and held.near(covered_nets.cell_shapes(inst), spacing) is not None]

    moved = [move for move in moves if move[4] > 0]
    largest = max([move[4] for move in moves], default=0)
    print(f"clear_sites: {len(nets)} nets held, {held.count} of their M1 and M2 shapes near the cells "
          f"({held.patches} patches), {len(cells)} cells, {len(moved)} moved, "
          f"largest move {largest / 1000:.3f} um, reach {options.reach:.3f} um")
    for name, start, end, orient, distance, blocker in moves:
        print(f"  {name} {distance / 1000:.3f} um from the placer's site, "
              f"{start[0] / 1000:.3f} {start[1] / 1000:.3f} to {end[0] / 1000:.3f} {end[1] / 1000:.3f} {orient}"
              + (f", placer's site near {blocker[6]} ({blocker[5]} on {blocker[0]})" if blocker else ""))
    for name, blocker in missing:
        print(f"  {name} no free site within {options.reach:.3f} um clear of held metal, kept at the placer's site, "
              f"{blocker[6]} ({blocker[5]} on {blocker[0]}) to be cleared")
    if left:
        print(f"clear_sites: FAIL ({len(left)} moved cells over held metal)")
        sys.exit(1)
    odb.write_db(db, options.target)
    print(f"clear_sites: PASS, {len(missing)} cells kept at the placer's site, written to {options.target}")


if __name__ == "__main__":
    main()

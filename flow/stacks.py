# ----------------------------------------------------------------------
# stacks.py : scripted via stacks at the clock trunk pins
# ----------------------------------------------------------------------
#
#   openroad -python -exit flow/stacks.py join IN.odb OUT.odb [unlocked]
#   openroad -python -exit flow/stacks.py free IN.odb MOVES PASS [EARLIER.pins ...]
#   openroad -python -exit flow/stacks.py check IN.odb
#
# join replaces the trunk route's M1 to M4 wiring at each trunk pin by a
# stack, one pad a layer, that stands on one of the pin's access points
# and lands on the net's own M5 or on an M6 bridge to it, keeps a stack
# written by an earlier pass, keeps a router group where a pin has no
# clear stack, and locks every cell of the trunk unless told to leave
# them unlocked. free makes the same plan without writing it and moves
# each cell with a blocked pin to the nearest free site where its stacks
# clear from the access points that the cell has there. join and check
# exit with status 1 on an open trunk pin or on a V1 at a trunk pin that
# stands on none of the pin's access points.

import bisect
import math
import re
import sys

import odb

# ----------------------------------------------------------------------
# Kit geometry in dbu
# ----------------------------------------------------------------------

LOW_LAYERS = ("M1", "M2", "M3", "M4")
VIAS = {}
TRUNK_RULE = "CLOCK_TRUNK"

# Pad per layer as the rule report counts it: min area over width plus
# twice the larger via enclosure (VIA12 to VIA45)
PAD = {"M2": 47, "M3": 47, "M4": 105}
MIN_LENGTH = {"M2": 37, "M3": 37, "M4": 84, "M5": 84}
HALF_WIDTH = {"M1": 9, "M2": 9, "M3": 9, "M4": 12, "M5": 12, "M6": 16, "M7": 16}

# Clearance per layer: side spacing, end-of-line reach across the run,
# end-to-end spacing and corner spacing. M5 takes the trunk rule's 48,
# and M4 and M6 a side spacing just over the end-of-line keepout's.
CLEARANCE = {
    "M2": ("H", 18, 20, 31, 20),
    "M3": ("V", 18, 13, 31, 20),
    "M4": ("H", 25, 40, 48, 40),
    "M5": ("V", 48, 40, 48, 48),
    "M6": ("H", 33, 40, 48, 48),
}
WIDE = {"M4": 24, "M5": 24, "M6": 32}
CUT_SPACING = {"V1": 18, "V2": 18, "V3": 34, "V4": 34, "V5": 34}
BIN = 1000


# ----------------------------------------------------------------------
# Trunk nets, as the rule report walks them
# ----------------------------------------------------------------------

def drives_load(inst):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if not iterm.isOutputSignal() or net is None:
            continue
        if len(net.getBTerms()) > 0:
            return True
        if any(load.isInputSignal() for load in net.getITerms()):
            return True
    return False


def trunk_nets(block):
    queue = [block.findBTerm("clk").getNet()]
    seen = set()
    trunks = []
    while queue:
        net = queue.pop(0)
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        drives_buffer = False
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            buffer = re.match(r"(BUF|HB|INV)", master) is not None and drives_load(inst)
            gate = master.startswith("ICG") and iterm.getMTerm().getName() == "CLK"
            drives_buffer = drives_buffer or buffer
            if buffer or gate:
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        queue.append(output.getNet())
        if drives_buffer:
            trunks.append(net)
    return trunks


# ----------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------

def transform(inst, box, site=None):
    """A master box placed by the instance's orientation and location, or
    by site, a location and orientation of its own."""
    x0, y0, x1, y1 = box
    width = inst.getMaster().getWidth()
    height = inst.getMaster().getHeight()
    (ox, oy), orient = site if site else (inst.getLocation(), inst.getOrient())
    if orient in ("MX", "R180"):
        y0, y1 = height - y1, height - y0
    if orient in ("MY", "R180"):
        x0, x1 = width - x1, width - x0
    if orient not in ("R0", "MX", "MY", "R180"):
        raise SystemExit(f"stacks: {inst.getName()} has orientation {orient}")
    return (x0 + ox, y0 + oy, x1 + ox, y1 + oy)


def overlaps(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def via_boxes(via, x, y):
    """Metal boxes of a placed via, as {layer name: rect}."""
    boxes = {}
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer.getType() == "ROUTING":
            boxes[layer.getName()] = (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
    return boxes


def via_cuts(via, x, y):
    """Cut boxes of a placed via, as (layer name, rect)."""
    return [(box.getTechLayer().getName(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
            for box in via.getBoxes() if box.getTechLayer().getType() == "CUT"]


def segment_rect(layer, a, b, ext_a=None, ext_b=None):
    half = HALF_WIDTH.get(layer, 0)
    ext_a = half if ext_a is None else ext_a
    ext_b = half if ext_b is None else ext_b
    if a[0] == b[0]:
        (p, ep), (q, eq) = sorted([(a, ext_a), (b, ext_b)], key=lambda item: item[0][1])
        return (p[0] - half, p[1] - ep, p[0] + half, q[1] + eq)
    (p, ep), (q, eq) = sorted([(a, ext_a), (b, ext_b)], key=lambda item: item[0][0])
    return (p[0] - ep, p[1] - half, q[0] + eq, p[1] + half)


class Index:
    """Shapes of one layer in square bins, each with an owner."""

    def __init__(self):
        self.bins = {}

    def add(self, rect, owner):
        for column in range(rect[0] // BIN, rect[2] // BIN + 1):
            for row in range(rect[1] // BIN, rect[3] // BIN + 1):
                self.bins.setdefault((column, row), []).append((rect, owner))

    def near(self, rect, reach):
        found = []
        for column in range((rect[0] - reach) // BIN, (rect[2] + reach) // BIN + 1):
            for row in range((rect[1] - reach) // BIN, (rect[3] + reach) // BIN + 1):
                found.extend(self.bins.get((column, row), ()))
        return found


def too_close(layer, a, b):
    direction, side, within, end_to_end, corner = CLEARANCE[layer]
    gap_x = max(b[0] - a[2], a[0] - b[2])
    gap_y = max(b[1] - a[3], a[1] - b[3])

    # Spacing table: a shape wider than the layer's width needs 0.072 um
    if layer in WIDE and max(min(r[2] - r[0], r[3] - r[1]) for r in (a, b)) > WIDE[layer]:
        if gap_x < 0 or gap_y < 0:
            return max(gap_x, gap_y) < 72
        return math.hypot(gap_x, gap_y) < 72
    run, across = (gap_x, gap_y) if direction == "H" else (gap_y, gap_x)
    if run < 0:
        return across < side
    if across < within:
        return run < end_to_end
    return math.hypot(run, across) < corner


class Clearance:
    """Shapes of every net by layer. Shapes of one net that touch merge,
    and those that do not must keep the spacing too. A cut may sit
    exactly on a cut of its own net, which is then not written again."""

    def __init__(self):
        self.layers = {name: Index() for name in list(CLEARANCE) + list(CUT_SPACING)}

    def add(self, layer, rect, owner):
        if layer in self.layers:
            self.layers[layer].add(rect, owner)

    def blocked(self, layer, rect, owner, ignore=frozenset()):
        found = self.blocker(layer, rect, owner, ignore)
        return found[0] if found else None

    def blocker(self, layer, rect, owner, ignore=frozenset()):
        """The first shape too close to rect, as (owner, layer, shape)."""
        if layer not in self.layers:
            return None
        for other, other_owner in self.layers[layer].near(rect, 150):
            if (layer, other) in ignore:
                continue
            if layer in CUT_SPACING:
                if other == rect and other_owner == owner:
                    continue
                spacing = CUT_SPACING[layer]
                if max(other[0] - rect[2], rect[0] - other[2]) < spacing and \
                   max(other[1] - rect[3], rect[1] - other[3]) < spacing:
                    return (other_owner, layer, other)
            elif other_owner != owner or not overlaps(rect, other):
                if too_close(layer, rect, other):
                    return (other_owner, layer, other)
        return None

    def has(self, layer, rect, owner):
        return any(other == rect and other_owner == owner for other, other_owner in self.layers[layer].near(rect, 0))


# ----------------------------------------------------------------------
# Wiring as elements
# ----------------------------------------------------------------------

def patch_offsets(wire):
    rects = []
    index = 0
    while index < wire.length():
        if (wire.getOpcode(index) & 31) == 14:
            rects.append(tuple(wire.getData(index + k) for k in range(4)))
            index += 4
        else:
            index += 1
    return rects


def decode_paths(net):
    """The wiring as paths, each a list of (operation, value)."""
    wire = net.getWire()
    if wire is None:
        return []
    rects = patch_offsets(wire)
    code = odb.dbWireDecoder
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    paths = []
    op = decoder.next()
    while op != code.END_DECODE:
        if op == code.PATH:
            paths.append([("path", (decoder.getLayer(), decoder.getWireType()))])
        elif op in (code.JUNCTION, code.SHORT, code.VWIRE):
            raise SystemExit(f"stacks: {net.getName()} has a path form that is not copied ({op})")
        elif op == code.POINT:
            paths[-1].append(("point", tuple(decoder.getPoint())))
        elif op == code.POINT_EXT:
            paths[-1].append(("point", tuple(decoder.getPoint_ext())))
        elif op == code.VIA:
            paths[-1].append(("via", decoder.getVia()))
        elif op == code.TECH_VIA:
            paths[-1].append(("techvia", decoder.getTechVia()))
        elif op == code.RECT:
            paths[-1].append(("rect", rects.pop(0)))
        elif op == code.RULE:
            paths[-1].append(("rule", decoder.getRule()))
        elif op in (code.ITERM, code.BTERM):
            paths[-1].append(("iterm" if op == code.ITERM else "bterm",
                              decoder.getITerm() if op == code.ITERM else decoder.getBTerm()))
        op = decoder.next()
    return paths


def path_elements(path):
    """Segments, vias and patches of a path, as (kind, layer, data)."""
    layer = path[0][1][0]
    last = None
    elements = []
    for kind, value in path[1:]:
        if kind == "point":
            point = value[:2]
            ext = value[2] if len(value) > 2 else None
            if last is not None and last[0] != point:
                elements.append(("wire", layer.getName(),
                                 segment_rect(layer.getName(), last[0], point, last[1], ext)))
            last = (point, ext)
        elif kind in ("via", "techvia"):
            x, y = last[0]
            lower, upper = value.getBottomLayer(), value.getTopLayer()
            elements.append(("via", lower.getName(), (value, x, y)))
            layer = upper if layer == lower else lower
            last = ((x, y), None)
        elif kind == "rect":
            x, y = last[0]
            dx0, dy0, dx1, dy1 = value
            elements.append(("rect", layer.getName(), (x + min(dx0, dx1), y + min(dy0, dy1),
                                                       x + max(dx0, dx1), y + max(dy0, dy1))))
    return elements


def element_boxes(element):
    """Metal boxes of an element, as (layer name, rect)."""
    kind, layer, data = element
    if kind == "via":
        via, x, y = data
        return list(via_boxes(via, x, y).items())
    return [(layer, data)]


def element_cuts(element):
    kind, layer, data = element
    return via_cuts(*data) if kind == "via" else []


def is_low(element):
    kind, layer, data = element
    if kind == "via":
        return data[0].getBottomLayer().getName() in LOW_LAYERS
    return layer in LOW_LAYERS


# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

def pin_boxes(iterm):
    boxes = []
    for mpin in iterm.getMTerm().getMPins():
        for box in mpin.getGeometry():
            if box.getTechLayer() is not None:
                boxes.append((box.getTechLayer().getName(),
                              transform(iterm.getInst(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))))
    return boxes


# ----------------------------------------------------------------------
# Access points
# ----------------------------------------------------------------------

# The router checks in each worker of its repair iterations that a pin
# which the net's wiring touches has one of its access points inside the
# worker, and stops on DRT-1231 if none is: a V1 away from every access
# point of its pin stops the route wherever a worker's edge falls
# between the two. A stack's V1 therefore stands on an access point, one
# of the list that the pin access step stored for the pin's unique
# instance class, which the router reads again in later sessions.

def pin_key(iterm):
    return (iterm.getInst().getName(), iterm.getMTerm().getName())


def read_access_points(source, iterms):
    """Every access point of each pin in iterms, as the pin access step
    stored it: {(instance, pin): [(x, y), ...]} placed, in dbu, and the
    class lists {(master, index): {pin: [(x, y) from the origin]}}. The
    Python interface gives no list by index, so a second copy of the
    database is read and each (master, index) list is cleared in turn
    there; the points that go are that list's."""
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    masters = {iterm.getInst().getMaster().getName() for iterm in iterms}

    def collect():
        found = {}
        for ap in block.getAccessPoints():
            mpin = ap.getMPin()
            if mpin is None:
                continue
            master = mpin.getMTerm().getMaster().getName()
            if master in masters:
                found[ap.getId()] = (master, mpin.getMTerm().getName(), tuple(ap.getPoint()))
        return found

    indices = {}
    for iterm in iterms:
        inst = iterm.getInst()
        indices.setdefault(inst.getMaster().getName(), set()).add(inst.getPinAccessIdx())
    present = collect()
    classes = {}
    for master in sorted(indices):
        for index in sorted(indices[master]):
            if index < 0:
                continue
            db.findMaster(master).clearPinAccess(index)
            after = collect()
            lists = classes.setdefault((master, index), {})
            for key in set(present) - set(after):
                _, term, point = present[key]
                lists.setdefault(term, []).append(point)
            present = after
    points = {}
    for iterm in iterms:
        inst = iterm.getInst()
        ox, oy = inst.getLocation()
        relative = classes.get((inst.getMaster().getName(), inst.getPinAccessIdx()), {}).get(iterm.getMTerm().getName(), [])
        points[pin_key(iterm)] = sorted((x + ox, y + oy) for x, y in relative)
    return points, classes


def preferred_point(iterm):
    prefs = iterm.getPrefAccessPoints()
    if not prefs:
        return None
    x, y = prefs[0].getPoint()
    ox, oy = iterm.getInst().getLocation()
    return (x + ox, y + oy)


class Classes:
    """The router's unique instance classes, keyed as its pin access step
    keys them: master, orientation, and the origin's offset to each
    preferred-direction track pattern of the pins' layers and the layer
    above. Gives the access points of a cell at a site of its own from a
    cell of the same class whose list was read."""

    def __init__(self, block, tech, classes, iterms):
        self.patterns = []
        for grid in block.getTrackGrids():
            layer = grid.getTechLayer()
            if layer.getDirection() == "VERTICAL":
                for index in range(grid.getNumGridPatternsX()):
                    start, count, step = grid.getGridPatternX(index)
                    self.patterns.append((layer.getRoutingLevel(), "x", start, count, step))
            else:
                for index in range(grid.getNumGridPatternsY()):
                    start, count, step = grid.getGridPatternY(index)
                    self.patterns.append((layer.getRoutingLevel(), "y", start, count, step))
        self.ranges = {}
        self.lists = {}
        for iterm in iterms:
            inst = iterm.getInst()
            lists = classes.get((inst.getMaster().getName(), inst.getPinAccessIdx()))
            if lists:
                self.lists.setdefault(self.key(inst.getMaster(), inst.getOrient(), inst.getLocation()), lists)

    def layer_range(self, master):
        if master.getName() not in self.ranges:
            levels = [box.getTechLayer().getRoutingLevel()
                      for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")
                      for mpin in mterm.getMPins() for box in mpin.getGeometry()
                      if box.getTechLayer() is not None and box.getTechLayer().getRoutingLevel() > 0]
            self.ranges[master.getName()] = (min(levels), max(levels) + 1)
        return self.ranges[master.getName()]

    def key(self, master, orient, origin):
        low, high = self.layer_range(master)
        x, y = origin
        width, height = master.getWidth(), master.getHeight()
        offsets = []
        for level, axis, start, count, step in self.patterns:
            end = start + step * (count - 1)
            if axis == "x":
                inside = not (start > x + width or end < x)
            else:
                inside = not (start > y + height or end < y)
            if low <= level <= high and inside:
                offsets.append((x if axis == "x" else y) % step)
            else:
                offsets.append(step)
        return (master.getName(), str(orient), tuple(offsets))

    def points(self, iterm, site):
        """Access points of the pin with its cell at site, a location and
        orientation, or None where no cell of that class was read."""
        (x, y), orient = site
        lists = self.lists.get(self.key(iterm.getInst().getMaster(), orient, (x, y)))
        if lists is None:
            return None
        return sorted((px + x, py + y) for px, py in lists.get(iterm.getMTerm().getName(), []))


def v1_off_points(block, trunks, points):
    """Each V1 of a trunk net that lands on a pin of the net away from
    every access point of that pin, as (pin, x, y)."""
    found = []
    for net in trunks:
        bars = [(iterm, [rect for layer, rect in pin_boxes(iterm) if layer == "M1"]) for iterm in net.getITerms()]
        for path in decode_paths(net):
            for kind, layer, data in path_elements(path):
                if kind != "via" or data[0].getName() != "VIA12":
                    continue
                via, x, y = data
                cut = via_cuts(via, x, y)[0][1]
                for iterm, rects in bars:
                    if any(overlaps(cut, rect) for rect in rects) and (x, y) not in points.get(pin_key(iterm), ()):
                        name = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
                        found.append((name, x, y))
    return found


# ----------------------------------------------------------------------
# Connectivity walk
# ----------------------------------------------------------------------

# Wires and vias only: the extractor joins a wire to the rest of its net
# through wires and vias, not through area patches, and run 21's trunk
# trial left 11 trunk nets open in its extraction where a stack's M5 met
# the router's M5 through a patch alone.
def wiring_boxes(net):
    return [element_boxes(element) for path in decode_paths(net) for element in path_elements(path)
            if element[0] != "rect"]


def open_terms(net, nodes):
    """Terminals that the wiring boxes (a list of box lists, one a
    conductor) do not join to the net's first terminal."""
    nodes = list(nodes)
    terms = list(net.getITerms())
    for iterm in terms:
        nodes.append(pin_boxes(iterm))
    for bterm in net.getBTerms():
        nodes.append([(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                      for bpin in bterm.getBPins() for box in bpin.getBoxes()])
        terms.append(bterm)
    parent = list(range(len(nodes)))

    def find(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    by_layer = {}
    for index, boxes in enumerate(nodes):
        for layer, rect in boxes:
            by_layer.setdefault(layer, Index()).add(rect, index)
    for index_of_layer in by_layer.values():
        for cell in index_of_layer.bins.values():
            for i in range(len(cell)):
                for j in range(i + 1, len(cell)):
                    if overlaps(cell[i][0], cell[j][0]):
                        parent[find(cell[i][1])] = find(cell[j][1])
    first = len(nodes) - len(terms)
    main = find(first)
    return [term for k, term in enumerate(terms) if find(first + k) != main]


# ----------------------------------------------------------------------
# Stack candidates
# ----------------------------------------------------------------------

class Grid:
    def __init__(self, block, tech):
        self.m2 = set()
        for grid in block.getTrackGrids():
            name = grid.getTechLayer().getName()
            if name == "M2":
                for index in range(grid.getNumGridPatternsY()):
                    start, count, step = grid.getGridPatternY(index)
                    self.m2.update(start + k * step for k in range(count))
            elif name == "M3":
                self.m3 = grid.getGridPatternX(0)
            elif name == "M4":
                self.m4 = grid.getGridPatternY(0)
            elif name == "M5":
                self.m5 = grid.getGridPatternX(0)
            elif name == "M6":
                self.m6 = grid.getGridPatternY(0)
        self.m2 = sorted(self.m2)

    @staticmethod
    def near(pattern, value, reach):
        start, count, step = pattern
        first = max(0, -(-(value - reach - start) // step))
        last = min(count - 1, (value + reach - start) // step)
        return [start + k * step for k in range(first, last + 1)]


def stack_shapes(x1, y2, x2, y4, x5, m5_span, bridge=None):
    """Wires, patches and vias of one stack, with the boxes to keep clear
    and the stack's length on M2 to M4."""
    wires, patches = [], []
    vias = [("VIA12", x1, y2), ("VIA23", x2, y2), ("VIA34", x2, y4), ("VIA45", x5, y4)]
    clear = []

    low, high = min(x1, x2), max(x1, x2)
    if high > low:
        wires.append(("M2", (low, y2), (high, y2)))
    extent = (low - 14, y2 - 9, high + 14, y2 + 9)
    if high - low + 28 < MIN_LENGTH["M2"]:
        centre = (low + high) // 2
        patches.append(("M2", (centre, y2), (-19, -9, 19, 9)))
        extent = (min(extent[0], centre - 19), extent[1], max(extent[2], centre + 19), extent[3])
    clear.append(("M2", extent))
    lengths = {"M2": extent[2] - extent[0]}

    if y4 != y2:
        wires.append(("M3", (x2, y2), (x2, y4)))
    bottom, top = min(y2 - 14, y4 - 17), max(y2 + 14, y4 + 17)
    if top - bottom < MIN_LENGTH["M3"]:
        centre = (bottom + top) // 2
        patches.append(("M3", (x2, centre), (-9, -19, 9, 19)))
        bottom, top = min(bottom, centre - 19), max(top, centre + 19)
    clear.append(("M3", (x2 - 9, bottom, x2 + 9, top)))
    lengths["M3"] = top - bottom

    if x5 != x2:
        wires.append(("M4", (x2, y4), (x5, y4)))
    left, right = min(x2 - 20, x5 - 23), max(x2 + 20, x5 + 23)
    if right - left < MIN_LENGTH["M4"]:
        centre = (left + right) // 2
        patches.append(("M4", (centre, y4), (-42, -12, 42, 12)))
        left, right = min(left, centre - 42), max(right, centre + 42)
    clear.append(("M4", (left, y4 - 12, right, y4 + 12)))
    lengths["M4"] = right - left

    low5, high5 = m5_span
    if high5 > low5:
        wires.append(("M5", (x5, low5), (x5, high5)))
    clear.append(("M5", (x5 - 12, min(low5 - 12, y4 - 23), x5 + 12, max(high5 + 12, y4 + 23))))

    # M6 bridge to another M5 track of the net: y6, target x, its M5 span
    if bridge is not None:
        y6, xt, (low_t, high_t) = bridge
        vias += [("VIA56", x5, y6), ("VIA56", xt, y6)]
        wires.append(("M6", (min(x5, xt), y6), (max(x5, xt), y6)))
        clear.append(("M6", (min(x5, xt) - 23, y6 - 16, max(x5, xt) + 23, y6 + 16)))
        clear.append(("M5", (x5 - 12, min(low5, y6) - 27, x5 + 12, max(high5, y6) + 27)))
        if high_t > low_t:
            wires.append(("M5", (xt, low_t), (xt, high_t)))
        clear.append(("M5", (xt - 12, min(low_t, y6) - 27, xt + 12, max(high_t, y6) + 27)))

        # The M5 between V4 and the bridge's own V5 is a piece of its own
        bottom, top = min(low5 - 12, y4 - 23, y6 - 27), max(high5 + 12, y4 + 23, y6 + 27)
        if top - bottom < MIN_LENGTH["M5"]:
            centre = (bottom + top) // 2
            patches.append(("M5", (x5, centre), (-12, -42, 12, 42)))
            clear.append(("M5", (x5 - 12, centre - 42, x5 + 12, centre + 42)))
    for name, x, y in vias:
        clear.extend(via_cuts(VIAS[name], x, y))
    return {"wires": wires, "patches": patches, "vias": vias, "clear": clear, "lengths": lengths}


def one_pad(shapes):
    return all(shapes["lengths"][layer] <= PAD[layer] for layer in PAD)


def reach(spans, y):
    """Shortest M5 from y to one of the spans, as (length, (low, high))."""
    best = None
    for low, high in spans:
        if low <= y <= high:
            option = (0, (y, y))
        elif y < low:
            option = (low - y, (y, low))
        else:
            option = (y - high, (high, y))
        if best is None or option[0] < best[0]:
            best = option
    return best


# An M6 bridge first looks within 64 nm of the stack's M4 or the group's
# VIA45; where none of those clears, it looks up to WIDE_REACH away, to
# the WIDE_TRACKS nearest M5 tracks of the net, so that it can pass a
# rail or another net's M6 over the pin
NEAR_REACH = 64
WIDE_REACH = 704
WIDE_TRACKS = 8


def candidates(grid, points, targets, pref=None, wide=False):
    """Stacks for a pin, cheapest first, each with its V1 on one of the
    pin's access points (points, placed, in dbu; pref the router's
    preferred one, taken first at equal cost). targets: M5 x to a list of
    (low, high) spans of the net's M5, or None for a landing of its own.
    wide: only the bridges to other tracks, up to WIDE_REACH from the
    stack's M4."""
    found = []
    for x1, y2 in points:
        for x2 in Grid.near(grid.m3, x1, 29):
            for y4 in Grid.near(grid.m4, y2, 29):
                for x5 in Grid.near(grid.m5, x2, 81):
                    options = []
                    if wide:
                        tracks = sorted((xt for xt in targets if 96 <= abs(xt - x5) <= 3000),
                                        key=lambda xt: abs(xt - x5))[:WIDE_TRACKS]
                        for xt in tracks:
                            for y6 in Grid.near(grid.m6, y4, WIDE_REACH):
                                if abs(y6 - y4) <= NEAR_REACH:
                                    continue
                                join, span = reach(targets[xt], y6)
                                length = abs(y6 - y4) + abs(xt - x5) + join + 1000
                                options.append((length, (min(y4, y6), max(y4, y6)), (y6, xt, span)))
                    elif targets is None:
                        options.append((0, (y4 - 30, y4 + 30), None))
                    elif x5 in targets:
                        join, span = reach(targets[x5], y4)
                        options.append((join, span, None))
                    else:
                        for xt, spans in targets.items():
                            if not 96 <= abs(xt - x5) <= 3000:
                                continue
                            for y6 in Grid.near(grid.m6, y4, NEAR_REACH):
                                join, span = reach(spans, y6)
                                length = abs(y6 - y4) + abs(xt - x5) + join + 1000
                                options.append((length, (min(y4, y6), max(y4, y6)), (y6, xt, span)))
                    for join, span, bridge in options:
                        shapes = stack_shapes(x1, y2, x2, y4, x5, span, bridge)
                        if not one_pad(shapes):
                            continue
                        shapes["ap"] = (x1, y2)
                        cost = join + abs(x2 - x1) + abs(y4 - y2) + abs(x5 - x2)
                        found.append((cost, (x1, y2) != pref, shapes))
    found.sort(key=lambda item: item[:2])
    return [(cost, shapes) for cost, other, shapes in found]


def bridge_options(grid, xa, ya, targets, wide=False):
    """M6 bridges from the M5 point (xa, ya) to another M5 track of the
    net, cheapest first; wide: only those beyond NEAR_REACH, up to
    WIDE_REACH, to the WIDE_TRACKS nearest tracks."""
    found = []
    tracks = [xt for xt in targets if 96 <= abs(xt - xa) <= 3000]
    if wide:
        tracks = sorted(tracks, key=lambda xt: abs(xt - xa))[:WIDE_TRACKS]
    for xt in tracks:
        spans = targets[xt]
        for y6 in Grid.near(grid.m6, ya, WIDE_REACH if wide else NEAR_REACH):
            if wide and abs(y6 - ya) <= NEAR_REACH:
                continue
            join, (low_t, high_t) = reach(spans, y6)
            low, high = min(ya, y6), max(ya, y6)
            shapes = {"wires": [], "patches": [], "lengths": {},
                      "vias": [("VIA56", xa, y6), ("VIA56", xt, y6)],
                      "clear": [("M6", (min(xa, xt) - 23, y6 - 16, max(xa, xt) + 23, y6 + 16)),
                                ("M5", (xa - 12, low - 27, xa + 12, high + 27)),
                                ("M5", (xt - 12, min(low_t, y6) - 27, xt + 12, max(high_t, y6) + 27))]}
            if high > low:
                shapes["wires"].append(("M5", (xa, low), (xa, high)))
            shapes["wires"].append(("M6", (min(xa, xt), y6), (max(xa, xt), y6)))
            if high_t > low_t:
                shapes["wires"].append(("M5", (xt, low_t), (xt, high_t)))
            for name, x, y in shapes["vias"]:
                shapes["clear"].extend(via_cuts(VIAS[name], x, y))
            found.append((abs(xt - xa) + high - low + join, shapes))
    found.sort(key=lambda item: item[0])
    return found


def stack_boxes(shapes):
    boxes = []
    for name, a, b in shapes["wires"]:
        boxes.append((name, segment_rect(name, a, b)))
    for name, x, y in shapes["vias"]:
        boxes.extend(via_boxes(VIAS[name], x, y).items())
    for name, (x, y), (dx0, dy0, dx1, dy1) in shapes["patches"]:
        boxes.append((name, (x + dx0, y + dy0, x + dx1, y + dy1)))
    return boxes


# ----------------------------------------------------------------------
# Encoding
# ----------------------------------------------------------------------

# A new wire is written only where no wire of the net on its layer and
# centre line lies already. Over the net's own wire it draws no new
# metal, and the extractor's order breaks the loop that it closes (run
# 21's trunk trial: an M6 bridge over the net's M6 left a stack's pin in
# a piece of its own).
def cover(covered, path):
    """Adds the centre line spans of a path's wires to covered."""
    layer = path[0][1][0]
    last = None
    for kind, value in path[1:]:
        if kind == "point":
            point = value[:2]
            if last is not None and last != point:
                if last[0] == point[0]:
                    covered.setdefault((layer.getName(), "x", point[0]), []).append(
                        (min(last[1], point[1]), max(last[1], point[1])))
                else:
                    covered.setdefault((layer.getName(), "y", point[1]), []).append(
                        (min(last[0], point[0]), max(last[0], point[0])))
            last = point
        elif kind in ("via", "techvia"):
            lower, upper = value.getBottomLayer(), value.getTopLayer()
            layer = upper if layer.getName() == lower.getName() else lower


def uncovered(covered, layer, a, b):
    """The parts of the wire from a to b that no covered span of its
    layer and centre line holds, as point pairs."""
    if a[0] == b[0]:
        key, low, high = (layer, "x", a[0]), min(a[1], b[1]), max(a[1], b[1])
    else:
        key, low, high = (layer, "y", a[1]), min(a[0], b[0]), max(a[0], b[0])
    parts = [(low, high)]
    for start, end in covered.get(key, []):
        parts = [piece for lo, hi in parts
                 for piece in ((lo, min(hi, start)), (max(lo, end), hi)) if piece[1] > piece[0]]
    cover_span = (low, high)
    covered.setdefault(key, []).append(cover_span)
    if low == high:
        parts = [(low, high)]
    if key[1] == "x":
        return [((key[2], lo), (key[2], hi)) for lo, hi in parts]
    return [((lo, key[2]), (hi, key[2])) for lo, hi in parts]


def encode(net, kept_paths, stacks, tech, rule):
    written = {(data[0].getName(), data[1], data[2]) for path in kept_paths
               for kind, layer, data in path_elements(path) if kind == "via"}
    wire = net.getWire() or odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for path in kept_paths:
        layer, wire_type = path[0][1]
        index = 1
        if len(path) > 1 and path[1][0] == "rule":
            encoder.newPath(layer, str(wire_type), path[1][1])
            index = 2
        else:
            encoder.newPath(layer, str(wire_type))
        for kind, value in path[index:]:
            if kind == "point":
                encoder.addPoint(*value)
            elif kind == "via":
                encoder.addVia(value)
            elif kind == "techvia":
                encoder.addTechVia(value)
            elif kind == "rect":
                encoder.addRect(*value)
            elif kind == "iterm":
                encoder.addITerm(value)
            elif kind == "bterm":
                encoder.addBTerm(value)

    def new_path(name):
        layer = tech.findLayer(name)
        layer_rule = rule.getLayerRule(layer) if rule is not None and name not in ("M1", "M2") else None
        if layer_rule is not None:
            encoder.newPath(layer, "ROUTED", layer_rule)
        else:
            encoder.newPath(layer, "ROUTED")

    covered = {}
    for path in kept_paths:
        cover(covered, path)
    for shapes in stacks:
        for name, a, b in shapes["wires"]:
            for start, end in uncovered(covered, name, a, b):
                new_path(name)
                encoder.addPoint(*start)
                encoder.addPoint(*end)
        for name, x, y in shapes["vias"]:
            if (name, x, y) in written:
                continue
            written.add((name, x, y))
            via = tech.findVia(name)
            new_path(via.getBottomLayer().getName())
            encoder.addPoint(x, y)
            encoder.addTechVia(via)
        for name, (x, y), offsets in shapes["patches"]:
            new_path(name)
            encoder.addPoint(x, y)
            encoder.addRect(*offsets)
    encoder.end()


# ----------------------------------------------------------------------
# Obstacles and plan
# ----------------------------------------------------------------------

def obstacles(block, trunks, clearance):
    """Supply wiring and cell shapes on M2 to M5. Returns each cell's
    shapes by name, as (layer, rect)."""
    cells = {}
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    x, y = box.getViaXY()
                    for layer, rect in via_boxes(via, x, y).items():
                        clearance.add(layer, rect, net.getName())
                    for layer, rect in via_cuts(via, x, y):
                        if layer != "V1":
                            clearance.add(layer, rect, net.getName())
                else:
                    clearance.add(box.getTechLayer().getName(),
                                  (box.xMin(), box.yMin(), box.xMax(), box.yMax()), net.getName())
    drawing = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in drawing:
            shapes = []
            for box in master.getObstructions():
                if box.getTechLayer() is not None and box.getTechLayer().getName() in CLEARANCE:
                    shapes.append((box.getTechLayer().getName(), None, (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    for box in mpin.getGeometry():
                        if box.getTechLayer() is not None and box.getTechLayer().getName() in CLEARANCE:
                            shapes.append((box.getTechLayer().getName(), mterm.getName(),
                                           (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
            drawing[master.getName()] = shapes
        for layer, mterm, rect in drawing[master.getName()]:
            owner = inst.getName()
            if mterm is not None:
                iterm = inst.findITerm(mterm)
                owner = iterm.getNet().getName() if iterm.getNet() is not None else owner
            clearance.add(layer, transform(inst, rect), owner)
            cells.setdefault(inst.getName(), []).append((layer, transform(inst, rect)))
    return cells


def blocker_kind(block, trunk_names, stack_rects, found):
    """What a blocking shape is: another trunk net's routed wire or
    stack, a rail stack, a signal pin or a cell obstruction."""
    if found is None:
        return "none"
    owner, layer, rect = found
    if (layer, rect) in stack_rects:
        return "trunk stack"
    if owner in trunk_names:
        return "trunk wire"
    net = block.findNet(owner)
    if net is not None:
        return "rail" if net.isSpecial() else "signal pin"
    return "cell obstruction"


def is_stack(elements, points):
    """Whether a router group or an earlier pass's stack is a stack by the
    rule report's merged reading: one pad a layer on M2 to M4, a VIA45,
    and its V1 on an access point of the pin."""
    extents = {}
    for element in elements:
        for layer, rect in element_boxes(element):
            box = extents.get(layer, rect)
            extents[layer] = (min(box[0], rect[0]), min(box[1], rect[1]), max(box[2], rect[2]), max(box[3], rect[3]))
    if any(max(box[2] - box[0], box[3] - box[1]) > PAD[layer] for layer, box in extents.items() if layer in PAD):
        return False
    names = [data[0].getName() for kind, layer, data in elements if kind == "via"]
    v1 = [data[1:] for kind, layer, data in elements if kind == "via" and data[0].getName() == "VIA12"]
    return "VIA45" in names and len(v1) == 1 and tuple(v1[0]) in points


def plan_stacks(block, tech, trunks, mode, points, count_clear=False):
    """Stacks for every trunk pin, greedy by pin, and the router groups
    below M5 that they replace. points: each pin's access points. A pin
    whose group is already a stack keeps it."""
    trunk_names = {net.getName() for net in trunks}
    # A router group kept in one pass is held from the start of the next,
    # so that no stack is placed against it
    held = set()
    for attempt in range(3):
        grid = Grid(block, tech)
        clearance = Clearance()
        cells = obstacles(block, trunks, clearance)
        stack_rects = set()

        # Router wiring split at M5
        plans = {}
        for net in trunks:
            paths = decode_paths(net)
            if mode == "place" and paths:
                raise SystemExit(f"stacks: {net.getName()} has wiring already; place runs before the trunk route")
            kept, low = [], []
            for path in paths:
                elements = path_elements(path)
                if elements and all(is_low(element) for element in elements):
                    low.append((path, elements))
                else:
                    kept.append(path)
                    for element in elements:
                        for layer, rect in element_boxes(element) + element_cuts(element):
                            clearance.add(layer, rect, net.getName())
            plans[net.getId()] = {"net": net, "kept": kept, "low": low, "stacks": {}, "bridges": []}

        # Low groups by touch, with their pins and V4 points
        away_groups = []
        for plan in plans.values():
            low = plan["low"]
            parent = list(range(len(low)))

            def find(i):
                while parent[i] != i:
                    parent[i] = parent[parent[i]]
                    i = parent[i]
                return i

            boxes = [[box for element in elements for box in element_boxes(element)] for path, elements in low]
            for i in range(len(low)):
                for j in range(i + 1, len(low)):
                    if any(layer == other_layer and overlaps(rect, other_rect)
                           for layer, rect in boxes[i] for other_layer, other_rect in boxes[j]):
                        parent[find(i)] = find(j)
            groups = {}
            for i in range(len(low)):
                groups.setdefault(find(i), []).append(i)
            plan["groups"] = []
            for members in groups.values():
                pins = set()
                for iterm in plan["net"].getITerms():
                    bar_boxes = [rect for layer, rect in pin_boxes(iterm) if layer == "M1"]
                    if any(layer == "M1" and overlaps(rect, bar) for i in members for layer, rect in boxes[i] for bar in bar_boxes):
                        pins.add(iterm.getId())
                anchors = [data[1:] for i in members for kind, layer, data in low[i][1]
                           if kind == "via" and data[0].getName() == "VIA45"]
                plan["groups"].append({"members": members, "pins": pins, "anchors": anchors,
                                       "boxes": [boxes[i] for i in members]})
                port = any(layer == box.getTechLayer().getName() and
                           overlaps(rect, (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                           for bterm in plan["net"].getBTerms() for bpin in bterm.getBPins() for box in bpin.getBoxes()
                           for i in members for layer, rect in boxes[i])
                plan["groups"][-1]["port"] = port
                existing = False
                if len(pins) == 1:
                    pin = next(t for t in plan["net"].getITerms() if t.getId() in pins)
                    existing = is_stack([element for i in members for element in low[i][1]],
                                        set(points.get(pin_key(pin), ())))
                plan["groups"][-1]["existing"] = existing
                if existing:
                    plan["existing"] = plan.get("existing", set()) | pins
                if not pins or pins & held or existing:
                    for i in members:
                        for element in low[i][1]:
                            for layer, rect in element_boxes(element) + element_cuts(element):
                                clearance.add(layer, rect, plan["net"].getName())

        # Stacks, greedy by pin
        counts = {"pins": 0, "stacked": 0, "kept": 0, "no_candidate": 0, "no_point": 0, "blocked": 0, "wide": 0,
                  "wide_groups": 0}
        failures = []
        access = []
        for plan in plans.values():
            net = plan["net"]
            targets = m5_targets(plan) if mode == "join" else None
            plan["targets"] = targets
            for iterm in net.getITerms():
                counts["pins"] += 1
                name = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
                if iterm.getId() in plan.get("existing", ()):
                    counts["stacked"] += 1
                    counts["kept"] += 1
                    continue
                if iterm.getId() in held:
                    counts["blocked"] += 1
                    failures.append({"iterm": iterm, "name": name, "reason": "held", "kind": "router group"})
                    continue
                pin_points = points.get(pin_key(iterm), [])
                # A net that the router kept below M5 gets a landing at its first stack
                options = candidates(grid, pin_points, targets or None, preferred_point(iterm)) if pin_points else []
                if not pin_points:
                    counts["no_point"] += 1
                    failures.append({"iterm": iterm, "name": name, "reason": "no access point", "kind": "none"})
                    continue
                if not options:
                    counts["no_candidate"] += 1
                    failures.append({"iterm": iterm, "name": name, "reason": "no position", "kind": "none"})
                    continue
                chosen = None
                found = None
                clear_points = set()
                # The wide bridges are tried only where no near stack clears
                for wide in (False, True):
                    if wide:
                        if chosen is not None or not targets:
                            break
                        options = candidates(grid, pin_points, targets, preferred_point(iterm), wide=True)
                    for cost, shapes in options:
                        if chosen is not None and (not count_clear or shapes["ap"] in clear_points):
                            continue
                        blocker = None
                        for layer, rect in shapes["clear"]:
                            blocker = clearance.blocker(layer, rect, net.getName())
                            if blocker:
                                break
                        if blocker is None:
                            clear_points.add(shapes["ap"])
                            if chosen is None:
                                chosen = shapes
                                counts["wide"] += wide
                        elif chosen is None and not wide:
                            found = blocker
                        if chosen is not None and not count_clear:
                            break
                access.append((name, len(pin_points), len(clear_points), chosen["ap"] if chosen else None,
                               preferred_point(iterm)))
                if chosen is None:
                    counts["blocked"] += 1
                    failures.append({"iterm": iterm, "name": name, "reason": "blocked", "found": found,
                                     "kind": blocker_kind(block, trunk_names, stack_rects, found)})
                    continue
                for layer, rect in chosen["clear"]:
                    clearance.add(layer, rect, net.getName())
                    stack_rects.add((layer, rect))
                if targets is not None:
                    for layer, (x0, y0, x1, y1) in chosen["clear"]:
                        if layer == "M5":
                            targets.setdefault((x0 + x1) // 2, []).append((y0 + 12, y1 - 12))
                plan["stacks"][iterm.getId()] = chosen
                counts["stacked"] += 1

        # A router group goes when every pin it touches has a stack and the
        # net stays joined without it; otherwise the group and its pins'
        # stacks stay as the router left them
        removed = kept_groups = away = reverted = 0
        for plan in plans.values():
            net = plan["net"]
            groups = plan["groups"]
            used = {}
            for group in groups:
                group["keep"] = True
            for group in groups:
                # A group at the port stays. One away from any pin is the
                # router's M4 jog between two M5 tracks of the net inside a
                # pin window, which an M6 bridge replaces.
                if group["port"]:
                    continue
                if not group["pins"] <= set(plan["stacks"]):
                    continue
                group["keep"] = False
                trial = dict(used)
                for key in group["pins"]:
                    trial[key] = plan["stacks"][key]
                nodes = [element_boxes(element) for path in plan["kept"] for element in path_elements(path)]
                nodes += [boxes for other in groups if other["keep"] for boxes in other["boxes"]]
                nodes += [stack_boxes(shapes) for shapes in list(trial.values()) + plan["bridges"]]
                missing = len(open_terms(net, nodes))
                bridges = []
                for wide in (False, True):
                    for xa, ya in group["anchors"] if missing else []:
                        options = bridge_options(grid, xa, ya, plan["targets"], wide)[:200 if wide else 40]
                        for cost, shapes in options:
                            if any(clearance.blocked(layer, rect, net.getName()) for layer, rect in shapes["clear"]):
                                continue
                            left = len(open_terms(net, nodes + [stack_boxes(shapes)]))
                            if left < missing:
                                nodes.append(stack_boxes(shapes))
                                bridges.append(shapes)
                                missing = left
                                counts["wide_groups"] += wide
                                break
                        if not missing:
                            break
                if missing:
                    group["keep"] = True
                    reverted += 1
                else:
                    used = trial
                    for shapes in bridges:
                        for layer, rect in shapes["clear"]:
                            clearance.add(layer, rect, net.getName())
                        plan["bridges"].append(shapes)
            for key, shapes in plan["stacks"].items():
                if key not in used and not any(key in group["pins"] for group in groups):
                    used[key] = shapes
            for group in groups:
                if group["keep"] and not group["pins"] and not group["port"]:
                    away += 1
                    away_groups.append((plan["net"], [box for boxes in group["boxes"] for box in boxes]))
                if group["keep"]:
                    kept_groups += 1
                    for i in group["members"]:
                        plan["kept"].append(plan["low"][i][0])
                else:
                    removed += 1
            plan["used"] = used

        if attempt == 0:
            first_failures = {failure["iterm"].getId(): failure for failure in failures}
        kept_pins = {pin for plan in plans.values() for group in plan["groups"]
                     if group["keep"] and not group["existing"] for pin in group["pins"]}
        if kept_pins <= held:
            break
        held |= kept_pins

    # A pin held with its router group in a later attempt is named by what
    # blocked it in the first
    for index, failure in enumerate(failures):
        first = first_failures.get(failure["iterm"].getId())
        if failure["reason"] == "held" and first is not None:
            failures[index] = dict(first, reason="held, " + first["reason"])

    return {"grid": grid, "clearance": clearance, "cells": cells, "plans": plans, "counts": counts,
            "failures": failures, "away_groups": away_groups, "stack_rects": stack_rects, "access": access,
            "groups": (removed, kept_groups, away, reverted)}


def m5_targets(plan):
    """M5 wires of a net by track, as x to (low, high) spans of their
    centre lines, and the net's vias to M5 as spans of one point. A patch
    is no target (wiring_boxes)."""
    targets = {}
    for path in plan["kept"]:
        for kind, layer, data in path_elements(path):
            if kind == "wire" and layer == "M5" and data[2] - data[0] <= 24:
                targets.setdefault((data[0] + data[2]) // 2, []).append((data[1] + 12, data[3] - 12))
            elif kind == "via" and "M5" in (data[0].getBottomLayer().getName(), data[0].getTopLayer().getName()):
                targets.setdefault(data[1], []).append((data[2], data[2]))
    return targets


def area_patches(plans, clearance):
    """A patch on each M5 piece of a net under the minimum area."""
    count = 0
    for plan in plans.values():
        net = plan["net"]
        pieces = [rect for path in plan["kept"] for element in path_elements(path)
                  for layer, rect in element_boxes(element) if layer == "M5"]
        pieces += [rect for shapes in list(plan["used"].values()) + plan["bridges"]
                   for layer, rect in stack_boxes(shapes) if layer == "M5"]
        parent = list(range(len(pieces)))

        def find(i):
            while parent[i] != i:
                parent[i] = parent[parent[i]]
                i = parent[i]
            return i

        for i in range(len(pieces)):
            for j in range(i + 1, len(pieces)):
                if overlaps(pieces[i], pieces[j]):
                    parent[find(i)] = find(j)
        merged = {}
        for i, rect in enumerate(pieces):
            root = find(i)
            box = merged.get(root, rect)
            merged[root] = (min(box[0], rect[0]), min(box[1], rect[1]), max(box[2], rect[2]), max(box[3], rect[3]))
        for x0, y0, x1, y1 in merged.values():
            if x1 - x0 != 24 or y1 - y0 >= MIN_LENGTH["M5"]:
                continue
            centre_x, centre_y = (x0 + x1) // 2, (y0 + y1) // 2
            for shift in (0, -21, 21):
                patch = (x0, centre_y + shift - 42, x1, centre_y + shift + 42)
                if patch[1] <= y0 and patch[3] >= y1 and not clearance.blocked("M5", patch, net.getName()):
                    clearance.add("M5", patch, net.getName())
                    plan["bridges"].append({"wires": [], "vias": [], "clear": [], "lengths": {},
                                            "patches": [("M5", (centre_x, centre_y + shift), (-12, -42, 12, 42))]})
                    count += 1
                    break
    return count


def print_failures(state):
    counts = state["counts"]
    removed, kept_groups, away, reverted = state["groups"]
    print(f"stacks: {counts['no_point']} pins without an access point, {counts['no_candidate']} without a position, "
          f"{counts['blocked']} with every position blocked, {counts['kept']} with a stack already (router group or earlier pass)")
    print(f"stacks: stacks with a wide M6 bridge {counts['wide']}, wide M6 bridges for removed groups "
          f"{counts['wide_groups']}")
    print(f"stacks: router groups below M5 removed {removed}, kept {kept_groups} ({away} away from pins, "
          f"{reverted} kept to hold the net together)")
    kinds = {}
    for failure in state["failures"]:
        layer = failure["found"][1] if failure.get("found") else "-"
        key = (failure["kind"], layer)
        kinds[key] = kinds.get(key, 0) + 1
    print("stacks: pins without a stack by last blocker: "
          + ", ".join(f"{kind} on {layer} {count}" for (kind, layer), count in sorted(kinds.items())))
    for failure in state["failures"]:
        found = failure.get("found")
        where = ""
        if found:
            owner, layer, rect = found
            where = f" by {owner} {layer} at {rect[0] / 1000:.3f} {rect[1] / 1000:.3f}"
        print(f"stacks:   blocked {failure['name']} ({failure['iterm'].getNet().getName()}) "
              f"{failure['reason']}, {failure['kind']}{where}")
    for net, boxes in state["away_groups"]:
        x0 = min(rect[0] for layer, rect in boxes)
        y0 = min(rect[1] for layer, rect in boxes)
        x1 = max(rect[2] for layer, rect in boxes)
        y1 = max(rect[3] for layer, rect in boxes)
        layers = sorted({layer for layer, rect in boxes})
        print(f"stacks:   away {net.getName()} {'/'.join(layers)} {len(boxes)} shapes "
              f"from {x0 / 1000:.3f} {y0 / 1000:.3f} to {x1 / 1000:.3f} {y1 / 1000:.3f}")


# ----------------------------------------------------------------------
# Cell moves for blocked pins
# ----------------------------------------------------------------------

HALO = 1080
ROW_REACH = 3
SITE_REACH = 60


def is_padded(master):
    signals = sum(1 for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND"))
    return signals >= 5 or master.getName().startswith(("SDF", "ICG"))


class Placement:
    """Rows, the cells' padded footprints on them, and the areas that no
    cell may enter (macros with their halo, placement blockages)."""

    def __init__(self, block):
        self.rows = []
        for row in block.getRows():
            box = row.getBBox()
            self.rows.append({"y": box.yMin(), "x0": box.xMin(), "x1": box.xMax(),
                              "site": row.getSite().getWidth(), "orient": row.getOrient(),
                              "height": box.yMax() - box.yMin()})
        # A row line is split into several rows by the macros
        self.rows.sort(key=lambda row: (row["y"], row["x0"]))
        self.lines = sorted({row["y"] for row in self.rows})
        self.line_at = {y: index for index, y in enumerate(self.lines)}
        self.forbidden = []
        self.used = {}
        for inst in block.getInsts():
            master = inst.getMaster()
            box = inst.getBBox()
            if master.isBlock():
                self.forbidden.append((box.xMin() - HALO, box.yMin() - HALO, box.xMax() + HALO, box.yMax() + HALO))
                continue
            self.take(inst, box.xMin(), box.yMin())
        for blockage in block.getBlockages():
            box = blockage.getBBox()
            self.forbidden.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    def footprint(self, inst, x):
        site = self.rows[0]["site"]
        pad = site if is_padded(inst.getMaster()) else 0
        return (x - pad, x + inst.getMaster().getWidth() + pad)

    def take(self, inst, x, y):
        self.used.setdefault(y, []).append((*self.footprint(inst, x), inst.getName()))

    def release(self, inst):
        x, y = inst.getLocation()
        self.used[y] = [span for span in self.used.get(y, []) if span[2] != inst.getName()]

    def free(self, inst, x, y):
        low, high = self.footprint(inst, x)
        for x0, x1, name in self.used.get(y, []):
            if name != inst.getName() and low < x1 and x0 < high:
                return False
        box = (x, y, x + inst.getMaster().getWidth(), y + inst.getMaster().getHeight())
        return not any(box[0] < f[2] and f[0] < box[2] and box[1] < f[3] and f[1] < box[3] for f in self.forbidden)

    def sites(self, inst):
        """Legal free sites near the cell, same row first, then the rows
        next to it, each by distance."""
        x, y = inst.getLocation()
        flipped = inst.getOrient() in ("MY", "R180")
        home = self.line_at.get(y)
        if home is None:
            return
        for reach in range(ROW_REACH + 1):
            found = []
            lines = {self.lines[index] for index in (home - reach, home + reach) if 0 <= index < len(self.lines)}
            for row in self.rows:
                if row["y"] not in lines or row["height"] != inst.getMaster().getHeight():
                    continue
                if row["x1"] < x - SITE_REACH * row["site"] or row["x0"] > x + SITE_REACH * row["site"]:
                    continue
                orient = ("MY" if flipped else "R0") if row["orient"] == "R0" else ("R180" if flipped else "MX")
                step = row["site"]
                base = x - (x - row["x0"]) % step
                for k in range(-SITE_REACH, SITE_REACH + 1):
                    sx = base + k * step
                    if (sx, row["y"]) == (x, y) or sx < row["x0"] or sx + inst.getMaster().getWidth() > row["x1"]:
                        continue
                    if self.free(inst, sx, row["y"]):
                        found.append((math.hypot(sx - x, row["y"] - y), sx, row["y"], orient))
            for distance, sx, sy, orient in sorted(found):
                yield distance, ((sx, sy), orient)


def read_history(files):
    """Earlier passes' moves: each cell's earlier sites and the pins that
    it was moved for."""
    history = {}
    for path in files:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) != 6:
                    raise SystemExit(f"stacks: unparsed history line in {path}: {line.strip()}")
                name, x0, y0, x1, y1, pins = fields
                entry = history.setdefault(name, {"sites": set(), "pins": set()})
                entry["sites"].update({(int(x0), int(y0)), (int(x1), int(y1))})
                entry["pins"].update(pins.split(","))
    return history


def free_pins(block, tech, trunks, state, classes, moves_file, label, history):
    """Moves each cell with a blocked trunk pin to the nearest legal free
    site where every trunk pin of the cell has a clear stack from one of
    the access points that it has at that site, and writes the moves, one
    cell a line: name, x, y (dbu) and orientation; beside them, in
    MOVES.pins, where each cell came from and the pins it was moved for.
    A cell is never moved back to a site that it held before, nor moved
    again for a pin that it was moved for in an earlier pass."""
    grid, clearance, plans = state["grid"], state["clearance"], state["plans"]
    placement = Placement(block)
    net_plans = {plan["net"].getId(): plan for plan in plans.values()}
    blocked = {}
    for failure in state["failures"]:
        if failure["reason"] == "held":
            continue
        inst = failure["iterm"].getInst()
        entry = blocked.setdefault(inst.getName(), [inst, failure["kind"], []])
        entry[2].append(failure["iterm"].getMTerm().getName())
    moves, unmoved = [], []
    unknown_sites = 0
    for name, (inst, kind, blocked_pins) in sorted(blocked.items()):
        if inst.getPlacementStatus() not in ("PLACED", "SUGGESTED"):
            unmoved.append(f"{name} has placement status {inst.getPlacementStatus()}")
            continue
        earlier = history.get(name, {"sites": set(), "pins": set()})
        again = sorted(set(blocked_pins) & earlier["pins"])
        if again:
            unmoved.append(f"{name} ({inst.getMaster().getName()}): moved in an earlier pass for pin {','.join(again)}")
            continue
        pins = [iterm for iterm in inst.getITerms()
                if iterm.getNet() is not None and iterm.getNet().getId() in net_plans]
        ignore = set(state["cells"].get(name, []))
        for iterm in pins:
            shapes = net_plans[iterm.getNet().getId()]["stacks"].get(iterm.getId())
            if shapes:
                ignore.update(shapes["clear"])
        picked = None
        tried = 0
        last = None
        for distance, site in placement.sites(inst):
            if site[0] in earlier["sites"]:
                continue
            tried += 1
            local = Clearance()
            chosen = []
            for iterm in pins:
                plan = net_plans[iterm.getNet().getId()]
                owner = plan["net"].getName()
                site_points = classes.points(iterm, site)
                if site_points is None:
                    unknown_sites += 1
                    last = iterm.getMTerm().getName() + " (no class read for the site)"
                    break
                # The net's trunk is routed again to the moved cell, so a
                # stack with an M5 landing of its own is enough here
                pick = None
                for targets in (plan["targets"] or None, None):
                    for cost, shapes in candidates(grid, site_points, targets):
                        if not any(clearance.blocked(layer, rect, owner, ignore) or local.blocked(layer, rect, owner)
                                   for layer, rect in shapes["clear"]):
                            pick = shapes
                            break
                    if pick is not None:
                        break
                if pick is None:
                    last = iterm.getMTerm().getName()
                    break
                for layer, rect in pick["clear"]:
                    local.add(layer, rect, owner)
                chosen.append((owner, pick))
            if len(chosen) == len(pins):
                picked = (distance, site, chosen)
                break
        if picked is None:
            unmoved.append(f"{name} ({inst.getMaster().getName()}): none of {tried} free sites within {ROW_REACH} rows "
                           f"and {SITE_REACH} sites clears its stacks" + (f", last blocked at pin {last}" if last else ""))
            continue
        distance, ((sx, sy), orient), chosen = picked
        for owner, shapes in chosen:
            for layer, rect in shapes["clear"]:
                clearance.add(layer, rect, owner)
        placement.release(inst)
        placement.take(inst, sx, sy)
        x0, y0 = inst.getLocation()
        moves.append((name, sx, sy, orient, distance, kind, inst.getMaster().getName(), x0, y0, blocked_pins))

    with open(moves_file, "w") as handle:
        for name, sx, sy, orient, distance, kind, master, x0, y0, pins in moves:
            handle.write(f"{name} {sx} {sy} {orient}\n")
    with open(moves_file + ".pins", "w") as handle:
        for name, sx, sy, orient, distance, kind, master, x0, y0, pins in moves:
            handle.write(f"{name} {x0} {y0} {sx} {sy} {','.join(pins)}\n")
    bins = {"up to 0.5 um": 0, "0.5 to 1 um": 0, "1 to 2 um": 0, "over 2 um": 0}
    kinds = {}
    for name, sx, sy, orient, distance, kind, master, x0, y0, pins in moves:
        microns = distance / 1000
        key = "up to 0.5 um" if microns <= 0.5 else "0.5 to 1 um" if microns <= 1 else "1 to 2 um" if microns <= 2 else "over 2 um"
        bins[key] += 1
        kinds[kind] = kinds.get(kind, 0) + 1
    blocked_count = sum(len(entry[2]) for entry in blocked.values())
    print(f"stacks: pass {label}, {blocked_count} blocked pins on {len(blocked)} cells, {len(moves)} cells moved, "
          f"{len(unmoved)} not moved, {unknown_sites} sites skipped without a class read")
    print(f"stacks: pass {label} moves by distance: " + ", ".join(f"{key} {count}" for key, count in bins.items()))
    print(f"stacks: pass {label} moves by blocker: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    for name, sx, sy, orient, distance, kind, master, x0, y0, pins in moves:
        print(f"stacks:   move pass {label} {name} {master} from {x0 / 1000:.3f} {y0 / 1000:.3f} "
              f"to {sx / 1000:.3f} {sy / 1000:.3f} {orient}, {distance / 1000:.3f} um, {kind}, pins {','.join(pins)}")
    for line in unmoved:
        print(f"stacks:   unmoved {line}")


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    usage = ("usage: stacks.py join IN.odb OUT.odb [unlocked] | free IN.odb MOVES PASS [EARLIER_MOVES.pins ...] "
             "| check IN.odb")
    if len(sys.argv) < 3 or sys.argv[1] not in ("join", "free", "check"):
        raise SystemExit(usage)
    mode, source = sys.argv[1], sys.argv[2]
    if (mode == "join" and len(sys.argv) not in (4, 5)) or (mode == "free" and len(sys.argv) < 5) \
            or (mode == "check" and len(sys.argv) != 3) \
            or (mode == "join" and len(sys.argv) == 5 and sys.argv[4] != "unlocked"):
        raise SystemExit(usage)
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    tech = db.getTech()
    trunks = trunk_nets(block)
    for name in ("VIA12", "VIA23", "VIA34", "VIA45", "VIA56"):
        VIAS[name] = tech.findVia(name)
    iterms = [iterm for net in trunks for iterm in net.getITerms()]
    points, class_lists = read_access_points(source, iterms)
    with_points = sum(1 for iterm in iterms if points.get(pin_key(iterm)))
    print(f"stacks: access points read for {with_points} of {len(iterms)} trunk pins, "
          f"{sum(len(points.get(pin_key(iterm), ())) for iterm in iterms)} points, {len(class_lists)} classes")

    if mode == "check":
        off = v1_off_points(block, trunks, points)
        print(f"stacks: V1 on trunk pins away from every access point of the pin {len(off)}")
        for name, x, y in off[:20]:
            print(f"stacks:   off {name} V1 at {x / 1000:.3f} {y / 1000:.3f}")
        report_opens(trunks, source)
        if off:
            sys.exit(1)
        return

    state = plan_stacks(block, tech, trunks, "join", points, count_clear=(mode == "join"))
    counts = state["counts"]
    print(f"stacks: mode {mode}, {len(trunks)} trunk nets, {counts['pins']} pins, {counts['stacked']} stacks placed")
    print_failures(state)
    if mode == "free":
        classes = Classes(block, tech, class_lists, iterms)
        free_pins(block, tech, trunks, state, classes, sys.argv[3], sys.argv[4], read_history(sys.argv[5:]))
        return

    # Each pin's access points, those with a clear stack one pad a layer
    # when its turn came, and the one chosen
    chosen_pref = chosen_other = 0
    for name, count, clear, chosen, pref in state["access"]:
        which = "none" if chosen is None else "preferred" if chosen == pref else "other"
        chosen_pref += which == "preferred"
        chosen_other += which == "other"
        where = f" at {chosen[0] / 1000:.3f} {chosen[1] / 1000:.3f}" if chosen else ""
        print(f"stacks:   pin {name} access points {count}, clear {clear}, chosen {which}{where}")
    print(f"stacks: new stacks on the preferred access point {chosen_pref}, on another {chosen_other}")

    plans = state["plans"]
    patches = area_patches(plans, state["clearance"])
    stacked = one_pad_count = bridged = 0
    rule = block.findNonDefaultRule(TRUNK_RULE)
    for plan in plans.values():
        stacks = [plan["used"][key] for key in sorted(plan["used"])]
        stacked += len(stacks)
        one_pad_count += sum(one_pad(shapes) for shapes in stacks)
        bridged += sum(any(name == "M6" for name, a, b in shapes["wires"]) for shapes in stacks)
        bridged += sum(any(name == "M6" for name, a, b in shapes["wires"]) for shapes in plan["bridges"])
        encode(plan["net"], plan["kept"], stacks + plan["bridges"], tech, rule)
    longest = {layer: max([shapes["lengths"][layer] for plan in plans.values() for shapes in plan["used"].values()] or [0])
               for layer in PAD}

    # Nothing after the last stacks moves a cell of the trunk; the stacks
    # written inside a pass of moves leave the cells movable
    locked = 0
    if len(sys.argv) == 4:
        for net in trunks:
            for iterm in net.getITerms():
                inst = iterm.getInst()
                if inst.getPlacementStatus() in ("PLACED", "SUGGESTED"):
                    inst.setPlacementStatus("LOCKED")
                    locked += 1
    print(f"stacks: {stacked} written, {counts['kept']} kept from an earlier pass, {one_pad_count} of them one pad "
          f"a layer, {bridged} M6 bridges, {patches} M5 area patches, {locked} trunk cells locked")
    print(f"stacks: longest " + ", ".join(f"{layer} {longest[layer] / 1000:.3f} um" for layer in PAD))
    off = v1_off_points(block, trunks, points)
    print(f"stacks: V1 on trunk pins away from every access point of the pin {len(off)}")
    for name, x, y in off[:20]:
        print(f"stacks:   off {name} V1 at {x / 1000:.3f} {y / 1000:.3f}")
    if off:
        sys.exit(1)
    odb.write_db(db, sys.argv[3])
    report_opens(trunks, sys.argv[3])


def report_opens(trunks, source):
    opens = []
    for net in trunks:
        if net.getWire() is None:
            opens.append(f"{net.getName()} has no wiring")
            continue
        for term in open_terms(net, wiring_boxes(net)):
            name = term.getName() if isinstance(term, odb.dbBTerm) else f"{term.getInst().getName()}/{term.getMTerm().getName()}"
            opens.append(f"{net.getName()} {name}")
    print(f"stacks: connectivity walk, {len(trunks)} trunk nets, {len(opens)} open pins")
    for line in opens[:20]:
        print(f"stacks:   open {line}")
    split = extraction_pieces(source, {net.getName() for net in trunks})
    print(f"stacks: wiring in the extractor's order, {len(trunks)} trunk nets, {len(split)} in more than one piece")
    for name, roots in split[:20]:
        print(f"stacks:   pieces {name} starts at {', '.join(roots)}")
    if opens or split:
        sys.exit(1)


# The extractor orders each net's wiring into a tree from its pins before
# it makes resistors, and a wire that the order does not reach stays a
# piece of its own with no resistor to the rest. Run 21's trunk trial had
# 11 such trunk nets, which the walk above took as joined: a stack met the
# router's M5 through an area patch alone, or an M6 bridge lay over the
# net's own M6 and closed a loop. A copy of the database is ordered and
# each trunk net's paths that start from no junction counted.
def extraction_pieces(source, names):
    import openroad
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    tech = openroad.Tech()
    design = openroad.Design(tech)
    odb.orderWires(design.getLogger(), block)
    split = []
    for name in sorted(names):
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            split.append((name, ["no wiring"]))
            continue
        paths = odb.dbWirePathItr()
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        paths.begin(net.getWire())
        roots = []
        while paths.getNextPath(path):
            if not path.is_branch and not path.is_short:
                where = (f"{path.iterm.getInst().getName()}/{path.iterm.getMTerm().getName()}" if path.iterm
                         else path.bterm.getName() if path.bterm
                         else f"{path.point.x() / 1000:.3f} {path.point.y() / 1000:.3f}")
                roots.append(where)
            while paths.getNextShape(shape):
                pass
        if len(roots) != 1:
            split.append((name, roots))
    return split


if __name__ == "__main__":
    main()

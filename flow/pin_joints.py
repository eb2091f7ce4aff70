# ----------------------------------------------------------------------
# pin_joints.py : wire joints on pin shapes away from access points
# ----------------------------------------------------------------------
#
#   openroad -python -exit flow/pin_joints.py join IN.odb OUT.odb
#   openroad -python -exit flow/pin_joints.py check IN.odb
#
# The detailed router writes a straight wire in pieces, one per worker,
# so the wire has a joint wherever a worker's edge fell. A later route
# that starts from the wiring (the hold repair's and the change order's
# incremental routes) takes a pin into a worker's net when a wire of the
# net ends on the pin's shape inside the worker, and stops on DRT-1231
# if none of the pin's access points lies in that worker. Pins with M2
# shapes (SDFHx1 D, SE and SI, the XNOR2x1, XOR2x1 and NOR3x2 inputs,
# ICGx1 CLK) and the memories' M4 pins meet this where a planar wire on
# the pin's layer crosses a worker's edge on its way to an access point.
# join writes each such pair of collinear pieces as one wire, which
# draws the same shapes, and fails on any other joint on a pin shape
# away from the pin's access points. check fails on any such joint.

import collections
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from stacks import decode_paths, pin_boxes, pin_key, read_access_points, trunk_nets

USAGE = "usage: pin_joints.py join IN.odb OUT.odb | check IN.odb"


def upper_pins(db):
    """(master, pin) of every signal pin with routing shapes above M1."""
    found = set()
    for lib in db.getLibs():
        for master in lib.getMasters():
            for mterm in master.getMTerms():
                if mterm.getSigType() in ("POWER", "GROUND"):
                    continue
                layers = {box.getTechLayer().getName() for mpin in mterm.getMPins() for box in mpin.getGeometry()
                          if box.getTechLayer() is not None and box.getTechLayer().getType() == "ROUTING"}
                if layers - {"M1"}:
                    found.add((master.getName(), mterm.getName()))
    return found


def net_joints(paths):
    """Every end of a wire piece and every via, as {(layer, point):
    [(kind, path index, piece)]}, a piece being (start, end)."""
    joints = collections.defaultdict(list)
    for index, path in enumerate(paths):
        layer = path[0][1][0].getName()
        last = None
        for kind, value in path[1:]:
            if kind == "point":
                point = value[:2]
                if last is not None and last != point:
                    joints[(layer, last)].append(("wire", index, (last, point)))
                    joints[(layer, point)].append(("wire", index, (last, point)))
                last = point
            elif kind in ("via", "techvia"):
                lower, upper = value.getBottomLayer().getName(), value.getTopLayer().getName()
                joints[(lower, last)].append(("via", index, None))
                joints[(upper, last)].append(("via", index, None))
                layer = upper if layer == lower else lower
    return joints


def inside(point, rect):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


def find_joints(block, tech, pins):
    """Joints on a shape of one of their net's pins above M1, as
    (net, iterm, layer, point, objects), and the paths of those nets."""
    found = []
    paths_of = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        shapes = [(iterm, layer, rect) for iterm in net.getITerms()
                  if (iterm.getInst().getMaster().getName(), iterm.getMTerm().getName()) in pins
                  for layer, rect in pin_boxes(iterm)
                  if layer != "M1" and tech.findLayer(layer).getType() == "ROUTING"]
        if not shapes:
            continue
        paths = decode_paths(net)
        for (layer, point), objects in net_joints(paths).items():
            for iterm, shape_layer, rect in shapes:
                if shape_layer == layer and inside(point, rect):
                    found.append((net, iterm, layer, point, objects))
                    paths_of[net.getName()] = paths
    return found, paths_of


def single_piece(path):
    """The two points of a path that is one straight piece and nothing
    else, or None."""
    steps = [step for step in path[1:] if step[0] != "rule"]
    if len(steps) == 2 and all(kind == "point" for kind, value in steps):
        return steps
    return None


def joinable(paths, objects):
    """The two path indices of a joint between two collinear pieces on
    one layer, each a path of its own with the same layer, type and rule,
    or None."""
    if len(objects) != 2 or any(kind != "wire" for kind, index, piece in objects):
        return None
    (_, first, piece_a), (_, second, piece_b) = objects
    if first == second or single_piece(paths[first]) is None or single_piece(paths[second]) is None:
        return None
    horizontal = [a[1] == b[1] for a, b in (piece_a, piece_b)]
    if horizontal[0] != horizontal[1]:
        return None
    kinds = [path_kind(paths[index]) for index in (first, second)]
    if kinds[0] != kinds[1]:
        return None
    return first, second


def path_kind(path):
    layer, wire_type = path[0][1]
    rule = next((value for kind, value in path[1:] if kind == "rule"), None)
    return layer.getName(), str(wire_type), None if rule is None else rule.getId()


def joined_path(path_a, path_b, joint):
    """One path over both pieces, keeping each outer end with its
    extension."""
    ends = [value for kind, value in path_a[1:] + path_b[1:] if kind == "point" and value[:2] != joint]
    if len(ends) != 2:
        return None
    ends.sort(key=lambda value: value[:2])
    rule = [step for step in path_a[1:] if step[0] == "rule"]
    return [path_a[0]] + rule + [("point", ends[0]), ("point", ends[1])]


def encode_paths(net, paths):
    wire = net.getWire()
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for path in paths:
        layer, wire_type = path[0][1]
        steps = path[1:]
        if steps and steps[0][0] == "rule":
            encoder.newPath(layer, str(wire_type), steps[0][1])
            steps = steps[1:]
        else:
            encoder.newPath(layer, str(wire_type))
        for kind, value in steps:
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
    encoder.end()


def off_points(source, joints):
    """The joints that stand on none of their pin's access points."""
    iterms = list({pin_key(iterm): iterm for net, iterm, layer, point, objects in joints}.values())
    points, classes = read_access_points(source, iterms)
    missing = [pin_key(iterm) for iterm in iterms if not points.get(pin_key(iterm))]
    if missing:
        raise SystemExit(f"pin_joints: no access points read for {len(missing)} pins, first {missing[0]}")
    return [joint for joint in joints if joint[3] not in set(points[pin_key(joint[1])])]


def describe(joint, trunk_names):
    net, iterm, layer, point, objects = joint
    kinds = "+".join(sorted(kind for kind, index, piece in objects))
    trunk = " (trunk net)" if net.getName() in trunk_names else ""
    return (f"{net.getName()}{trunk} at {iterm.getInst().getName()}/{iterm.getMTerm().getName()} "
            f"{layer} {point[0] / 1000:.3f} {point[1] / 1000:.3f}: {kinds}")


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("join", "check") \
            or len(sys.argv) != (4 if sys.argv[1] == "join" else 3):
        raise SystemExit(USAGE)
    mode, source = sys.argv[1], sys.argv[2]
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    tech = db.getTech()
    pins = upper_pins(db)
    trunk_names = {net.getName() for net in trunk_nets(block)}

    joints, paths_of = find_joints(block, tech, pins)
    off = off_points(source, joints)
    print(f"pin_joints: {len(paths_of)} nets with a joint on a pin shape above M1, {len(joints)} such joints, "
          f"{len(off)} away from every access point of the pin")

    if mode == "join":
        joined = collections.Counter()
        nets = {}
        for joint in off:
            net, iterm, layer, point, objects = joint
            paths = paths_of[net.getName()]
            pair = joinable(paths, objects)
            if pair is None:
                continue
            first, second = pair
            if paths[first] is None or paths[second] is None:
                continue
            path = joined_path(paths[first], paths[second], point)
            if path is None:
                continue
            paths[first], paths[second] = path, None
            nets[net.getName()] = net
            joined["trunk" if net.getName() in trunk_names else "signal"] += 1
            print(f"pin_joints:   joined {describe(joint, trunk_names)}")
        for name, net in sorted(nets.items()):
            encode_paths(net, [path for path in paths_of[name] if path is not None])
        print(f"pin_joints: joined {sum(joined.values())} joints on {len(nets)} nets "
              f"({joined['signal']} off the trunk, {joined['trunk']} on trunk nets)")
        joints, paths_of = find_joints(block, tech, pins)
        off = off_points(source, joints)
        print(f"pin_joints: after joining, {len(off)} joints away from every access point of the pin")

    for joint in off[:20]:
        print(f"pin_joints:   left {describe(joint, trunk_names)}")
    if off:
        sys.exit(1)
    if mode == "join":
        odb.write_db(db, sys.argv[3] + ".tmp")
        os.replace(sys.argv[3] + ".tmp", sys.argv[3])


if __name__ == "__main__":
    main()

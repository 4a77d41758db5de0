# Keep-out of the fill around protected nets

# Reads the repaired block (FILL_DB), the protected nets listed by flow/fill_nets.tcl (FILL_NETS, files separated
# by spaces) and the fill settings (FILL_RULES). On each layer whose "protected_space" is wider than its
# "space_to_non_fill", it draws every wire and via shape of a protected net, widened by the difference, as a
# special wire of the net fill_keepout. density_fill keeps its ordinary space from that net, so the fill keeps
# protected_space from the protected nets. On such a layer it also draws the shapes of the protected nets on the
# routing layers directly above and below, widened by protected_space_adjacent less space_to_non_fill, so that
# no fill lies over or under a protected wire. The strong nets (flow/fill_nets.tcl) keep strong_space from fill
# on every layer of the settings' "strong_layers", wherever their shapes lie, and every port's pin keeps "pin_space"
# (or the layer's own space_to_non_fill where that is wider).
# flow/metal_fill.tcl takes the net out again after the fill.
# Writes FILL_KEEPOUT_DB. A protected net that is not in the block fails the step, except with
# FILL_NETS_OTHER_REVISION=1 (revision A1, which takes A0's list), where such nets are listed.
import json
import os
import sys

import odb

KEEPOUT_NET = "fill_keepout"


def fail(message):
    print(f"Fill keep-out: ERROR {message}")
    sys.exit(1)


def read_nets(paths):
    nets = {}
    for path in paths:
        if not os.path.exists(path):
            fail(f"no protected-net list {path}")
        for line in open(path):
            if line.startswith("#") or not line.strip():
                continue
            name, reason = line.split(maxsplit=1)
            reason = reason.split()[0]
            nets.setdefault(name, set()).add(reason)
            if reason == "strong":
                nets[name].add("slack")
    return nets


def main():
    rules = json.load(open(os.environ["FILL_RULES"]))
    nets = read_nets(os.environ["FILL_NETS"].split())
    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["FILL_DB"])
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = tech.getDbUnitsPerMicron()

    # Widening of the keep-out on each layer, in database units, for shapes on the layer itself and for
    # shapes on the routing layers above and below it
    widen = {}
    widen_adjacent = {}
    for name, layer in rules["layers"].items():
        space = layer["non-opc"]["space_to_non_fill"]
        extra = layer.get("protected_space", 0.0) - space
        if extra > 0:
            widen[layer["name"]] = int(round(extra * dbu))
            if "protected_space_adjacent" in layer:
                widen_adjacent[layer["name"]] = int(round((layer["protected_space_adjacent"] - space) * dbu))
                if widen_adjacent[layer["name"]] < 0:
                    fail(f"{layer['name']}: protected_space_adjacent is below space_to_non_fill")
    print("Fill keep-out: layers and widening (um) of shapes on the layer and on the layers above and below: "
          + ", ".join(f"{name} {value / dbu:.2f} and {widen_adjacent.get(name, 0) / dbu:.2f}"
                      if name in widen_adjacent else f"{name} {value / dbu:.2f}" for name, value in widen.items()))
    if not widen:
        fail("no layer has a protected_space wider than its space_to_non_fill")
    # The strong nets' corridor on every layer named, in database units
    protect = rules["protect"]
    corridor = {}
    for layer in rules["layers"].values():
        if layer["name"] in protect["strong_layers"]:
            extra = protect["strong_space"] - layer["non-opc"]["space_to_non_fill"]
            if extra < 0:
                fail(f"{layer['name']}: strong_space is below space_to_non_fill")
            corridor[layer["name"]] = int(round(extra * dbu))
    if set(corridor) != set(protect["strong_layers"]):
        fail("a layer of strong_layers has no fill settings")
    if block.findNet(KEEPOUT_NET):
        fail(f"the block already has a net {KEEPOUT_NET}")

    keepout = odb.dbNet_create(block, KEEPOUT_NET)
    keepout.setSpecial()
    swire = odb.dbSWire_create(keepout, "ROUTED")
    counts = {name: 0 for name in set(widen) | set(corridor)}
    missing = []
    unrouted = 0

    routing = {layer.getRoutingLevel(): layer for layer in tech.getLayers() if layer.getType() == "ROUTING"}

    def add_strong(x1, y1, x2, y2):
        for name, grow in corridor.items():
            odb.dbSBox_create(swire, fill_layers[name], x1 - grow, y1 - grow, x2 + grow, y2 + grow, "NONE")
            counts[name] += 1

    fill_layers = {name: tech.findLayer(name) for name in corridor}

    def add(layer, x1, y1, x2, y2):
        if strong_net:
            add_strong(x1, y1, x2, y2)
        grow = widen.get(layer.getName())
        if grow is not None:
            odb.dbSBox_create(swire, layer, x1 - grow, y1 - grow, x2 + grow, y2 + grow, "NONE")
            counts[layer.getName()] += 1
        level = layer.getRoutingLevel()
        for other in (routing.get(level - 1), routing.get(level + 1)):
            if other is None or other.getName() not in widen_adjacent:
                continue
            grow = widen_adjacent[other.getName()]
            odb.dbSBox_create(swire, other, x1 - grow, y1 - grow, x2 + grow, y2 + grow, "NONE")
            counts[other.getName()] += 1

    for name in sorted(nets):
        net = block.findNet(name)
        if net is None:
            missing.append(name)
            continue
        strong_net = "strong" in nets[name]
        wire = net.getWire()
        if wire is None:
            unrouted += 1
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            item = odb.dbWirePathShape()
            while paths.getNextShape(item):
                shape = item.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    # The via's boxes are drawn about its origin, which is the path point
                    x, y = item.point.getX(), item.point.getY()
                    for box in via.getBoxes():
                        layer = box.getTechLayer()
                        if layer is not None and layer.getType() == "ROUTING":
                            add(layer, x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
                else:
                    add(shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
    # The ports: density_fill does not keep its space from the pins' own shapes, and at the die edge it
    # shorted neighbouring pins. Each pin keeps protect.pin_space from fill on its layer.
    pin_space = protect["pin_space"]
    space_of = {layer["name"]: layer["non-opc"]["space_to_non_fill"] for layer in rules["layers"].values()}
    pins = 0
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer is None or layer.getName() not in space_of:
                    continue
                # A layer whose own space from other shapes is wider (TopMetal1, the supply pins) keeps that
                grow = max(0, int(round((pin_space - space_of[layer.getName()]) * dbu)))
                odb.dbSBox_create(swire, layer, box.xMin() - grow, box.yMin() - grow, box.xMax() + grow,
                                  box.yMax() + grow, "NONE")
                counts[layer.getName()] = counts.get(layer.getName(), 0) + 1
                pins += 1
    print(f"Fill keep-out: {pins} pin shapes of {len(block.getBTerms())} ports")
    if pins == 0:
        fail("no pin shape on a filled layer")
    if missing and os.environ.get("FILL_NETS_OTHER_REVISION") == "1":
        print(f"Fill keep-out: {len(missing)} protected nets of the list are not in this revision: " + " ".join(missing))
    elif missing:
        fail(f"{len(missing)} protected nets are not in the block, first {missing[0]}")
    slack = sum(1 for reasons in nets.values() if "slack" in reasons)
    strong = sum(1 for reasons in nets.values() if "strong" in reasons)
    clock = sum(1 for reasons in nets.values() if "clock" in reasons)
    print(f"Fill keep-out: {len(nets)} protected nets ({slack} by setup slack, {strong} of them strong, {clock} clock nets, "
          f"{slack + clock - len(nets)} both), {unrouted} without wires")
    for name, count in counts.items():
        print(f"Fill keep-out: {name:<9} {count:7d} shapes")
    if sum(counts.values()) == 0:
        fail("no keep-out shape was drawn")
    odb.write_db(db, os.environ["FILL_KEEPOUT_DB"])


main()

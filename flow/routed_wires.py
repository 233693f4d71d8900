"""Routed wires of an OpenDB database, read and copied shape for shape, for the stages that
route a few nets again after the route with every other wire held (flow/trunk_repair.py,
flow/slot_repair.py)."""

import re
import sys

import odb


def routing_level(layer):
    if layer.getType() == "ROUTING":
        return layer.getRoutingLevel()
    return layer.getLowerLayer().getRoutingLevel()


def segment_box(start, start_extension, end, end_extension, half):
    (x0, y0), (x1, y1) = start, end
    if y0 == y1:
        if x0 <= x1:
            return x0 - start_extension, y0 - half, x1 + end_extension, y0 + half
        return x1 - end_extension, y0 - half, x0 + start_extension, y0 + half
    if y0 <= y1:
        return x0 - half, y0 - start_extension, x0 + half, y1 + end_extension
    return x0 - half, y1 - end_extension, x0 + half, y0 + start_extension


def raw_patches(wire):
    return [tuple(wire.getData(index + step) for step in range(4)) for index in range(wire.length())
            if wire.getOpcode(index) & 0x1f == 0x0e]


def wire_items(wire):
    """Shapes of a dbWire as the layout check decodes them: ("rect", layer, x0, y0, x1, y1) for
    segments and patches, ("via", via, x, y) for vias."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    patches = None
    layer = None
    width = 0
    point = None
    extension = 0
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            width = layer.getWidth()
            point = None
        elif opcode == odb.dbWireDecoder.RULE:
            width = decoder.getRule().getWidth()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if opcode == odb.dbWireDecoder.POINT:
                x, y = decoder.getPoint()
                end_extension = width // 2
            else:
                x, y, end_extension = decoder.getPoint_ext()
            if point is not None and (x, y) != point:
                yield ("rect", layer) + segment_box(point, extension, (x, y), end_extension, width // 2)
            point = (x, y)
            extension = end_extension
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            yield ("via", via) + tuple(point)
            bottom = via.getBottomLayer()
            layer = via.getTopLayer() if layer == bottom else bottom
            width = layer.getWidth()
            extension = width // 2
        elif opcode == odb.dbWireDecoder.RECT:
            if patches is None:
                patches = raw_patches(wire)
            x0, y0, x1, y1 = patches.pop(0)
            yield ("rect", layer, point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1)
        opcode = decoder.next()


def via_boxes(via, x, y):
    return [(box.getTechLayer(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
            for box in via.getBoxes()]


def wire_shapes(wire):
    """Every box of a dbWire with its layer, vias split into their boxes."""
    for item in wire_items(wire):
        if item[0] == "rect":
            yield item[1:]
        else:
            yield from via_boxes(*item[1:])


def read_db(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db


def box_gap(a, b):
    return max(a[0] - b[2], b[0] - a[2], a[1] - b[3], b[1] - a[3], 0)


def layer_rule(rule, block, tech):
    """The target database's layer rule of the same non-default rule and layer."""
    name = rule.getNonDefaultRule().getName()
    target = block.findNonDefaultRule(name) or tech.findNonDefaultRule(name)
    if target is None:
        sys.exit(f"routed_wires: no non-default rule {name} in the routed database")
    return target.getLayerRule(tech.findLayer(rule.getLayer().getName()))


def copy_via(via, block, tech):
    """The target database's block via of the same name, made from the source's boxes if new."""
    found = block.findVia(via.getName())
    if found is not None:
        return found
    made = odb.dbVia_create(block, via.getName())
    for box in via.getBoxes():
        odb.dbBox_create(made, tech.findLayer(box.getTechLayer().getName()),
                         box.xMin(), box.yMin(), box.xMax(), box.yMax())
    print(f"routed_wires: via {via.getName()} made in the routed database")
    return made


def replay(source, net):
    """Encode the source wire's paths, points, vias and patches, in order, into net's new wire.
    Replayed into the same database, every routed net of run 11 came back byte for byte."""
    block = net.getBlock()
    tech = block.getTech()
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    patches = raw_patches(source)
    junctions = {}
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            if opcode == odb.dbWireDecoder.PATH:
                start = encoder.newPath
                args = [tech.findLayer(decoder.getLayer().getName()), decoder.getWireType()]
            elif opcode == odb.dbWireDecoder.JUNCTION:
                start = encoder.newPath
                args = [junctions[decoder.getJunctionValue()], decoder.getWireType()]
            else:
                start = encoder.newPathShort if opcode == odb.dbWireDecoder.SHORT else encoder.newPathVirtualWire
                args = [junctions[decoder.getJunctionValue()], tech.findLayer(decoder.getLayer().getName()),
                        decoder.getWireType()]
            if decoder.peek() == odb.dbWireDecoder.RULE:
                decoder.next()
                args.append(layer_rule(decoder.getRule(), block, tech))
            start(*args)
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension, 0)
        elif opcode == odb.dbWireDecoder.VIA:
            junctions[decoder.getJunctionId()] = encoder.addVia(copy_via(decoder.getVia(), block, tech))
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            junctions[decoder.getJunctionId()] = encoder.addTechVia(tech.findVia(decoder.getTechVia().getName()))
        elif opcode == odb.dbWireDecoder.RECT:
            encoder.addRect(*patches.pop(0))
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            encoder.addITerm(block.findInst(iterm.getInst().getName()).findITerm(iterm.getMTerm().getName()))
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(block.findBTerm(decoder.getBTerm().getName()))
        else:
            sys.exit(f"routed_wires: wire opcode {opcode} of {net.getName()} not handled")
        opcode = decoder.next()
    encoder.end()


def named_shapes(wire):
    return [(item[1].getName(),) + tuple(item[2:]) for item in wire_items(wire)]


def raw_wire(wire):
    return [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]


def router_markers(report, dbu):
    """(type, net names, box in database units) of each marker in a router report."""
    markers = []
    kind = None
    names = []
    for line in report.read_text().splitlines():
        line = line.strip()
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip()
        elif line.startswith("srcs:"):
            names = [source[4:].replace("\\", "") for source in line.split()[1:] if source.startswith("net:")]
        elif line.startswith("bbox ="):
            x0, y0, x1, y1 = (round(float(value) * dbu) for value in re.findall(r"-?\d+\.?\d*", line.split("on Layer")[0]))
            markers.append((kind, names, (x0, y0, x1, y1)))
    return markers


def hold_as_special(block, members):
    """Turn every routed net not named in members into special wires of the same boxes, its
    segments, patches and vias, so that the detailed router holds it as it is. Returns the count."""
    held = 0
    for net in block.getNets():
        wire = net.getWire()
        if net.isSpecial() or wire is None or net.getName() in members:
            continue
        swire = odb.dbSWire_create(net, "ROUTED")
        for item in wire_items(wire):
            if item[0] == "rect":
                odb.dbSBox_create(swire, *item[1:], "NONE")
            else:
                odb.dbSBox_create(swire, item[1], item[2], item[3], "NONE")
        odb.dbWire_destroy(wire)
        net.setSpecial()
        held += 1
    return held

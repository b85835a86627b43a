# ECO ROUTE IN A SCRATCH SESSION
# A detailed route on the whole routed database reroutes every net (the second full pass's
# ECO reported over a million markers in the first third of its first iteration). Here the
# patched design is read from its DEF, every net that keeps its wiring becomes a special
# net whose shapes are fixed special wires, and only the nets listed in ECO_NETS, whose
# wires the ECO removed, are routed globally and in detail. Their new wires are then
# copied into the patched database, which is read beside the scratch design, and that
# database is written as the ECO's output. This is one round of flow/eco_route.sh: a later
# round starts from the previous round's database and its DEF, and routes the nets that the
# router's check of that whole database named.
#
# With ECO_ROUTE=0 nothing is held or routed, and the listed nets' wiring is copied from
# the DEF as it stands; given a routed DEF, that checks the copy against the original.
#
# Environment: TECH_LEF, SC_LEF, CLOCK_LEF, MACRO_LEFS, MIN_ROUTING_LAYER,
# MAX_ROUTING_LAYER, ECO_DEF_IN, ECO_DB_IN, ECO_NETS, ECO_CELLS, ECO_DRC, ECO_GUIDES,
# ECO_THREADS, OUTPUT_DB, ECO_CLEARANCE_UM (0.2 unless set) and ECO_MORE_NETS, a file of
# nets that earlier markers named, to which this attempt's marker nets are appended. The thread count is set here, since openroad -python leaves it at one.
import os
import re
import sys
import time

import odb
from openroad import Design, Tech

start = time.time()


def elapsed():
    return f"{time.time() - start:.0f} s"


tech = Tech()
for lef in [os.environ["TECH_LEF"], os.environ["SC_LEF"], os.environ["CLOCK_LEF"]] + os.environ["MACRO_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(os.environ["ECO_DEF_IN"])
block = design.getBlock()

with open(os.environ["ECO_NETS"]) as handle:
    reroute = set(handle.read().split())
missing = [name for name in reroute if block.findNet(name) is None]
if missing:
    sys.exit(f"ECO route: {len(missing)} listed nets are not in the design, first {missing[:3]}")

# NETS OF AN EARLIER ATTEMPT'S MARKERS
# A marker against a held wire cannot be mended, since that wire never moves. The fourth
# full pass's second ECO round kept 146 such markers after five iterations (shorts,
# spacing and end-of-line on M2 and M3 against held nets). Each new attempt starts again
# from the patched design and also routes every net that an earlier attempt's markers
# named.
more = os.environ.get("ECO_MORE_NETS", "")
if more and os.path.exists(more):
    with open(more) as handle:
        named = set(handle.read().split())
    added = 0
    for name in sorted(named - reroute):
        net = block.findNet(name)
        if net is None or net.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
        reroute.add(name)
        added += 1
    print(f"ECO added {added} nets named by earlier markers", flush=True)

route = os.environ.get("ECO_ROUTE", "1") != "0"
if route:
    # A later round starts from the previous round's routed database, in which the listed
    # nets (those that its whole-database check named) still have their wiring.
    for name in reroute:
        net = block.findNet(name)
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
if route and os.path.exists(os.environ["ECO_DRC"]):
    os.remove(os.environ["ECO_DRC"])
if route:
    # HELD NETS
    # Every signal and clock net outside the list, with wiring, becomes special. Its segments
    # keep the rectangles that the router drew, extensions included, and its vias their
    # positions, so the router sees exactly the metal that will be in the GDS.
    #
    # CLEARED NETS
    # A held wire cannot be moved, so one that crosses a new, resized or moved cell on the
    # pin layers can leave that cell's pins without access, and the router then keeps a few
    # markers through every iteration (3 to 6 on the third pass's ECO). Nets with M1 or M2
    # segments, or M1-M2 and M2-M3 vias, within ECO_CLEARANCE_UM of such a cell are
    # routed again with the listed nets instead of being held.
    dbu = block.getDbUnitsPerMicron()
    margin = int(float(os.environ.get("ECO_CLEARANCE_UM", "0.2")) * dbu)
    bucket = 2 * dbu
    boxes = {}
    cells = 0
    with open(os.environ["ECO_CELLS"]) as handle:
        for name in handle.read().split():
            inst = block.findInst(name)
            if inst is None:
                sys.exit(f"ECO route: cell {name} is not in the design")
            box = inst.getBBox()
            area = (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)
            for bx in range(area[0] // bucket, area[2] // bucket + 1):
                for by in range(area[1] // bucket, area[3] // bucket + 1):
                    boxes.setdefault((bx, by), []).append(area)
            cells += 1

    def near_cells(x0, y0, x1, y1):
        for bx in range(x0 // bucket, x1 // bucket + 1):
            for by in range(y0 // bucket, y1 // bucket + 1):
                for a in boxes.get((bx, by), ()):
                    if x0 <= a[2] and a[0] <= x1 and y0 <= a[3] and a[1] <= y1:
                        return True
        return False

    pin_layers = ("M1", "M2")
    cleared = set()
    for net in block.getNets():
        if net.getSigType() not in ("SIGNAL", "CLOCK") or net.getName() in reroute:
            continue
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        item = odb.dbWirePathShape()
        hit = False
        while not hit and paths.getNextPath(path):
            while paths.getNextShape(item):
                shape = item.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    if via.getBottomLayer().getName() in pin_layers:
                        x, y = shape.getViaXY()
                        hit = near_cells(x, y, x, y)
                elif shape.getTechLayer().getName() in pin_layers:
                    hit = near_cells(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                if hit:
                    break
        if hit:
            cleared.add(net.getName())
    for name in cleared:
        odb.dbWire.destroy(block.findNet(name).getWire())
    reroute |= cleared
    print(f"ECO cleared {len(cleared)} nets near {cells} new, resized or moved cells ({elapsed()})", flush=True)
    print(f"FIGURE eco_route nets_cleared {len(cleared)}", flush=True)

    held = 0
    shapes = 0
    for net in block.getNets():
        if net.getSigType() not in ("SIGNAL", "CLOCK") or net.getName() in reroute:
            continue
        wire = net.getWire()
        if wire is None:
            continue
        swire = odb.dbSWire.create(net, "ROUTED")
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        item = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(item):
                shape = item.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    x, y = shape.getViaXY()
                    odb.dbSBox.create(swire, via, x, y, "NONE")
                else:
                    odb.dbSBox.create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), "NONE")
                shapes += 1
        odb.dbWire.destroy(wire)
        net.setSpecial()
        held += 1
    print(f"ECO held {held} nets as {shapes} special shapes ({elapsed()})", flush=True)

    unrouted = [name for name in reroute if block.findNet(name).getWire() is not None]
    if unrouted:
        sys.exit(f"ECO route: {len(unrouted)} listed nets still have wiring, first {unrouted[:3]}")

    # ROUTE THE LISTED NETS
    layers = f"{os.environ['MIN_ROUTING_LAYER']}-{os.environ['MAX_ROUTING_LAYER']}"
    clock_layers = "M6-M7"
    for command in [
        f"set_thread_count {os.environ['ECO_THREADS']}",
        f"set_routing_layers -signal {layers} -clock {clock_layers}",
        "global_route -allow_congestion -verbose",
        f"write_guides {os.environ['ECO_GUIDES']}",
        # At most 24 iterations, as in the detailed-route stage: on the third pass's ECO
        # the last 3 to 6 markers stayed through 27 iterations.
        f"detailed_route -output_drc {os.environ['ECO_DRC']} -droute_end_iter 24 -verbose 1",
    ]:
        print(f"ECO {command} ({elapsed()})", flush=True)
        design.evalTclString(command)

markers = 0
if os.path.exists(os.environ["ECO_DRC"]):
    with open(os.environ["ECO_DRC"]) as handle:
        report = handle.read()
    markers = report.count("violation type:")
    if more:
        with open(more, "a") as handle:
            for name in sorted(set(re.findall(r"net:(\S+)", report))):
                handle.write(name + "\n")
if route:
    print(f"FIGURE eco_route nets {len(reroute)} markers {markers} ({elapsed()})", flush=True)
else:
    print(f"ECO not routed: the wiring of {len(reroute)} nets is copied from the DEF as it stands", flush=True)

# COPY THE NEW WIRES INTO THE PATCHED DATABASE
# The wire of each listed net is decoded from the scratch design and encoded again in the
# patched database, whose instances, terminals and nets carry the same names. Junctions
# refer to the encoder's own shape numbers, which are mapped as they are made.
target_db = odb.dbDatabase.create()
odb.read_db(target_db, os.environ["ECO_DB_IN"])
target = target_db.getChip().getBlock()
target_tech = target_db.getTech()
Decoder = odb.dbWireDecoder


def copy_wire(source_net, target_net):
    source = source_net.getWire()
    if source is None:
        return 0
    if target_net.getWire() is not None:
        odb.dbWire.destroy(target_net.getWire())
    wire = odb.dbWire.create(target_net)
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    ids = {}
    count = 0
    # The decoder's getRect wants output arguments, which Python cannot pass, so the
    # patches' corners come from the raw data: opcode 14 (RECT) and its three operands.
    rects = []
    for index in range(source.length()):
        if source.getOpcode(index) & 0x1F == 14:
            rects.append([source.getData(index + offset) for offset in range(4)])
    layer = lambda item: target_tech.findLayer(item.getName())
    while True:
        opcode = decoder.next()
        if opcode == Decoder.END_DECODE:
            break
        if opcode in (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE):
            rule = None
            if decoder.peek() == Decoder.RULE:
                # The decoder gives the layer's part of a non-default rule (the tree's
                # double-spacing rule on clock nets), and the encoder wants the same part of
                # the patched database's rule of that name. The sixth full pass stopped here,
                # when the tap balance rerouted the input nets of the core branch drivers.
                decoder.next()
                source_rule = decoder.getRule()
                ndr = source_rule.getNonDefaultRule()
                if ndr is None:
                    sys.exit(f"ECO route: a layer rule without its non-default rule on {source_net.getName()}")
                target_ndr = target.findNonDefaultRule(ndr.getName())
                if target_ndr is None:
                    target_ndr = target_tech.findNonDefaultRule(ndr.getName())
                if target_ndr is None:
                    sys.exit(f"ECO route: rule {ndr.getName()} is not in the patched database")
                rule = target_ndr.getLayerRule(layer(source_rule.getLayer()))
                if rule is None:
                    sys.exit(f"ECO route: rule {ndr.getName()} has no part on {source_rule.getLayer().getName()} in the patched database")
            kind = decoder.getWireType()
            if opcode == Decoder.PATH:
                if rule is None:
                    encoder.newPath(layer(decoder.getLayer()), kind)
                else:
                    encoder.newPath(layer(decoder.getLayer()), kind, rule)
            elif opcode == Decoder.JUNCTION:
                encoder.newPath(ids[decoder.getJunctionValue()], kind) if rule is None else \
                    encoder.newPath(ids[decoder.getJunctionValue()], kind, rule)
            elif opcode == Decoder.SHORT:
                encoder.newPathShort(ids[decoder.getJunctionValue()], layer(decoder.getLayer()), kind) if rule is None else \
                    encoder.newPathShort(ids[decoder.getJunctionValue()], layer(decoder.getLayer()), kind, rule)
            else:
                encoder.newPathVirtualWire(ids[decoder.getJunctionValue()], layer(decoder.getLayer()), kind) if rule is None else \
                    encoder.newPathVirtualWire(ids[decoder.getJunctionValue()], layer(decoder.getLayer()), kind, rule)
        elif opcode == Decoder.POINT:
            x, y = decoder.getPoint()
            ids[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == Decoder.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            ids[decoder.getJunctionId()] = encoder.addPoint(x, y, ext)
        elif opcode == Decoder.TECH_VIA:
            via = target_tech.findVia(decoder.getTechVia().getName())
            if via is None:
                sys.exit(f"ECO route: via {decoder.getTechVia().getName()} is not in the patched technology")
            ids[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif opcode == Decoder.VIA:
            via = target.findVia(decoder.getVia().getName())
            if via is None:
                sys.exit(f"ECO route: via {decoder.getVia().getName()} is not in the patched database")
            ids[decoder.getJunctionId()] = encoder.addVia(via)
        elif opcode == Decoder.RECT:
            if not rects:
                sys.exit(f"ECO route: more patches than raw rectangles on {source_net.getName()}")
            encoder.addRect(*rects.pop(0))
        elif opcode == Decoder.ITERM:
            source_iterm = decoder.getITerm()
            inst = target.findInst(source_iterm.getInst().getName())
            encoder.addITerm(inst.findITerm(source_iterm.getMTerm().getName()))
        elif opcode == Decoder.BTERM:
            encoder.addBTerm(target.findBTerm(decoder.getBTerm().getName()))
        elif opcode == Decoder.RULE:
            sys.exit(f"ECO route: a rule without a path on {source_net.getName()}")
        else:
            sys.exit(f"ECO route: opcode {opcode} on {source_net.getName()} is not handled")
        count += 1
    encoder.end()
    if rects:
        sys.exit(f"ECO route: {len(rects)} raw rectangles left over on {source_net.getName()}")
    return count


copied = 0
for name in sorted(reroute):
    source_net = block.findNet(name)
    target_net = target.findNet(name)
    if target_net is None:
        sys.exit(f"ECO route: net {name} is not in the patched database")
    if copy_wire(source_net, target_net):
        copied += 1
    elif len(list(source_net.getITerms())) + len(list(source_net.getBTerms())) > 1:
        sys.exit(f"ECO route: net {name} was not routed")
print(f"FIGURE eco_route wires_copied {copied} ({elapsed()})", flush=True)
odb.write_db(target_db, os.environ["OUTPUT_DB"])

# LOOKUP MACRO CLOCK GATES ON THE ROUTED DATABASE
# The eight macro feed buffers of the lookup become clock gates, the held-set registers
# are added on the lookup region's nearest leaf nets and stitched into a scan chain, and
# the fan-in cones of their D pins and of the gate enables are copied from the
# resynthesized netlist. Registers keep their names, so the cones' leaves are found in the
# database by name. New cells are placed with every other cell locked, and only the nets
# whose pins changed are routed again.
#
# Environment: INPUT_DB, ECO_REFERENCE_SPEF, ECO_NETLIST_JSON, ECO_DIR, SDC_FILE, LIB_FILES, FF_LIB_FILES,
# MACRO_LIBS, PLATFORM_DIR, MIN_ROUTING_LAYER, MAX_ROUTING_LAYER, ECO_THREADS, OUTPUT_DB,
# and ECO_GATE_SIZES (the clock gate masters tried for each feed buffer).
import json
import os
import sys
import time

import odb
from openroad import Design, Tech

start = time.time()
eco_dir = os.environ["ECO_DIR"]
os.makedirs(eco_dir, exist_ok=True)


def say(text):
    print(f"ECO2 {text} ({time.time() - start:.0f} s)", flush=True)


def run(command):
    say(command)
    return design.evalTclString(command)


def fail(text):
    sys.exit(f"ECO2 FAIL: {text}")


# LIBRARIES AND DATABASE
tech = Tech()
design = Design(tech)
run("define_corners ss ff")
run(f"source {os.environ['PLATFORM_DIR']}/liberty_suppressions.tcl")
for lib in os.environ["LIB_FILES"].split():
    run(f"read_liberty -corner ss {lib}")
for lib in os.environ["FF_LIB_FILES"].split():
    run(f"read_liberty -corner ff {lib}")
for lib in os.environ["MACRO_LIBS"].split():
    run(f"read_liberty -corner ss {lib}")
    run(f"read_liberty -corner ff {lib}")
design.readDb(os.environ["INPUT_DB"])
db = design.getTech().getDB()
block = design.getBlock()
micron = block.getDbUnitsPerMicron()
run(f"source {os.environ['PLATFORM_DIR']}/setRC.tcl")
run(f"set_routing_layers -signal {os.environ['MIN_ROUTING_LAYER']}-{os.environ['MAX_ROUTING_LAYER']} -clock M6-M7")
run("set ::clock_tree_built 1")
run(f"read_sdc {os.environ['SDC_FILE']}")


def sequential(master_name):
    return master_name.startswith(("DFF", "SDF", "ICG", "DHL", "DLL", "fake", "ASYNC"))


def signal_iterms(net):
    return [iterm for iterm in net.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]


def driver_of(net):
    for iterm in signal_iterms(net):
        if iterm.getIoType() == "OUTPUT":
            return iterm
    return None


def loads_of(net):
    return [iterm for iterm in signal_iterms(net) if iterm.getIoType() != "OUTPUT"]


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def numbered(name):
    return name.startswith("_") and name.endswith("_")


def um(value):
    return value / micron


# NEW NETLIST
netlist = json.load(open(os.environ["ECO_NETLIST_JSON"]))
top = netlist["modules"][os.environ.get("TOP", "hdmr")]
new_cells = top["cells"]
bit_driver = {}
bit_loads = {}
for name, cell in new_cells.items():
    for pin, bits in cell["connections"].items():
        for bit in bits:
            if cell["port_directions"].get(pin) == "output":
                bit_driver[bit] = (name, pin)
            else:
                bit_loads.setdefault(bit, []).append((name, pin))
for name, port in top["ports"].items():
    if port["direction"] == "input":
        for index, bit in enumerate(port["bits"]):
            bit_driver[bit] = (None, name if len(port["bits"]) == 1 else f"{name}[{index}]")

# REGISTERS
# Registers with only a number from synthesis are matched by count and may not be a leaf.
new_registers = {db_name(name): name for name, cell in new_cells.items() if sequential(cell["type"])}
old_registers = {inst.getName() for inst in block.getInsts()
                 if sequential(inst.getMaster().getName()) or inst.getMaster().isBlock()}
new_numbered = {name for name in new_registers if numbered(name)}
old_numbered = {name for name in old_registers if numbered(name)}
if len(new_numbered) != len(old_numbered):
    fail(f"{len(new_numbered)} numbered registers in the new netlist, {len(old_numbered)} in the database")
removed = sorted(old_registers - set(new_registers) - old_numbered)
if removed:
    fail(f"the database has {len(removed)} registers that the new netlist lacks, first {removed[:3]}")
added = sorted(set(new_registers) - old_registers - new_numbered)
new_gates = [new_registers[name] for name in added if new_cells[new_registers[name]]["type"].startswith("ICG")]
new_flops = [new_registers[name] for name in added if new_cells[new_registers[name]]["type"].startswith("DFF")]
others = [name for name in added if new_registers[name] not in new_gates + new_flops]
if others:
    fail(f"new registers that are neither clock gates nor plain flops: {others[:3]}")
say(f"new clock gates {len(new_gates)}, new flops {len(new_flops)}")

# GATED MACROS
# Each new gate must drive exactly one macro clock pin, which the database feeds from a
# buffer of its own.
gate_macro = {}
for name in new_gates:
    loads = bit_loads.get(new_cells[name]["connections"]["GCLK"][0], [])
    if len(loads) != 1 or not new_cells[loads[0][0]]["type"].startswith("fake"):
        fail(f"gate {name} does not drive one macro clock pin: {loads}")
    macro = block.findInst(db_name(loads[0][0]))
    if macro is None:
        fail(f"macro {loads[0][0]} is not in the database")
    clock_net = macro.findITerm(loads[0][1]).getNet()
    feed = driver_of(clock_net).getInst()
    if not feed.getMaster().getName().startswith("BUF") or len(loads_of(clock_net)) != 1:
        fail(f"macro {macro.getName()} has no feed buffer of its own")
    gate_macro[name] = (macro, feed)
    say(f"gate {name}: macro {macro.getName()}, feed buffer {feed.getName()} {feed.getMaster().getName()}")

# ARRIVAL AND HOLD BEFORE
# Placement parasitics on both sides, so that the gate is compared with the buffer it
# replaces by the same estimate. The estimate puts some macro input pins below zero hold
# where the release 1.1 extraction gives them +11 ps or more, so hold is judged from the
# extracted slack plus the change of the estimate.
def arrival(pin):
    return float(run(f"get_property [get_pins {{{pin}}}] arrival_max_rise"))


def hold_slack(pin):
    return float(run(f"get_property [get_pins {{{pin}}}] slack_min"))


def macro_inputs(macro):
    return [f"{macro.getName()}/{iterm.getMTerm().getName()}" for iterm in macro.getITerms()
            if iterm.getIoType() == "INPUT" and iterm.getNet() is not None
            and iterm.getSigType() not in ("POWER", "GROUND", "CLOCK") and iterm.getMTerm().getName() != "clk"]


spef = os.environ["ECO_REFERENCE_SPEF"]
run(f"read_spef -corner ss {spef}")
run(f"read_spef -corner ff {spef}")
hold_extracted = {}
for name, (macro, feed) in gate_macro.items():
    for pin in macro_inputs(macro):
        hold_extracted[pin] = hold_slack(pin)
    worst = min(macro_inputs(macro), key=lambda pin: hold_extracted[pin])
    say(f"hold at {macro.getName()} in release 1.1, extracted: worst {hold_extracted[worst]:.1f} ps at {worst}")
run("estimate_parasitics -placement")
hold_estimated = {pin: hold_slack(pin) for pin in hold_extracted}
arrival_before = {}
for name, (macro, feed) in gate_macro.items():
    arrival_before[name] = arrival(f"{macro.getName()}/clk")
    say(f"gate {name}: release 1.1 arrival {arrival_before[name]:.1f} ps at {macro.getName()}/clk")

# CONES
# Backward from the new flops' D pins and the gates' ENA pins through combinational cells,
# to register outputs, macro outputs and ports.
cone = []
leaves = set()
seen_bits = set()
starts = [(name, "D") for name in new_flops] + [(name, "ENA") for name in new_gates]
for name, pin in starts:
    stack = list(new_cells[name]["connections"][pin])
    while stack:
        bit = stack.pop()
        if isinstance(bit, str):
            fail(f"constant {bit} in the cone of {name}/{pin}")
        if bit in seen_bits:
            continue
        seen_bits.add(bit)
        cell_name, driver_pin = bit_driver[bit]
        if cell_name is None or sequential(new_cells[cell_name]["type"]):
            leaves.add(bit)
            continue
        if cell_name not in cone:
            cone.append(cell_name)
        cell = new_cells[cell_name]
        for input_pin, bits in cell["connections"].items():
            if cell["port_directions"][input_pin] == "input":
                stack.extend(bits)
say(f"cone of {len(new_flops)} flops and {len(new_gates)} gate enables: {len(cone)} cells, {len(leaves)} leaves")

# LEAF NETS
# A leaf's database net is its register's output net, or a net behind buffers of it, the
# one driven nearest the cone's registers. A new flop's output is a new net.
flop_bits = {new_cells[name]["connections"]["QN"][0]: name for name in new_flops}


def buffered_nets(net):
    nets = [net]
    index = 0
    while index < len(nets):
        for iterm in loads_of(nets[index]):
            master = iterm.getInst().getMaster().getName()
            if master.startswith("BUF") and iterm.getMTerm().getName() == "A":
                out = iterm.getInst().findITerm("Y").getNet()
                if out is not None and out not in nets:
                    nets.append(out)
        index += 1
    return nets


def root_net(bit):
    cell_name, pin = bit_driver[bit]
    if cell_name is None:
        bterm = block.findBTerm(pin)
        if bterm is None or bterm.getNet() is None:
            fail(f"port {pin} is not in the database")
        return bterm.getNet()
    if numbered(cell_name):
        fail(f"leaf {cell_name} has only a number from synthesis")
    inst = block.findInst(db_name(cell_name))
    iterm = inst.findITerm(pin) if inst is not None else None
    if iterm is None or iterm.getNet() is None:
        fail(f"leaf {cell_name}/{pin} is not in the database")
    return iterm.getNet()


leaf_registers = [block.findInst(db_name(bit_driver[bit][0])) for bit in leaves
                  if bit not in flop_bits and bit_driver[bit][0] is not None]
points = [centre(inst) for inst in leaf_registers]
target = (sum(x for x, y in points) // len(points), sum(y for x, y in points) // len(points))
say(f"cone centre ({um(target[0]):.1f}, {um(target[1]):.1f}) um from {len(points)} leaf registers")


def distance(net):
    driver = driver_of(net)
    if driver is None:
        return 0
    x, y = centre(driver.getInst())
    return abs(x - target[0]) + abs(y - target[1])


def describe(bit):
    cell_name, pin = bit_driver[bit]
    return f"{cell_name or 'port'}/{pin}"


leaf_net = {}
for bit in sorted(leaves):
    if bit in flop_bits:
        continue
    leaf_net[bit] = min(buffered_nets(root_net(bit)), key=distance)

# An inverter of a leaf that the database already has is taken with its buffered output.
for cell_name in list(cone):
    cell = new_cells[cell_name]
    if not cell["type"].startswith("INV") or cell["connections"]["A"][0] not in leaves \
            or cell["connections"]["A"][0] in flop_bits:
        continue
    leaf = cell["connections"]["A"][0]
    inverted = []
    for net in buffered_nets(root_net(leaf)):
        for iterm in loads_of(net):
            if iterm.getInst().getMaster().getName().startswith("INV") and iterm.getMTerm().getName() == "A":
                out = iterm.getInst().findITerm("Y").getNet()
                if out is not None:
                    inverted.extend(buffered_nets(out))
    if not inverted:
        continue
    output = cell["connections"]["Y"][0]
    leaf_net[output] = min(inverted, key=distance)
    bit_driver[output] = (f"{bit_driver[leaf][0]}", "QN inverted")
    cone.remove(cell_name)
    say(f"inverter {cell_name} of {describe(leaf)} taken from the database")

for bit in sorted(leaf_net):
    say(f"leaf {describe(bit)}: net {leaf_net[bit].getName()} ({um(distance(leaf_net[bit])):.1f} um from the cone centre)")

# INCREMENTAL ROUTE START
run(f"set_thread_count {os.environ['ECO_THREADS']}")
run("set_global_routing_layer_adjustment M2 0.45")
run("set_global_routing_layer_adjustment M3 0.3")
run("set_global_routing_layer_adjustment M4-M7 0.15")
run("global_route -start_incremental")

touched_nets = set()
added_cells = []
removed_cells = []
new_net = {}


def net_for(bit):
    if bit in leaf_net:
        return leaf_net[bit]
    if bit not in new_net:
        new_net[bit] = odb.dbNet_create(block, f"eco2_net_{bit}")
    return new_net[bit]


def master_of(name):
    master = db.findMaster(name)
    if master is None:
        fail(f"no master {name}")
    return master


# COPY
for cell_name in cone:
    cell = new_cells[cell_name]
    inst = odb.dbInst_create(block, master_of(cell["type"]), f"eco2{cell_name}")
    added_cells.append(inst)
    for pin, bits in cell["connections"].items():
        net = net_for(bits[0])
        inst.findITerm(pin).connect(net)
        touched_nets.add(net.getName())

# HELD-SET FLOPS
# Each flop is its scan twin, as the flow's scan swap makes every functional flop.
# Clock, scan enable and scan input are joined once it is placed.
flop_insts = []
for name in new_flops:
    cell = new_cells[name]
    flop, suffix = cell["type"].split("_", 1)
    twin = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}.get(flop)
    if twin is None:
        fail(f"no scan twin of {cell['type']}")
    inst = odb.dbInst_create(block, master_of(f"{twin}_{suffix}"), db_name(name))
    for pin in ("D", "QN"):
        net = net_for(cell["connections"][pin][0])
        inst.findITerm(pin).connect(net)
        touched_nets.add(net.getName())
    added_cells.append(inst)
    flop_insts.append(inst)

# CLOCK GATES
# A gate takes its feed buffer's input and output nets and its place.
# Each gate is placed at the widest size tried, so that any later size fits its place.
gate_insts = {}
sizes = os.environ["ECO_GATE_SIZES"].split()
widest = max(sizes, key=lambda size: master_of(size).getWidth())
for name, (macro, feed) in gate_macro.items():
    clock_in = feed.findITerm("A").getNet()
    clock_out = feed.findITerm("Y").getNet()
    location = feed.getLocation()
    removed_cells.append((feed.getName(), feed.getMaster().getName()))
    odb.dbInst_destroy(feed)
    inst = odb.dbInst_create(block, master_of(widest), db_name(name))
    inst.findITerm("CLK").connect(clock_in)
    inst.findITerm("GCLK").connect(clock_out)
    enable = net_for(new_cells[name]["connections"]["ENA"][0])
    inst.findITerm("ENA").connect(enable)
    inst.setLocation(*location)
    touched_nets.update({clock_in.getName(), clock_out.getName(), enable.getName()})
    added_cells.append(inst)
    gate_insts[name] = inst

# ENABLE BUFFERS
# Each group's enable runs from the cone to four gates up to about 100 um away. From the
# copied cell alone it reached 344 ps of slew at SS against the 320 ps limit, so a buffer
# placed with the cone drives each enable net.
enable_master = master_of(os.environ.get("ECO_ENABLE_BUFFER", "BUFx8_ASAP7_75t_L"))
for enable in sorted({inst.findITerm("ENA").getNet().getName() for inst in gate_insts.values()}):
    net = block.findNet(enable)
    buffer = odb.dbInst_create(block, enable_master, f"eco2_enable_buffer_{len(added_cells)}")
    out = odb.dbNet_create(block, f"eco2_enable_net_{len(added_cells)}")
    for inst in gate_insts.values():
        iterm = inst.findITerm("ENA")
        if iterm.getNet().getName() == enable:
            iterm.disconnect()
            iterm.connect(out)
    buffer.findITerm("A").connect(net)
    buffer.findITerm("Y").connect(out)
    added_cells.append(buffer)
    touched_nets.update({enable, out.getName()})
    say(f"enable buffer {buffer.getName()} on {enable}")

# PLACEMENT
# The fill goes, every other cell is locked, and the new cells are legalized: logic and
# flops around the cone centre, each gate at its feed buffer's place.
run("remove_fillers")
added_names = {inst.getName() for inst in added_cells}
status = {}
for inst in block.getInsts():
    if inst.getName() in added_names:
        continue
    status[inst.getName()] = inst.getPlacementStatus()
    if inst.getPlacementStatus() in ("PLACED", "FIRM", "SUGGESTED"):
        inst.setPlacementStatus("LOCKED")
wanted = {}
for inst in added_cells:
    if inst.getName() not in {gate.getName() for gate in gate_insts.values()}:
        inst.setLocation(target[0] - inst.getMaster().getWidth() // 2, target[1])
    wanted[inst.getName()] = inst.getLocation()
    inst.setPlacementStatus("PLACED")
run("detailed_placement")
for inst in block.getInsts():
    if inst.getName() in status:
        inst.setPlacementStatus(status[inst.getName()])
moves = {}
for inst in added_cells:
    x, y = inst.getLocation()
    moves[inst.getName()] = abs(x - wanted[inst.getName()][0]) + abs(y - wanted[inst.getName()][1])
for name, inst in gate_insts.items():
    say(f"gate {name} placed {um(moves[inst.getName()]):.2f} um from its feed buffer's place")
say(f"new cells placed, farthest {um(max(moves.values())):.1f} um from where they were wanted")


def nearest(point, candidates):
    return min(candidates, key=lambda inst: abs(centre(inst)[0] - point[0]) + abs(centre(inst)[1] - point[1]))


# SCAN ENABLE
# Each new flop and gate takes the scan enable net of the nearest scan flop.
scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")
              and inst.getName() not in added_names and inst.findITerm("SE").getNet() is not None]
for inst in flop_insts + list(gate_insts.values()):
    net = nearest(centre(inst), scan_flops).findITerm("SE").getNet()
    inst.findITerm("SE").connect(net)
    touched_nets.add(net.getName())

# LEAF CLOCK NETS
# Each new flop hangs on the nearest leaf net of the lookup region's tree, at most two new
# sinks on any leaf.
leaf_nets = {}
for net in block.getNets():
    if net.getSigType() == "CLOCK" and "gclk_lookup" in net.getName():
        sinks = [iterm for iterm in loads_of(net) if iterm.getMTerm().getName() == "CLK"
                 and iterm.getInst().getMaster().getName().startswith("SDF")]
        if sinks:
            leaf_nets[net.getName()] = [0, driver_of(net).getInst()]
for inst in flop_insts:
    open_leaves = [name for name, (count, driver) in leaf_nets.items() if count < 2]
    name = min(open_leaves, key=lambda leaf: abs(centre(leaf_nets[leaf][1])[0] - centre(inst)[0])
               + abs(centre(leaf_nets[leaf][1])[1] - centre(inst)[1]))
    leaf_nets[name][0] += 1
    inst.findITerm("CLK").connect(block.findNet(name))
    touched_nets.add(name)
    say(f"leaf {inst.getName()} on {name}")

# SCAN CHAIN
# The new flops go into the chain link nearest the cone centre: the scan input that read
# the link's flop now reads the last new flop, so the chain is longer by the new flops
# and its inversion count changes by their number.
links = []
for inst in scan_flops:
    out = inst.findITerm("QN").getNet()
    for load in loads_of(out):
        if load.getMTerm().getName() == "SI" and load.getInst().getMaster().getName().startswith("SDF"):
            links.append((inst, load))
head, tail_load = min(links, key=lambda link: abs(centre(link[0])[0] - target[0]) + abs(centre(link[0])[1] - target[1]))
order = []
point = centre(head)
remaining = list(flop_insts)
while remaining:
    inst = nearest(point, remaining)
    remaining.remove(inst)
    order.append(inst)
    point = centre(inst)
previous = head.findITerm("QN").getNet()
for inst in order:
    inst.findITerm("SI").connect(previous)
    touched_nets.add(previous.getName())
    previous = inst.findITerm("QN").getNet()
tail_load.disconnect()
tail_load.connect(previous)
touched_nets.add(previous.getName())
say(f"chain: {head.getName()} -> {len(order)} new flops -> {tail_load.getInst().getName()}/SI")

# GATE SIZES
# Each gate takes the size whose arrival at its macro clock pin is nearest the release
# 1.1 arrival, by the same placement estimate.
run("estimate_parasitics -placement")
for name, inst in gate_insts.items():
    macro = gate_macro[name][0]
    best = None
    for size in sizes:
        inst.swapMaster(master_of(size))
        run("estimate_parasitics -placement")
        value = arrival(f"{macro.getName()}/clk")
        say(f"gate {name}: {size} arrival {value:.1f} ps (release 1.1 {arrival_before[name]:.1f} ps)")
        if best is None or abs(value - arrival_before[name]) < abs(best[1] - arrival_before[name]):
            best = (size, value)
    inst.swapMaster(master_of(best[0]))
    say(f"gate {name} sized {best[0]}: arrival {best[1]:.1f} ps, {best[1] - arrival_before[name]:+.1f} ps from release 1.1")

# HOLD AT THE MACRO PINS
# A gate that arrives later than its buffer did eats into hold at its macro's inputs. A
# pin left with less than the margin gets a buffer in front of it, placed beside the
# driver so that the macro's pin channel is left alone.
hold_margin = float(os.environ.get("ECO_HOLD_MARGIN", "3"))
hold_master = master_of(os.environ.get("ECO_HOLD_BUFFER", "BUFx2_ASAP7_75t_L"))
run("estimate_parasitics -placement")
hold_fixes = []
for name, (macro, feed) in gate_macro.items():
    worst = None
    for pin in macro_inputs(macro):
        slack = hold_extracted[pin] + hold_slack(pin) - hold_estimated[pin]
        if worst is None or slack < worst[1]:
            worst = (pin, slack)
        if slack < hold_margin:
            hold_fixes.append((macro.findITerm(pin.split("/")[-1]), slack))
    say(f"hold at {macro.getName()}: worst {worst[1]:.1f} ps at {worst[0]}, extracted release 1.1 slack plus the change of the estimate")
for iterm, slack in hold_fixes:
    net = iterm.getNet()
    driver = driver_of(net)
    buffer = odb.dbInst_create(block, hold_master, f"eco2_hold_{len(added_cells)}")
    out = odb.dbNet_create(block, f"eco2_hold_net_{len(added_cells)}")
    iterm.disconnect()
    iterm.connect(out)
    buffer.findITerm("A").connect(net)
    buffer.findITerm("Y").connect(out)
    x, y = centre(driver.getInst()) if driver is not None else centre(iterm.getInst())
    buffer.setLocation(x, y)
    buffer.setPlacementStatus("PLACED")
    added_cells.append(buffer)
    touched_nets.update({net.getName(), out.getName()})
    say(f"hold buffer {buffer.getName()} on {iterm.getInst().getName()}/{iterm.getMTerm().getName()} ({slack:.1f} ps)")
if hold_fixes:
    for inst in block.getInsts():
        if inst.getPlacementStatus() in ("PLACED", "FIRM", "SUGGESTED") and inst.getName() not in {i.getName() for i in added_cells[-len(hold_fixes):]}:
            status.setdefault(inst.getName(), inst.getPlacementStatus())
            inst.setPlacementStatus("LOCKED")
    run("detailed_placement")
    for inst in block.getInsts():
        if inst.getName() in status:
            inst.setPlacementStatus(status[inst.getName()])
say(f"hold buffers {len(hold_fixes)}")

# ROUTE
# The touched nets lose their wires and are routed again, clock nets among them.
for name in sorted(touched_nets):
    net = block.findNet(name)
    if net is not None and net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
run("global_route -end_incremental -congestion_report_file " + os.path.join(eco_dir, "congestion.rpt"))
drc = os.path.join(eco_dir, "droute_drc.rpt")
if os.path.exists(drc):
    os.remove(drc)
run(f"detailed_route -output_drc {drc} -droute_end_iter 24 -verbose 1")
markers = open(drc).read().count("violation type:") if os.path.exists(drc) else 0
run("global_connect")

unrouted = sorted(net.getName() for net in block.getNets()
                  if not net.isSpecial() and net.getSigType() in ("SIGNAL", "CLOCK")
                  and len(signal_iterms(net)) + len(list(net.getBTerms())) > 1 and net.getWire() is None)

# RECORD
with open(os.path.join(eco_dir, "cells_added.txt"), "w") as handle:
    handle.writelines(f"{inst.getName()} {inst.getMaster().getName()}\n" for inst in added_cells)
with open(os.path.join(eco_dir, "cells_removed.txt"), "w") as handle:
    handle.writelines(f"{name} {master}\n" for name, master in removed_cells)
with open(os.path.join(eco_dir, "nets_routed.txt"), "w") as handle:
    handle.writelines(f"{name}\n" for name in sorted(touched_nets))
for inst in added_cells:
    say(f"added {inst.getName()} {inst.getMaster().getName()}")
for name, master in removed_cells:
    say(f"removed {name} {master}")
for name in sorted(touched_nets):
    net = block.findNet(name)
    say(f"net {name}{' (clock)' if net is not None and net.getSigType() == 'CLOCK' else ''}")
print(f"FIGURE eco2 cells_added {len(added_cells)} cells_removed {len(removed_cells)} "
      f"nets_routed {len(touched_nets)} markers {markers} nets_unrouted {len(unrouted)}", flush=True)
if unrouted:
    fail(f"{len(unrouted)} nets have no wires, first {unrouted[:3]}")
run(f"write_db {os.environ['OUTPUT_DB']}")

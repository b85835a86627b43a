# FUNCTIONAL ECO ON THE ROUTED DATABASE
# No tool computes a functional patch, so the fan-in cone of each changed register is
# read from the resynthesized netlist and copied into the routed database. Registers keep
# their names, so the cone's leaves (register outputs and ports) are found there by name.
# A register that the new netlist no longer has is removed and its scan chain closed over
# it, and every gate that is then dead is swept. Only the new cells are placed, with
# every other cell locked, and only the nets whose pins changed are routed again.
#
# Environment: INPUT_DB, ECO_NETLIST_JSON, ECO_REGISTERS, ECO_DIR, SDC_FILE, LIB_FILES,
# FF_LIB_FILES, MACRO_LIBS, PLATFORM_DIR, MIN_ROUTING_LAYER, MAX_ROUTING_LAYER,
# ECO_THREADS, OUTPUT_DB.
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
    print(f"ECO1 {text} ({time.time() - start:.0f} s)", flush=True)


def run(command):
    say(command)
    design.evalTclString(command)


def fail(text):
    sys.exit(f"ECO1 FAIL: {text}")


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
run(f"source {os.environ['PLATFORM_DIR']}/setRC.tcl")
run(f"set_routing_layers -signal {os.environ['MIN_ROUTING_LAYER']}-{os.environ['MAX_ROUTING_LAYER']} -clock M6-M7")
run("set ::clock_tree_built 1")
run(f"read_sdc {os.environ['SDC_FILE']}")


def sequential(master_name):
    return master_name.startswith(("DFF", "SDF", "ICG", "DHL", "DLL", "fake", "ASYNC"))


def is_fill(inst):
    return inst.getMaster().getName().startswith(("FILLER", "TAPCELL", "DECAP"))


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


# NEW NETLIST
# Bits of the resynthesized netlist, each with its driver: a cell pin or an input port.
netlist = json.load(open(os.environ["ECO_NETLIST_JSON"]))
top = netlist["modules"][os.environ.get("TOP", "hdmr")]
new_cells = top["cells"]
bit_driver = {}
for name, cell in new_cells.items():
    for pin, bits in cell["connections"].items():
        if cell["port_directions"].get(pin) == "output":
            for bit in bits:
                bit_driver[bit] = (name, pin)
for name, port in top["ports"].items():
    if port["direction"] == "input":
        for index, bit in enumerate(port["bits"]):
            bit_driver[bit] = (None, name if len(port["bits"]) == 1 else f"{name}[{index}]")

# REGISTERS
# The database escapes the brackets of a register's name. A few registers have only a
# number from synthesis, which differs between the two netlists: they are matched by
# count and may not be a leaf of a copied cone.
def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def numbered(name):
    return name.startswith("_") and name.endswith("_")


new_registers = {db_name(name) for name, cell in new_cells.items() if sequential(cell["type"])}
old_registers = {inst.getName() for inst in block.getInsts()
                 if sequential(inst.getMaster().getName()) or inst.getMaster().isBlock()}
new_numbered = {name for name in new_registers if numbered(name)}
old_numbered = {name for name in old_registers if numbered(name)}
if len(new_numbered) != len(old_numbered):
    fail(f"{len(new_numbered)} numbered registers in the new netlist, {len(old_numbered)} in the database")
say(f"numbered registers matched by count: {len(old_numbered)}")
new_registers -= new_numbered
old_registers -= old_numbered
added = sorted(new_registers - old_registers)
if added:
    fail(f"the new netlist has {len(added)} registers that the database lacks, first {added[:3]}")
removed_registers = sorted(old_registers - new_registers)
gates = [name for name in removed_registers if block.findInst(name).getMaster().getName().startswith("ICG")]
if gates:
    fail(f"clock gates of the database are missing from the new netlist: {gates[:3]}")
say(f"registers removed: {' '.join(removed_registers) or 'none'}")

changed = os.environ["ECO_REGISTERS"].split()
for name in changed:
    if name not in new_cells or block.findInst(db_name(name)) is None:
        fail(f"changed register {name} is not in both netlists")

# CONES
# Backward from each changed register's D through combinational cells, to register
# outputs, macro outputs and ports.
cone = []
leaves = set()
seen_bits = set()
for name in changed:
    stack = list(new_cells[name]["connections"]["D"])
    while stack:
        bit = stack.pop()
        if isinstance(bit, str):
            fail(f"constant {bit} in the cone of {name}")
        if bit in seen_bits:
            continue
        seen_bits.add(bit)
        cell_name, pin = bit_driver[bit]
        if cell_name is None or sequential(new_cells[cell_name]["type"]):
            leaves.add(bit)
            continue
        if cell_name not in cone:
            cone.append(cell_name)
        cell = new_cells[cell_name]
        for input_pin, bits in cell["connections"].items():
            if cell["port_directions"][input_pin] == "input":
                stack.extend(bits)
say(f"cone of {' '.join(changed)}: {len(cone)} cells, {len(leaves)} leaves")

# LEAF NETS
# A leaf's database net is its register's output net, or a net behind buffers of it.
# The one driven nearest the changed register is taken, so that the copy does not hang
# on the far end of a buffered net.
target = centre(block.findInst(db_name(changed[0])))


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


def distance(net):
    driver = driver_of(net)
    if driver is None:
        return 0
    x, y = centre(driver.getInst())
    return abs(x - target[0]) + abs(y - target[1])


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


def describe(bit):
    cell_name, pin = bit_driver[bit]
    return f"{cell_name or 'port'}/{pin}"


leaf_net = {}
for bit in sorted(leaves):
    leaf_net[bit] = min(buffered_nets(root_net(bit)), key=distance)

# An inverter of a leaf that the database already has, behind its buffers, is taken
# with its buffered output instead of a copy. Sync resets and status levels reach the
# cone so from their local buffers rather than from a register across the block.
for cell_name in list(cone):
    cell = new_cells[cell_name]
    if not cell["type"].startswith("INV") or cell["connections"]["A"][0] not in leaves:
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

read_bits = {bit for cell_name in cone for pin, bits in new_cells[cell_name]["connections"].items()
             if new_cells[cell_name]["port_directions"][pin] == "input" for bit in bits}
for bit in sorted(leaf_net.keys() & read_bits):
    say(f"leaf {describe(bit)}: net {leaf_net[bit].getName()}"
        f" ({distance(leaf_net[bit]) / block.getDbUnitsPerMicron():.1f} um from the register)")

# INCREMENTAL ROUTE START
# The global router records the edits from here on.
run(f"set_thread_count {os.environ['ECO_THREADS']}")
run("set_global_routing_layer_adjustment M2 0.45")
run("set_global_routing_layer_adjustment M3 0.3")
run("set_global_routing_layer_adjustment M4-M7 0.15")
run("global_route -start_incremental")

touched_nets = set()
added_cells = []
removed_cells = []

# COPY
new_net = {}


def net_for(bit):
    if bit in leaf_net:
        return leaf_net[bit]
    if bit not in new_net:
        net = odb.dbNet_create(block, f"eco1_net_{bit}")
        new_net[bit] = net
    return new_net[bit]


for cell_name in cone:
    cell = new_cells[cell_name]
    master = db.findMaster(cell["type"])
    if master is None:
        fail(f"no master {cell['type']}")
    inst = odb.dbInst_create(block, master, f"eco1{cell_name}")
    added_cells.append(inst)
    for pin, bits in cell["connections"].items():
        net = net_for(bits[0])
        inst.findITerm(pin).connect(net)
        touched_nets.add(net.getName())

for name in changed:
    d_pin = block.findInst(db_name(name)).findITerm("D")
    old = d_pin.getNet()
    d_pin.disconnect()
    d_pin.connect(net_for(new_cells[name]["connections"]["D"][0]))
    touched_nets.add(old.getName())
    touched_nets.add(d_pin.getNet().getName())

# REMOVED REGISTERS
# The register's functional pins are let go here; its scan output is joined to its scan
# input below, once the sweep has taken the functional loads.
scan_joins = []
for name in removed_registers:
    inst = block.findInst(name)
    out_net = inst.findITerm("QN").getNet()
    scan_input = inst.findITerm("SI").getNet()
    if out_net is None or scan_input is None:
        fail(f"removed register {name} is not on a scan chain")
    scan_joins.append((name, out_net, scan_input))
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or iterm.getSigType() in ("POWER", "GROUND") or iterm.getMTerm().getName() == "QN":
            continue
        if net.getSigType() != "CLOCK":
            touched_nets.add(net.getName())
        iterm.disconnect()

# SWEEP
# A gate is dead when no pin reads any of its outputs. The removed registers' outputs
# are left out of the reading pins while the sweep runs.
removed_names = set(removed_registers)


def dead(inst):
    if inst.getMaster().isBlock() or sequential(inst.getMaster().getName()) or is_fill(inst):
        return False
    outputs = [iterm for iterm in inst.getITerms() if iterm.getIoType() == "OUTPUT"
               and iterm.getSigType() not in ("POWER", "GROUND")]
    for iterm in outputs:
        net = iterm.getNet()
        if net is None:
            continue
        if list(net.getBTerms()):
            return False
        for load in loads_of(net):
            if load.getInst().getName() not in removed_names:
                return False
    return True


queue = [block.findNet(name) for name in sorted(touched_nets)]
swept = []
while queue:
    net = queue.pop()
    if net is None:
        continue
    driver = driver_of(net)
    if driver is None or not dead(driver.getInst()):
        continue
    inst = driver.getInst()
    inputs = [iterm.getNet() for iterm in inst.getITerms()
              if iterm.getIoType() != "OUTPUT" and iterm.getNet() is not None
              and iterm.getSigType() not in ("POWER", "GROUND")]
    swept.append((inst.getName(), inst.getMaster().getName()))
    for iterm in inst.getITerms():
        if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND"):
            touched_nets.add(iterm.getNet().getName())
    odb.dbInst_destroy(inst)
    queue.extend(inputs)
say(f"swept {len(swept)} dead cells")

# SCAN CHAIN
# What still reads a removed register is its chain: the next scan input, a hold buffer
# on the way to it, or a scan-out port. These move to the register's own scan input, so
# the chain is one flop shorter and its inversion count changes by one.
for name, out_net, scan_input in scan_joins:
    for load in loads_of(out_net):
        if load.getInst().getName() in removed_names:
            continue
        master = load.getInst().getMaster().getName()
        pin = load.getMTerm().getName()
        if not ((master.startswith("SDF") and pin == "SI") or master.startswith(("BUF", "HB"))):
            fail(f"{name} still drives {load.getInst().getName()}/{pin} after the sweep")
        load.disconnect()
        load.connect(scan_input)
        say(f"chain: {load.getInst().getName()}/{pin} now reads {scan_input.getName()}")
    for bterm in list(out_net.getBTerms()):
        fail(f"{name} drives port {bterm.getName()} directly")
    touched_nets.add(scan_input.getName())
    inst = block.findInst(name)
    removed_cells.append((name, inst.getMaster().getName()))
    odb.dbInst_destroy(inst)
    odb.dbNet_destroy(out_net)
removed_cells.extend(swept)

for name in list(touched_nets):
    net = block.findNet(name)
    if net is None:
        touched_nets.discard(name)
    elif not signal_iterms(net) and not list(net.getBTerms()):
        odb.dbNet_destroy(net)
        touched_nets.discard(name)

# PLACEMENT
# The fill goes, every other cell is locked, and the new cells are legalized around the
# changed register.
run("remove_fillers")
added_names = {inst.getName() for inst in added_cells}
status = {}
for inst in block.getInsts():
    if inst.getName() in added_names:
        continue
    status[inst.getName()] = inst.getPlacementStatus()
    if inst.getPlacementStatus() in ("PLACED", "FIRM", "SUGGESTED"):
        inst.setPlacementStatus("LOCKED")
for inst in added_cells:
    inst.setLocation(target[0] - inst.getMaster().getWidth() // 2, target[1])
    inst.setPlacementStatus("PLACED")
run("detailed_placement")
for inst in block.getInsts():
    if inst.getName() in status:
        inst.setPlacementStatus(status[inst.getName()])
moves = []
for inst in added_cells:
    x, y = inst.getLocation()
    moves.append(abs(x - target[0]) + abs(y - target[1]))
say(f"new cells placed, farthest {max(moves) / block.getDbUnitsPerMicron():.1f} um from the register")

# ROUTE
# The touched nets lose their wires. A clock net keeps its wire: only a removed sink's
# stub is left on it, and the tree stays as it was built.
clock_nets = []
for name in sorted(touched_nets):
    net = block.findNet(name)
    if net.getSigType() == "CLOCK":
        clock_nets.append(name)
        continue
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
run("global_route -end_incremental -congestion_report_file " + os.path.join(eco_dir, "congestion.rpt"))
drc = os.path.join(eco_dir, "droute_drc.rpt")
if os.path.exists(drc):
    os.remove(drc)
run(f"detailed_route -output_drc {drc} -droute_end_iter 24 -verbose 1")
markers = open(drc).read().count("violation type:") if os.path.exists(drc) else 0

# SUPPLY
# Fill and extraction follow in the finish stage (flow/finish.tcl).
run("global_connect")

# CHECK: EVERY NET ROUTED
unrouted = sorted(net.getName() for net in block.getNets()
                  if not net.isSpecial() and net.getSigType() in ("SIGNAL", "CLOCK")
                  and len(signal_iterms(net)) + len(list(net.getBTerms())) > 1 and net.getWire() is None)

# RECORD
with open(os.path.join(eco_dir, "cells_added.txt"), "w") as handle:
    handle.writelines(f"{inst.getName()} {inst.getMaster().getName()}\n" for inst in added_cells)
with open(os.path.join(eco_dir, "cells_removed.txt"), "w") as handle:
    handle.writelines(f"{name} {master}\n" for name, master in removed_cells)
with open(os.path.join(eco_dir, "nets_routed.txt"), "w") as handle:
    handle.writelines(f"{name}\n" for name in sorted(touched_nets) if name not in clock_nets)
for inst in added_cells:
    say(f"added {inst.getName()} {inst.getMaster().getName()}")
for name, master in removed_cells:
    say(f"removed {name} {master}")
for name in sorted(touched_nets):
    say(f"net {name}{' (clock, wire kept)' if name in clock_nets else ''}")
print(f"FIGURE eco1 cells_added {len(added_cells)} cells_removed {len(removed_cells)} "
      f"nets_routed {len(touched_nets) - len(clock_nets)} markers {markers} nets_unrouted {len(unrouted)}", flush=True)
if unrouted:
    fail(f"{len(unrouted)} nets have no wires, first {unrouted[:3]}")
run(f"write_db {os.environ['OUTPUT_DB']}")

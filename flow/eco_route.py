# ECO ROUTE OF THE WHOLE DATABASE
# The patched database keeps the wires and the global-route guides of every net that the
# ECO edit left alone; the nets listed in ECO_NETS lost their wires, and the new ones have
# no guides. Here a global route of the whole design gives guides to every net, the
# guides of the nets outside the list are then put back as the global-route stage left
# them, and the detailed router routes the whole database from those guides, as the
# detailed-route stage does, with every net ordinary.
#
# Earlier ECO routes held every unlisted wire as a special net and routed only the listed
# nets in a scratch session. That router's checks do not apply corner spacing and
# end-of-line rules between a routed net and a special one: on the sixth full pass it
# reported 0 markers and the sign-off routing check found 309, and on the seventh pass
# rounds of it left 1,581, 1,104, 868 and 805 markers of the router's check of the whole
# database. The detailed router rips up and routes every net in its first iteration
# whether or not it has wires (on the flow's gcd test all 319 wired nets were routed
# anew), so it is given the guides of every net; a net without guides is left unrouted
# without a message (106 of 106 in the same test), which the check at the end finds.
#
# With ECO_ROUTE=0 nothing is routed, and only the check at the end runs on the database
# as it is read.
#
# Environment: ECO_DB_IN, ECO_NETS, ECO_DRC, ECO_THREADS, MIN_ROUTING_LAYER,
# MAX_ROUTING_LAYER, OUTPUT_DB, and ECO_RIPUP_PINS.
import os
import sys
import time

import odb
from openroad import Design, Tech

start = time.time()


def elapsed():
    return f"{time.time() - start:.0f} s"


def run(command):
    print(f"ECO {command} ({elapsed()})", flush=True)
    design.evalTclString(command)


tech = Tech()
design = Design(tech)
design.readDb(os.environ["ECO_DB_IN"])
block = design.getBlock()

with open(os.environ["ECO_NETS"]) as handle:
    listed = set(handle.read().split())
missing = [name for name in listed if block.findNet(name) is None]
if missing:
    sys.exit(f"ECO route: {len(missing)} listed nets are not in the design, first {missing[:3]}")


def routable(net):
    return (not net.isSpecial() and net.getSigType() in ("SIGNAL", "CLOCK")
            and len(list(net.getITerms())) + len(list(net.getBTerms())) > 1)


route = os.environ.get("ECO_ROUTE", "1") != "0"
if route:
    # GUIDES OF THE NETS THAT KEEP THEIR ROUTE
    saved = {}
    for net in block.getNets():
        if net.getName() in listed or not routable(net):
            continue
        guides = [(guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested(),
                   guide.isJumper(), guide.isConnectedToTerm()) for guide in net.getGuides()]
        if guides:
            saved[net] = guides
    kept = sum(1 for net in block.getNets() if net.getName() not in listed and routable(net))
    print(f"ECO saved the guides of {len(saved)} of {kept} unlisted nets ({elapsed()})", flush=True)
    print(f"FIGURE eco_route nets_listed {len(listed)} nets_kept_guides {len(saved)} nets_kept {kept}", flush=True)

    # GLOBAL ROUTE
    # The layer settings and adjustments of the global-route stage (flow/groute.tcl).
    run(f"set_thread_count {os.environ['ECO_THREADS']}")
    run(f"set_routing_layers -signal {os.environ['MIN_ROUTING_LAYER']}-{os.environ['MAX_ROUTING_LAYER']} -clock M6-M7")
    run("set_global_routing_layer_adjustment M2 0.45")
    run("set_global_routing_layer_adjustment M3 0.3")
    run("set_global_routing_layer_adjustment M4-M7 0.15")
    run("global_route -congestion_iterations 50 -allow_congestion -verbose")

    restored = 0
    for net, guides in saved.items():
        net.clearGuides()
        for layer, via_layer, box, congested, jumper, to_term in guides:
            guide = odb.dbGuide.create(net, layer, via_layer, box, congested)
            guide.setIsJumper(jumper)
            guide.setIsConnectedToTerm(to_term)
            restored += 1
    print(f"ECO put back {restored} guides of {len(saved)} nets ({elapsed()})", flush=True)
    without = [net.getName() for net in block.getNets() if routable(net) and not list(net.getGuides())]
    if without:
        sys.exit(f"ECO route: {len(without)} nets have no guides, first {without[:3]}")

    # PINS WITHOUT ACCESS
    # The router can stop on a pin that it finds without an access point (DRT-1231), on
    # a net that the edit did not touch: the release 1.3 full pass stopped so after
    # 1,945 s. Every net on the cell of each pin in ECO_RIPUP_PINS loses its wires
    # before the route, as the listed nets did, and keeps its guides.
    ripup_file = os.environ.get("ECO_RIPUP_PINS", "")
    ripup_pins = open(ripup_file).read().split() if ripup_file and os.path.exists(ripup_file) else []
    for pin in ripup_pins:
        inst = block.findInst(pin.rpartition("/")[0])
        if inst is None:
            sys.exit(f"ECO route: no cell for the pin {pin}")
        nets = {iterm.getNet() for iterm in inst.getITerms() if iterm.getNet() is not None}
        cleared = 0
        for net in nets:
            if routable(net) and net.getWire() is not None:
                odb.dbWire.destroy(net.getWire())
                cleared += 1
        print(f"ECO pin {pin} without access: wires of {cleared} nets on its cell destroyed", flush=True)

    # DETAILED ROUTE
    # As in the detailed-route stage (flow/droute.tcl). A route that stops fails the
    # stage, and flow/eco_route.sh reads a pin without access from its log.
    if os.path.exists(os.environ["ECO_DRC"]):
        os.remove(os.environ["ECO_DRC"])
    command = f"detailed_route -output_drc {os.environ['ECO_DRC']} -droute_end_iter 24 -verbose 1"
    print(f"ECO {command} ({elapsed()})", flush=True)
    message = design.evalTclString(f"if {{[catch {{{command}}} message]}} {{ set message }} else {{ set message {{}} }}")
    if message:
        sys.exit(f"ECO route: detailed route stopped: {message}")

    markers = 0
    if os.path.exists(os.environ["ECO_DRC"]):
        with open(os.environ["ECO_DRC"]) as handle:
            markers = handle.read().count("violation type:")
    print(f"FIGURE eco_route markers {markers} ({elapsed()})", flush=True)

# CHECK: EVERY NET ROUTED
# Every signal and clock net with two or more pins has wires.
unrouted = sorted(net.getName() for net in block.getNets() if routable(net) and net.getWire() is None)
print(f"FIGURE eco_route nets_unrouted {len(unrouted)}", flush=True)
if unrouted:
    sys.exit(f"ECO route: {len(unrouted)} nets have no wires, first {unrouted[:3]}")
run(f"write_db {os.environ['OUTPUT_DB']}")

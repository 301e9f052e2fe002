"""Holds the floorplan and the placed, stitched database to the flow's floorplan and scan targets.

Run with: openroad -no_init -no_splash -exit -python scripts/check_floorplan.py --floorplan F.odb
          --placed P.odb --chains chains.txt --settings flow/settings.mk [--limits signoff/phobos_ll.limits.toml]
"""
import argparse
import math
import os
import re
import sys
import tomllib

import odb

failures = []


def fail(message):
    failures.append(message)
    print(f"CHECK FAIL: {message}")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            match = re.match(r"^([A-Z0-9_]+)\s*[:?]?=\s*(.*)$", line)
            if not match:
                sys.exit(f"{path}:{number}: unparsed line: {line}")
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_db(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    return database, block


def plain(name):
    return name.replace("\\", "")


def area_um2(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def check_utilization(database, block, settings):
    dbu = block.getDbUnitsPerMicron()
    cells = scan = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros += area_um2(master, dbu)
            continue
        if master.getType() == "CORE_WELLTAP":
            continue
        cells += area_um2(master, dbu)
        match = re.match(r"^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$", master.getName())
        if match:
            twin = database.findMaster(f"SDF{match.group(1)}x{match.group(2)}_ASAP7_75t_{match.group(3)}")
            if twin is None:
                fail(f"no scan twin for {master.getName()}")
                continue
            scan += area_um2(twin, dbu) - area_um2(master, dbu)
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    utilization = (cells + scan + macros) / core_area
    target = float(settings["CORE_UTILIZATION"])
    print(f"floorplan utilization {100 * utilization:.1f}% (target {100 * target:.0f}%), core {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um")
    if abs(utilization - target) > 0.02:
        fail(f"floorplan utilization {100 * utilization:.1f}% is not near {100 * target:.0f}%")
    aspect = core.dx() / core.dy()
    if abs(aspect - float(settings["CORE_ASPECT"])) > 0.05:
        fail(f"core aspect {aspect:.2f} is not {settings['CORE_ASPECT']}")


def macro_table(block):
    table = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        name = plain(inst.getName())
        match = re.search(r"gen_bank\[(\d)\]\.u_(low|high|bank)\.", name)
        if not match:
            fail(f"macro {name} is not a buffer bank")
            continue
        table[(inst.getMaster().getName(), int(match.group(1)), match.group(2))] = inst
    return table


def check_macros(block, settings):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    table = macro_table(block)
    expected = [("fakeregfile_64x64", bank, half) for bank in range(4) for half in ("low", "high")]
    expected += [("fakeram_256x128", bank, "bank") for bank in range(4)]
    for key in expected:
        if key not in table:
            fail(f"macro {key} missing")
    if failures:
        return
    rx_limit = core.xMin() + float(settings["RX_WIDTH_FRACTION"]) * core.dx()
    channel = float(settings["MACRO_CHANNEL_UM"]) * dbu
    for (master, bank, half), inst in table.items():
        orientation = inst.getOrient()
        wanted = "MY" if bank % 2 == 0 else "R0"
        if orientation != wanted:
            fail(f"{master} bank {bank} {half} is {orientation}, not {wanted}")
        box = inst.getBBox()
        west = master == "fakeregfile_64x64"
        if west and box.xMax() > rx_limit:
            fail(f"{master} bank {bank} {half} is outside the receive region")
        if not west and box.xMin() < rx_limit:
            fail(f"{master} bank {bank} is outside the transmit region")
    # Each mirrored bank faces its R0 partner across one channel.
    for master, half in (("fakeregfile_64x64", "low"), ("fakeregfile_64x64", "high"), ("fakeram_256x128", "bank")):
        for bank in (0, 2):
            left = table[(master, bank, half)].getBBox()
            right = table[(master, bank + 1, half)].getBBox()
            gap = right.xMin() - left.xMax()
            if abs(gap - channel) > dbu:
                fail(f"{master} banks {bank} and {bank + 1} ({half}) face a {gap / dbu:.2f} um channel")
            if left.yMin() != right.yMin():
                fail(f"{master} banks {bank} and {bank + 1} ({half}) are not side by side")
    # keep-outs: no row within the halo of a macro, and a soft blockage in each channel
    halo = float(settings["MACRO_HALO_UM"]) * dbu
    rows = [row.getBBox() for row in block.getRows()]
    for key, inst in table.items():
        box = inst.getBBox()
        for row in rows:
            if (row.xMin() < box.xMax() + halo and box.xMin() - halo < row.xMax()
                    and row.yMin() < box.yMax() + halo and box.yMin() - halo < row.yMax()):
                fail(f"a row lies within the halo of {key}")
                break
    soft = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]
    for key, inst in table.items():
        if inst.getOrient() != "MY":
            continue
        box = inst.getBBox()
        if not any(area.xMin() == box.xMax() and area.yMin() < box.yMin() and area.yMax() > box.yMax() for area in soft):
            fail(f"no soft blockage in the channel of {key}")
    print(f"macros: {len(table)}, soft blockages: {len(soft)}")


PIN_RULES = [
    (r"^phy_rx_", "south", 0.0, 0.42),
    (r"^phy_tx_", "south", 0.42, 1.0),
    (r"^(link_clk|link_rst_n)$", "south", 0.3, 0.6),
    (r"^tl_rx_", "north", 0.0, 0.42),
    (r"^tl_tx_", "north", 0.42, 1.0),
    (r"^(hclk|hresetn|ahb_)", "west", 0.0, 1.0),
    (r"^(scan_|test_mode$)", "east", 0.0, 1.0),
]


def check_pins(block, settings):
    die = block.getDieArea()
    top_layer = int(settings["MAX_ROUTING_LAYER"].lstrip("M"))
    layers = {"south": settings["PIN_LAYERS_NS"].split(), "north": settings["PIN_LAYERS_NS"].split(),
              "west": settings["PIN_LAYERS_WE"].split(), "east": settings["PIN_LAYERS_WE"].split()}
    counted = 0
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is not None and net.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        rule = next((rule for rule in PIN_RULES if re.search(rule[0], name)), None)
        if rule is None:
            fail(f"port {name} has no side")
            continue
        pins = bterm.getBPins()
        if len(pins) != 1 or len(pins[0].getBoxes()) != 1:
            fail(f"port {name} has {len(pins)} pins")
            continue
        box = pins[0].getBoxes()[0]
        layer = box.getTechLayer().getName()
        edges = {"south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax(),
                 "west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax()}
        side = [edge for edge, touches in edges.items() if touches]
        if side != [rule[1]]:
            fail(f"port {name} is on {side}, not {rule[1]}")
            continue
        along = ((box.xMin() + box.xMax()) / 2 - die.xMin()) / die.dx() if rule[1] in ("south", "north") \
            else ((box.yMin() + box.yMax()) / 2 - die.yMin()) / die.dy()
        if not rule[2] <= along <= rule[3]:
            fail(f"port {name} is at {100 * along:.0f}% of the {rule[1]} edge")
        if layer not in layers[rule[1]]:
            fail(f"port {name} is on {layer}, not {layers[rule[1]]}")
        if int(layer.lstrip("M")) > top_layer:
            fail(f"port {name} is above {settings['MAX_ROUTING_LAYER']}")
        counted += 1
    print(f"pins: {counted} signal ports on their sides")


def check_routing_layers(block, settings, limits_path):
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)
    limit = limits["routing"]["top_layer"]
    if int(settings["MAX_ROUTING_LAYER"].lstrip("M")) > int(limit.lstrip("M")):
        fail(f"MAX_ROUTING_LAYER {settings['MAX_ROUTING_LAYER']} is above the limit {limit}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        for shape in odb.dbWireShapeItr_get_shapes(wire) if hasattr(odb, "dbWireShapeItr_get_shapes") else []:
            if int(shape.getTechLayer().getName().lstrip("M")) > int(limit.lstrip("M")):
                fail(f"net {net.getName()} is routed above {limit}")
                break
    print(f"routing layers: up to {settings['MAX_ROUTING_LAYER']} (limit {limit})")


def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            if line.startswith("chain "):
                fields = line.split()
                if len(fields) != 6:
                    sys.exit(f"{path}:{number}: unparsed line: {line.strip()}")
                chains.append({"index": int(fields[1]), "clock": fields[2], "length": int(fields[3]),
                               "in": fields[4], "out": fields[5], "flops": []})
            elif line.startswith("  ") and chains:
                chains[-1]["flops"].append(line.strip())
            else:
                sys.exit(f"{path}:{number}: unparsed line: {line.strip()}")
    return chains


def check_chains(block, chains, settings):
    count = int(settings["SCAN_CHAINS"])
    if len(chains) != count:
        fail(f"{len(chains)} scan chains, not {count}")
    link = [chain for chain in chains if chain["clock"] == "link_clk"]
    hclk = [chain for chain in chains if chain["clock"] == "hclk"]
    if len(hclk) != 1 or len(link) != count - 1:
        fail(f"{len(link)} link_clk chains and {len(hclk)} hclk chains")
    if link:
        shortest = min(chain["length"] for chain in link)
        longest = max(chain["length"] for chain in link)
        print(f"scan: {len(chains)} chains, link_clk {shortest} to {longest} flops, hclk {sum(c['length'] for c in hclk)} flops")
        if longest > 1.1 * shortest:
            fail(f"link_clk chains from {shortest} to {longest} flops are not within 10%")
    seen = set()
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            fail(f"chain {chain['index']} lists {len(chain['flops'])} flops, not {chain['length']}")
        if chain["flops"] and chain["flops"][-1].endswith("stage1_q"):
            fail(f"chain {chain['index']} ends on a synchronizer's first stage")
        expected = None
        port = block.findBTerm(chain["in"])
        if port is None or port.getNet() is None:
            fail(f"chain {chain['index']}: no port {chain['in']}")
            continue
        expected = port.getNet().getName()
        for name in chain["flops"]:
            if name in seen:
                fail(f"{name} is in two chains")
            seen.add(name)
            inst = block.findInst(name)
            if inst is None:
                fail(f"chain {chain['index']}: no instance {name}")
                expected = None
                continue
            si = inst.findITerm("SI")
            if si is None or si.getNet() is None or si.getNet().getName() != expected:
                fail(f"chain {chain['index']}: {name}/SI is not on {expected}")
            qn = inst.findITerm("QN").getNet()
            expected = qn.getName() if qn is not None else None
        out = block.findBTerm(chain["out"])
        if out is None or out.getNet() is None:
            fail(f"chain {chain['index']}: no port {chain['out']}")
            continue
        tail = block.findNet(expected) if expected else None
        if tail is None or not any(iterm.getInst().getMaster().getName().startswith(("AND", "BUF"))
                                   for iterm in tail.getITerms() if iterm.isInputSignal()):
            fail(f"chain {chain['index']}: the tail does not reach the gate of {chain['out']}")
    flops = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF"))
    if flops != len(seen):
        fail(f"{flops} scan flops in the design, {len(seen)} in chains")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", default="signoff/phobos_ll.limits.toml")
    args = parser.parse_args()
    for path in (args.floorplan, args.placed, args.chains, args.settings, args.limits):
        if not os.path.isfile(path):
            sys.exit(f"CHECK FAIL: missing {path}")

    settings = read_settings(args.settings)
    needed = ["CORE_UTILIZATION", "CORE_ASPECT", "RX_WIDTH_FRACTION", "MACRO_CHANNEL_UM", "MACRO_HALO_UM",
              "PIN_LAYERS_NS", "PIN_LAYERS_WE", "SCAN_CHAINS", "MAX_ROUTING_LAYER"]
    for name in needed:
        if name not in settings:
            sys.exit(f"CHECK FAIL: {args.settings} has no {name}")

    database, floorplan = read_db(args.floorplan)
    check_utilization(database, floorplan, settings)
    _, placed = read_db(args.placed)
    check_macros(placed, settings)
    check_pins(placed, settings)
    check_routing_layers(placed, settings, args.limits)
    check_chains(placed, read_chains(args.chains), settings)

    if failures:
        sys.exit(f"CHECK FAIL: {len(failures)} failures")
    print("CHECK floorplan and scan: clean")


if __name__ == "__main__":
    main()

# Floorplan and scan targets of a placed uplink_sync (run with openroad -python)
import argparse
import os
import re
import sys

import odb

UTILIZATION_PCT = 46.0
UTILIZATION_TOLERANCE_PCT = 3.0
ASPECT = 2.0
ASPECT_TOLERANCE = 0.01
HALO_UM = 10.0
GRID_UM = 0.005
CLOCK_CHAINS = {"clk": 16, "pclk": 1}
CHAIN_LIMIT = 600
SIGNAL_LAYERS = "met1-met4"

# Pin sides by port name
SIDES = [
    (r"clk$|rst_n$|adc_|bus_in", "west"),
    (r"bus_out|handoff_", "east"),
    (r"pclk$|presetn$|psel$|penable$|pwrite$|paddr|pwdata|prdata|pready$|pslverr$|msg_", "north"),
    (r"scan_|test_mode$", "south"),
]

# Macro rows: north row faces south (N or FN), south row faces north (FS or S)
NORTH = {"N", "FN", "R0", "MY"}
SOUTH = {"FS", "S", "MX", "R180"}

SKIP_MASTERS = re.compile(r"tapvpwrvgnd|fill|decap|tap_")


def fail(failures, text):
    failures.append(text)
    print(f"FAIL {text}")


def expected_side(name):
    for pattern, side in SIDES:
        if re.match(pattern, name):
            return side
    return None


def side_of(box, die):
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def driver_of(net):
    if net is None:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return ("port", bterm)
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return ("pin", iterm)
    return None


def is_flop(master):
    return any(mterm.getSigType() == "CLOCK" for mterm in master.getMTerms()) and \
        any(mterm.getName() in ("Q", "Q_N") for mterm in master.getMTerms())


def clock_root(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        found = driver_of(net)
        if found is None:
            return None
        kind, item = found
        if kind == "port":
            return item.getName()
        cell = item.getInst()
        source = cell.findITerm("CLK") or cell.findITerm("A")
        if source is None:
            return None
        net = source.getNet()
    return None


def pass_through(iterm):
    """Input of a buffer or inverter whose output is iterm, else None."""
    cell = iterm.getInst()
    if re.search(r"__(buf|inv|clkbuf|clkinv|dlygate|dlymetal)", cell.getMaster().getName()):
        return cell.findITerm("A")
    return None


def trace_chain(block, out_port):
    flops = []
    net = block.findBTerm(out_port).getNet()
    for _ in range(10000):
        found = driver_of(net)
        if found is None:
            return flops, f"{out_port}: chain ends on an undriven net"
        kind, item = found
        if kind == "port":
            return flops, item.getName()
        upstream = pass_through(item)
        if upstream is not None:
            net = upstream.getNet()
            continue
        cell = item.getInst()
        scan_input = cell.findITerm("SCD")
        if scan_input is None:
            return flops, f"{out_port}: chain passes {cell.getName()} ({cell.getMaster().getName()}), not a scan flop"
        flops.append(cell)
        net = scan_input.getNet()
    return flops, f"{out_port}: chain does not end"


def first_stage_of_synchronizer(cell, domains):
    own = domains.get(cell.getName())
    data = cell.findITerm("D")
    found = driver_of(data.getNet() if data else None)
    if found is None or found[0] != "pin":
        return False
    source = found[1].getInst()
    return source.getName() in domains and domains[source.getName()] != own


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", default="flow")
    parser.add_argument("--no-chains", action="store_true", help="before the chains are stitched")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    for lef in args.lef:
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), args.def_file)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    failures = []

    # Outline
    aspect = die.dx() / die.dy()
    print(f"die {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um, aspect {aspect:.3f}")
    if abs(aspect - ASPECT) > ASPECT * ASPECT_TOLERANCE:
        fail(failures, f"outline aspect {aspect:.3f}, not {ASPECT}:1")

    # Macros
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    macro_area = 0.0
    middle = (core.yMin() + core.yMax()) / 2
    for inst in macros:
        box = inst.getBBox()
        macro_area += box.getDX() * box.getDY() / dbu / dbu
        orient = inst.getOrient()
        name = inst.getName()
        row = "north" if box.yMin() > middle else "south"
        if (row == "north" and orient not in NORTH) or (row == "south" and orient not in SOUTH):
            fail(failures, f"{name}: orientation {orient} in the {row} row")
        grid = round(GRID_UM * dbu)
        if box.xMin() % grid or box.yMin() % grid:
            fail(failures, f"{name}: origin off the {GRID_UM} um grid")
        if box.xMin() < core.xMin() or box.xMax() > core.xMax() or box.yMin() < core.yMin() or box.yMax() > core.yMax():
            fail(failures, f"{name}: outside the core")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail(failures, f"{name}: placement status {inst.getPlacementStatus()}, not fixed")
    print(f"macros {len(macros)}, area {macro_area:.0f} um2")
    if len(macros) != 7:
        fail(failures, f"{len(macros)} macros, not 7")

    # Keep-outs and rows under macros
    halo = round(HALO_UM * dbu) - 1
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    for macro in macros:
        ring = macro.getBBox()
        x0, y0, x1, y1 = ring.xMin() - halo, ring.yMin() - halo, ring.xMax() + halo, ring.yMax() + halo
        for inst in cells:
            box = inst.getBBox()
            if box.xMax() > x0 and box.xMin() < x1 and box.yMax() > y0 and box.yMin() < y1:
                fail(failures, f"{inst.getName()} inside the keep-out of {macro.getName()}")
        for row in block.getRows():
            box = row.getBBox()
            if box.xMax() > ring.xMin() and box.xMin() < ring.xMax() and box.yMax() > ring.yMin() and box.yMin() < ring.yMax():
                fail(failures, f"row {row.getName()} runs under {macro.getName()}")

    # Utilization by the specification's rule
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                    for inst in cells if not SKIP_MASTERS.search(inst.getMaster().getName())) / dbu / dbu
    core_area = core.dx() * core.dy() / dbu / dbu
    utilization = 100.0 * cell_area / (core_area - macro_area)
    print(f"standard cells {cell_area:.0f} um2, free core {core_area - macro_area:.0f} um2, utilization {utilization:.1f}%")
    if abs(utilization - UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
        fail(failures, f"utilization {utilization:.1f}%, target {UTILIZATION_PCT}%")

    # Pin sides
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        side = expected_side(bterm.getName())
        if side is None:
            fail(failures, f"port {bterm.getName()} has no side in the plan")
            continue
        pins = bterm.getBPins()
        if not pins:
            fail(failures, f"port {bterm.getName()} is not placed")
            continue
        placed = side_of(pins[0].getBBox(), die)
        if placed != side:
            fail(failures, f"port {bterm.getName()} on the {placed} side, not {side}")

    # Routing layers of the flow
    settings = []
    for name in sorted(os.listdir(args.settings)):
        if name.endswith(".tcl"):
            with open(os.path.join(args.settings, name)) as handle:
                settings += [(name, line) for line in handle if line.lstrip().startswith("set_routing_layers")]
    if not settings:
        fail(failures, f"no set_routing_layers in {args.settings}")
    for name, line in settings:
        for layers in re.findall(r"-(?:signal|clock)\s+(met\d)-(met\d)", line):
            if int(layers[1][3:]) > 4:
                fail(failures, f"{name}: {line.strip()} goes above met4")
        if f"-signal {SIGNAL_LAYERS}" not in line:
            fail(failures, f"{name}: {line.strip()} does not route signals on {SIGNAL_LAYERS}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > 4:
                fail(failures, f"net {net.getName()} is routed on {layer.getName()}")
                break

    # Scan flops and chains
    flops = [inst for inst in cells if is_flop(inst.getMaster())]
    plain = [inst.getName() for inst in flops if inst.findITerm("SCD") is None]
    print(f"flops {len(flops)}, without scan {len(plain)}")
    for name in plain[:10]:
        fail(failures, f"{name} is not a scan flop")
    if not args.no_chains:
        domains = {inst.getName(): clock_root(inst) for inst in flops}
        outputs = sorted((b.getName() for b in block.getBTerms() if b.getName().startswith("scan_out")),
                         key=lambda name: int(re.search(r"\d+", name).group()))
        chained = set()
        per_clock = {}
        for out_port in outputs:
            chain, start = trace_chain(block, out_port)
            clocks = {domains.get(cell.getName()) for cell in chain}
            chained.update(cell.getName() for cell in chain)
            print(f"{out_port}: {len(chain)} flops from {start}, clocks {sorted(map(str, clocks))}")
            if not start.startswith("scan_in"):
                fail(failures, start)
            if len(chain) > CHAIN_LIMIT:
                fail(failures, f"{out_port}: {len(chain)} flops, limit {CHAIN_LIMIT}")
            if len(clocks) != 1:
                fail(failures, f"{out_port}: chain mixes clocks {sorted(map(str, clocks))}")
            else:
                clock = clocks.pop()
                per_clock[clock] = per_clock.get(clock, 0) + 1
            if chain and first_stage_of_synchronizer(chain[0], domains):
                fail(failures, f"{out_port}: chain ends on {chain[0].getName()}, the first stage of a synchronizer")
        for clock, count in CLOCK_CHAINS.items():
            if per_clock.get(clock, 0) != count:
                fail(failures, f"{per_clock.get(clock, 0)} chains on {clock}, plan {count}")
        missing = [inst.getName() for inst in flops if inst.getName() not in chained]
        if missing:
            fail(failures, f"{len(missing)} flops on no chain, e.g. {missing[0]}")

    print(f"floorplan check: {len(failures)} failures")
    sys.exit(1 if failures else 0)


main()

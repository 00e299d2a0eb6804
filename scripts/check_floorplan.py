import argparse
import math
import re
import sys
import tomllib
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).parent))
from ir_estimate import settings  # noqa: E402

WEST = ("luma_", "orig_", "desc_")
EAST = ("coef_", "rec_", "dec_")
SOUTH = ("s_axi_", "clk", "rst_n", "reg_rst_n", "scan_")
PHYSICAL = ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER", "CORE_TIEHIGH_PHYSICAL")

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name:<12} {detail}")


def load(path, config):
    db = odb.dbDatabase.create()
    if path.endswith(".def"):
        for lef in [config["TECH_LEF"]] + config["CELL_LEFS"].split() + config["MACRO_LEFS"].split():
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    else:
        odb.read_db(db, path)
    return db, db.getChip().getBlock()


def port_name(bterm):
    return bterm.getName().replace("\\", "")


def area(box, micron):
    return (box.xMax() - box.xMin()) / micron * (box.yMax() - box.yMin()) / micron


def overlap(a, b):
    dx = min(a.xMax(), b.xMax()) - max(a.xMin(), b.xMin())
    dy = min(a.yMax(), b.yMax()) - max(a.yMin(), b.yMin())
    return max(dx, 0) * max(dy, 0)


def logic_cells(block):
    return [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.getMaster().getType() not in PHYSICAL]


def keepout_box(block):
    die = block.getDieArea()
    found = [blockage.getBBox() for blockage in block.getBlockages()
             if blockage.getBBox().xMax() == die.xMax() and blockage.getBBox().yMax() == die.yMax()]
    return found[0] if found else None


def utilization(block, micron):
    core = block.getCoreArea()
    keepout = keepout_box(block)
    cells = sum(area(inst.getBBox(), micron) for inst in logic_cells(block))
    macros = sum(area(inst.getBBox(), micron) for inst in block.getInsts() if inst.getMaster().isBlock())
    blocked = overlap(core, keepout) / micron ** 2 if keepout else 0.0
    core_area = area(core, micron)
    return (cells + macros) / (core_area - blocked), (cells + macros) / core_area


def check_outline(block, config, micron):
    die = block.getDieArea()
    width, height = die.dx() / micron, die.dy() / micron
    aspect = width / height
    check("outline", abs(aspect - float(config["ASPECT"])) <= 0.02 and width > height,
          f"die {width:.2f} x {height:.2f} um, aspect {aspect:.3f}, long side east-west")


def check_keepout(block, config, micron):
    die = block.getDieArea()
    keepout = keepout_box(block)
    if keepout is None:
        check("keep-out", False, "no placement blockage at the north-east corner")
        return
    share = area(keepout, micron) / area(die, micron)
    aspect = (keepout.xMax() - keepout.xMin()) / (keepout.yMax() - keepout.yMin())
    layers = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
              if obstruction.getBBox().xMin() <= keepout.xMin() and obstruction.getBBox().yMin() <= keepout.yMin()
              and obstruction.getBBox().xMax() >= keepout.xMax() and obstruction.getBBox().yMax() >= keepout.yMax()}
    wanted = set(config["KEEPOUT_LAYERS"].split())
    cells = [inst.getName() for inst in block.getInsts() if not inst.getMaster().isBlock() and overlap(inst.getBBox(), keepout)]
    rows = [row.getName() for row in block.getRows() if overlap(row.getBBox(), keepout)]
    shapes = []
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia() and wire.getTechLayer().getName() in wanted and overlap(wire, keepout):
                    shapes.append(net.getName())
    passed = (abs(share - float(config["KEEPOUT_SHARE"])) <= 0.005 and abs(aspect - die.dx() / die.dy()) <= 0.02
              and wanted <= layers and not cells and not rows and not shapes)
    check("keep-out", passed, f"{share * 100:.2f}% of the die, aspect {aspect:.3f}, routing blocked on {' '.join(sorted(layers))}, "
          f"{len(cells)} cells, {len(rows)} rows and {len(shapes)} grid shapes inside")


def check_utilization(block, floorplan, config, micron):
    plan, whole = utilization(floorplan, micron)
    target = float(config["UTILIZATION"])
    check("utilization", abs(plan - target) <= 0.01,
          f"{plan * 100:.1f}% of the core less the keep-out at the floorplan ({whole * 100:.1f}% of the whole core)")
    plan, whole = utilization(block, micron)
    print(f"      placed: {plan * 100:.1f}% of the core less the keep-out, {whole * 100:.1f}% of the whole core")


def check_pins(block, micron):
    die = block.getDieArea()
    keepout = keepout_box(block)
    wrong = []
    for bterm in block.getBTerms():
        name = port_name(bterm)
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            wrong.append(f"{name} unplaced")
            continue
        box = boxes[0]
        if name.startswith(WEST):
            side = box.xMin() == die.xMin()
        elif name.startswith(EAST):
            side = box.xMax() == die.xMax() and (keepout is None or box.yMax() <= keepout.yMin())
        elif name.startswith(SOUTH):
            side = box.yMin() == die.yMin()
        else:
            side = False
        if not side:
            wrong.append(f"{name} at ({box.xMin() / micron:.2f}, {box.yMin() / micron:.2f})")
    check("pins", not wrong, "west, east below the keep-out and south sides" + (": " + ", ".join(wrong[:5]) if wrong else ""))


def check_macros(block, config, micron):
    core = block.getCoreArea()
    channel = float(config["MACRO_CHANNEL"]) * micron
    halo = float(config["MACRO_HALO"]) * micron
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    problems = []
    for inst in macros:
        box = inst.getBBox()
        orient = inst.getOrient()
        if orient not in ("R0", "MY"):
            problems.append(f"{inst.getName()} is {orient}")
            continue
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{inst.getName()} is not fixed")
        # the kit's pins are on the left edge, which MY turns east
        pins_east = orient == "MY"
        if box.xMin() < core.xMin() or box.xMax() > core.xMax() or box.yMin() < core.yMin() or box.yMax() > core.yMax():
            problems.append(f"{inst.getName()} leaves the core")
        if (pins_east and core.xMax() - box.xMax() < channel) or (not pins_east and box.xMin() - core.xMin() < channel):
            problems.append(f"{inst.getName()} has its pins against the core edge")
        for other in macros:
            if other is inst:
                continue
            near = other.getBBox()
            vertical = min(box.yMax(), near.yMax()) - max(box.yMin(), near.yMin()) > 0
            if vertical and pins_east and near.xMin() >= box.xMax() and near.xMin() - box.xMax() < channel:
                problems.append(f"{inst.getName()} has {other.getName()} within the pin channel")
            if vertical and not pins_east and near.xMax() <= box.xMin() and box.xMin() - near.xMax() < channel:
                problems.append(f"{inst.getName()} has {other.getName()} within the pin channel")
            gap_x = max(near.xMin() - box.xMax(), box.xMin() - near.xMax())
            gap_y = max(near.yMin() - box.yMax(), box.yMin() - near.yMax())
            if max(gap_x, gap_y) < halo:
                problems.append(f"{inst.getName()} is within the halo of {other.getName()}")
    # each signal pin of a macro lies on a track of its layer, or the detailed router has no way in
    tech = block.getDataBase().getTech()
    tracks = {}
    off_grid = 0
    for inst in macros:
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            for mpin in iterm.getMTerm().getMPins():
                layer = mpin.getGeometry()[0].getTechLayer()
                if layer.getName() not in tracks:
                    grid = block.findTrackGrid(layer)
                    if grid is None:
                        raise RuntimeError(f"no tracks on {layer.getName()}")
                    horizontal = layer.getDirection() == "HORIZONTAL"
                    tracks[layer.getName()] = (horizontal, set(grid.getGridY() if horizontal else grid.getGridX()))
                horizontal, lines = tracks[layer.getName()]
                box = iterm.getBBox()
                centre = (box.yMin() + box.yMax()) // 2 if horizontal else (box.xMin() + box.xMax()) // 2
                if centre not in lines:
                    off_grid += 1
                break
    if off_grid:
        problems.append(f"{off_grid} macro pins lie off the tracks of their layer")
    check("macros", len(macros) == 22 and not problems,
          f"{len(macros)} macros, R0 or MY with {config['MACRO_CHANNEL']} um pin channels and {config['MACRO_HALO']} um halos"
          + (": " + "; ".join(problems[:4]) if problems else ""))


def check_layers(db, block):
    allowed = [f"M{level}" for level in range(1, 8)]
    layers = [layer.getName() for layer in db.getTech().getLayers() if layer.getType() == "ROUTING"]
    shapes = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    via = wire.getTechVia() or wire.getBlockVia()
                    shapes.add(via.getTopLayer().getName())
                else:
                    shapes.add(wire.getTechLayer().getName())
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                shapes.add(box.getTechLayer().getName())
    extra = [name for name in layers if name not in allowed] + sorted(name for name in shapes if re.match(r"(M8|M9|V7|V8|V9|Pad)$", name))
    pins = {box.getTechLayer().getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
            for pin in bterm.getBPins() for box in pin.getBoxes()}
    check("layers", not extra and pins <= set(allowed[1:]),
          f"routing layers {' '.join(layers)}, signal pins on {' '.join(sorted(pins))}" + (f", found {' '.join(extra)}" if extra else ""))


def is_buffer(inst):
    return inst.getMaster().getName().startswith("BUF")


def buffered_nets(net):
    # a net and every net behind the buffers that repair put on it
    found = [net]
    for current in found:
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and is_buffer(inst):
                output = inst.findITerm("Y").getNet()
                if output is not None and output not in found:
                    found.append(output)
    return found


def driving_net(net):
    # the net ahead of the buffers that drive a net
    while net is not None:
        driver = net.getFirstOutput()
        if driver is None or not is_buffer(driver.getInst()):
            return net
        net = driver.getInst().findITerm("A").getNet()
    return net


def check_scan(block, config, stitched_required):
    ports = {port_name(bterm): bterm for bterm in block.getBTerms()}
    chains = int(config["SCAN_CHAINS"])
    have = (all(f"scan_in[{index}]" in ports for index in range(chains)) and all(f"scan_out[{index}]" in ports for index in range(chains))
            and "scan_en" in ports and len([name for name in ports if name.startswith("scan_in[")]) == chains)
    enable = buffered_nets(ports["scan_en"].getNet()) if "scan_en" in ports else []
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
    off = [inst.getName() for inst in flops if inst.findITerm("SE").getNet() not in enable]
    gates = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG") and inst.findITerm("SE").getNet() not in enable]

    # follow each chain from its input port to its output port
    reached = set()
    lengths = []
    broken = []
    for index in range(chains if have else 0):
        net = ports[f"scan_in[{index}]"].getNet()
        length = 0
        while net is not None:
            following = [iterm.getInst() for branch in buffered_nets(net) for iterm in branch.getITerms() if iterm.getMTerm().getName() == "SI"]
            if len(following) != 1:
                break
            flop = following[0]
            if flop.getName() in reached:
                broken.append(f"chain {index} loops")
                break
            reached.add(flop.getName())
            length += 1
            net = flop.findITerm("QN").getNet()
        lengths.append(length)
        out = ports[f"scan_out[{index}]"].getNet()
        if not (out is not None and driving_net(out) == net) and length:
            broken.append(f"chain {index} does not reach scan_out[{index}]")
    stitched = sum(lengths) > 0
    missing = len(flops) - len(reached) if stitched else 0
    passed = have and not off and not gates and len(plain) <= 4 and not broken and missing == 0
    if stitched_required and (not stitched or min(lengths, default=0) == 0):
        passed = False
        broken.append("a chain is not stitched on a database that must have them")
    detail = (f"{chains} scan_in, {chains} scan_out and scan_en {'present' if have else 'missing'}, {len(flops)} scan flops, "
              f"{len(plain)} plain flops (synchronizers), {len(off)} flops and {len(gates)} clock gates off scan_en, ")
    detail += f"chains of {min(lengths)} to {max(lengths)} flops" if stitched else "chains not stitched yet"
    if broken or missing:
        detail += f", {missing} flops outside the chains, " + "; ".join(broken[:3])
    check("scan", passed, detail)


def track_share(block, layer_name, micron):
    layer = block.getDataBase().getTech().findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    core = block.getCoreArea()
    vertical = layer.getDirection() == "VERTICAL"
    positions = (grid.getGridX() if vertical else grid.getGridY())
    low, high = (core.xMin(), core.xMax()) if vertical else (core.yMin(), core.yMax())
    tracks = [position for position in positions if low <= position <= high]
    spacing = 0.072 * micron
    half_wire = layer.getWidth() / 2
    straps = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia() or wire.getTechLayer().getName() != layer_name:
                    continue
                if vertical and wire.getDY() > wire.getDX():
                    straps.append((wire.xMin(), wire.xMax()))
                elif not vertical and wire.getDX() > wire.getDY():
                    straps.append((wire.yMin(), wire.yMax()))
    straps = sorted(set(straps))
    blocked = sum(1 for track in tracks if any(start - spacing - half_wire < track < end + spacing + half_wire for start, end in straps))
    return blocked / len(tracks) if tracks else 0.0, len(straps)


def check_grid(block, config, micron):
    shares = {layer: track_share(block, layer, micron) for layer in ("M7", "M6", "M5")}
    passed = shares["M7"][0] <= float(config["M7_SHARE_MAX"]) and shares["M6"][0] <= float(config["M6_SHARE_MAX"]) and shares["M7"][1] > 0
    check("grid", passed, ", ".join(f"{layer} {share * 100:.1f}% of tracks in {count} straps" for layer, (share, count) in shares.items()))


def check_sources(block, micron, sources):
    listed = tomllib.loads(Path(sources).read_text()).get("power", {}).get("sources", {})
    problems = []
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        straps = {}
        for swire in net.getSWires() if net else []:
            for wire in swire.getWires():
                if not wire.isVia() and wire.getTechLayer().getName() == "M7":
                    x = round((wire.xMin() + wire.xMax()) / 2 / micron, 3)
                    inset = wire.getDX() / 2
                    straps[x] = ((wire.yMin() + inset) / micron, (wire.yMax() - inset) / micron)
        points = {}
        for layer, x, y in listed.get(name, []):
            if layer != "M7" or round(x, 3) not in straps:
                problems.append(f"{name}: ({x}, {y}) is on no M7 strap")
                continue
            points.setdefault(round(x, 3), []).append(y)
        if not straps:
            problems.append(f"{name}: no M7 straps")
        for x, (low, high) in straps.items():
            ys = sorted(points.get(x, []))
            if not ys or abs(ys[0] - low) > 0.01 or abs(ys[-1] - high) > 0.01:
                problems.append(f"{name}: strap at x {x} is not fed at both ends")
            elif len(ys) != 2:
                problems.append(f"{name}: strap at x {x} has {len(ys) - 2} feed points between its ends")
    detail = "sign-off feeds every M7 strap at its north and south ends only"
    check("sources", not problems, detail + (": " + "; ".join(problems[:3]) + (f" and {len(problems) - 3} more" if len(problems) > 3 else "") if problems else ""))


def check_flavours(block, config):
    cells = [inst.getMaster().getName() for inst in logic_cells(block)]
    slvt = sum(1 for name in cells if name.endswith("_SL"))
    share = slvt / len(cells) if cells else 0.0
    check("flavours", share <= float(config["SLVT_SHARE_MAX"]), f"{slvt} of {len(cells)} cells SLVT ({share * 100:.1f}%)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="placed .odb, or a .def")
    parser.add_argument("--floorplan", help="the floorplan's .odb, for utilization at the floorplan")
    parser.add_argument("--stitched", action="store_true", help="every chain must be stitched, as on the final database")
    parser.add_argument("--sources", default="signoff/blackbuck_cmd.toml", help="the sign-off configuration whose power.sources are checked")
    arguments = parser.parse_args(sys.argv[1:] if sys.argv[0].endswith(".py") else sys.argv)
    config = settings()
    try:
        db, block = load(arguments.database, config)
        floorplan = load(arguments.floorplan, config)[1] if arguments.floorplan else block
        micron = block.getDbUnitsPerMicron()
        check_outline(block, config, micron)
        check_keepout(block, config, micron)
        check_utilization(block, floorplan, config, micron)
        check_pins(block, micron)
        check_macros(block, config, micron)
        check_layers(db, block)
        check_scan(block, config, arguments.stitched)
        check_grid(block, config, micron)
        check_sources(block, micron, arguments.sources)
        check_flavours(block, config)
    except Exception as error:
        check("run", False, f"the check could not run: {error!r}")
    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()

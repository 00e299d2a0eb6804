#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


# abstract

def cut(box, hole):
    x0, y0, x1, y1 = box
    h0, h1 = max(x0, hole[0]), min(x1, hole[2])
    v0, v1 = max(y0, hole[1]), min(y1, hole[3])
    if h0 >= h1 or v0 >= v1:
        return [box]
    pieces = [(x0, y0, x1, v0), (x0, v1, x1, y1), (x0, v0, h0, v1), (h1, v0, x1, v1)]
    return [piece for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1]]


def finish_abstract(args):
    hole = tuple(float(value) for value in args.keepout.read_text().split())
    if len(hole) != 4:
        sys.exit(f"finish_views: {args.keepout} holds no single box")
    lines = args.bloated.read_text().splitlines()
    in_obs = False
    order = []
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["END"]:
            in_obs = False
        elif in_obs and words[:1] == ["LAYER"]:
            order.append(words[1])
    missing = [layer for layer in args.layers if layer not in order]
    if missing:
        sys.exit(f"finish_views: the abstract has no obstruction on {', '.join(missing)}")

    # the block has no cells and no shapes below the highest keep-out layer there, so every
    # obstruction layer up to it is opened, the implants included
    opened = set(order[:max(order.index(layer) for layer in args.layers) + 1])
    written = []
    in_obs = False
    layer = None
    for line in lines:
        words = line.replace(";", " ; ").split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["END"]:
            in_obs = False
        elif in_obs and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_obs and words[:1] == ["RECT"] and layer in opened:
            if words[1] == "MASK":
                sys.exit(f"finish_views: masked obstruction on {layer}")
            box = tuple(float(value) for value in words[1:5])
            indent = line[:len(line) - len(line.lstrip())]
            written += [f"{indent}RECT  {' '.join(number(value) for value in piece)} ;" for piece in cut(box, hole)]
            continue
        written.append(line)
    args.out.write_text("\n".join(written) + "\n")
    print(f"finish_views: {args.out.name} with the keep-out {' '.join(number(v) for v in hole)} open on "
          f"{', '.join(layer for layer in order if layer in opened)}")


# timing models

def kit_header(path):
    text = path.read_text(errors="replace")
    header = text[:text.index("cell (")] if "cell (" in text else text
    maps = re.findall(r"^\s*(voltage_map\s*\([^)]*\)\s*;)", header, re.M)
    conditions = re.search(r"^\s*(operating_conditions\s*\(\s*(\w+)\s*\)\s*\{.*?\})", header, re.M | re.S)
    default = re.search(r"^\s*default_operating_conditions\s*:\s*(\w+)\s*;", header, re.M)
    if not maps or not conditions or not default or default.group(1) != conditions.group(2):
        sys.exit(f"finish_views: {path} names no single voltage map and default operating conditions")
    body = [line.strip() for line in conditions.group(1).splitlines()]
    group = ["  " + body[0]] + ["    " + line for line in body[1:-1]] + ["  " + body[-1]]
    return ["  " + line for line in maps] + group + [f"  default_operating_conditions : {default.group(1)};"]


def read_arcs(path):
    late, early, checks = {}, {}, {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "CHECK":
            port, rf, kind, clock, edge, value = fields[2:8]
            key = (port, clock, f"{kind}_{edge}", rf)
            checks[key] = max(checks.get(key, float("-inf")), float(value))
        elif fields[0] == "OUTPUT":
            port, rf, side, clock, edge, value = fields[2:8]
            key = (port, clock, f"{edge}_edge", rf)
            if side == "max":
                late[key] = max(late.get(key, float("-inf")), float(value))
            else:
                early[key] = min(early.get(key, float("inf")), float(value))
    return checks, late, early


# the whole design's cell derates and the output load of the constraints
def constraints(path):
    text = path.read_text()
    derates = {}
    for match in re.finditer(r"^\s*set_timing_derate\s+-(early|late)\s+-cell_delay\s+([\d.]+)\s*$", text, re.M):
        derates[match.group(1)] = float(match.group(2))
    loads = re.findall(r"^\s*set_load\s+(?:-pin_load\s+)?([\d.]+)\s+\[all_outputs\]", text, re.M)
    if set(derates) != {"early", "late"} or len(loads) != 1:
        sys.exit(f"finish_views: {path} needs an early and a late cell derate and one load on all outputs")
    return derates, float(loads[0])


def values_of(line):
    return [float(value) for value in re.search(r'values\("([^"]*)"\)', line).group(1).split(",")]


def interpolate(axis, values, load):
    index = 1
    while index < len(axis) - 1 and load > axis[index]:
        index += 1
    low, high = axis[index - 1], axis[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (load - low) / (high - low)


def finish_models(args):
    checks, late, early = read_arcs(args.arcs)
    derates, load = constraints(args.sdc)
    header = kit_header(args.kit)
    plain = args.plain.read_text().splitlines()
    if not checks or not late or not early:
        sys.exit(f"finish_views: {args.arcs} lacks input checks or output arrivals")

    # first pass: the model's own arcs, for the shift of the few that the layout gives no figure
    pin = related = kind = None
    axis = None
    own = {}
    for line in plain:
        words = line.strip()
        if match := re.match(r'pin\("([^"]+)"\)', words):
            pin = match.group(1)
        elif match := re.match(r'related_pin\s*:\s*"([^"]+)"', words):
            related = match.group(1)
        elif match := re.match(r"timing_type\s*:\s*(\w+)", words):
            kind = match.group(1)
        elif match := re.match(r"(rise|fall)_constraint|cell_(rise|fall)", words):
            table = match.group(1) or match.group(2)
        elif words.startswith("index_1"):
            axis = values_of(words.replace("index_1", "values"))
        elif words.startswith("values") and kind and kind.startswith(("setup", "hold")):
            own[(pin, related, kind, table)] = values_of(words)[0]
    shifts = {"setup": [], "hold": []}
    for key, value in own.items():
        if key in checks:
            shifts[key[2].split("_")[0]].append(checks[key] - value)
    if not shifts["setup"] or not shifts["hold"]:
        sys.exit(f"finish_views: no setup or no hold arc of {args.plain} is in {args.arcs}")
    largest = {side: max(values) for side, values in shifts.items()}

    results = {}
    unmeasured = set()
    for variant in ("late", "early"):
        written = []
        pin = related = kind = table = None
        supply = None
        for line in plain:
            words = line.strip()
            indent = line[:len(line) - len(line.lstrip())]
            if supply is not None:
                if words == "}":
                    kind_of = "primary_power" if supply == "VDD" else "primary_ground"
                    written += [f'{indent}pg_pin("{supply}") {{', f"{indent}  pg_type : {kind_of};",
                                f'{indent}  voltage_name : "{supply}";', f"{indent}}}"]
                    supply = None
                continue
            if match := re.match(r"library\s*\((\w+)\)", words):
                name = match.group(1) + ("_early" if variant == "early" else "")
                written.append(f"library ({name}) {{")
                continue
            if match := re.match(r'pin\("([^"]+)"\)', words):
                pin = match.group(1)
                if pin in args.supply:
                    supply = pin
                    continue
            elif match := re.match(r'related_pin\s*:\s*"([^"]+)"', words):
                related = match.group(1)
            elif match := re.match(r"timing_type\s*:\s*(\w+)", words):
                kind = match.group(1)
            elif match := re.match(r"(rise|fall)_constraint|cell_(rise|fall)|(rise|fall)_transition", words):
                table = match.group(1) or match.group(2) or "slew"
            elif words.startswith("index_1"):
                axis = values_of(words.replace("index_1", "values"))
            elif words.startswith("values") and table != "slew":
                old = values_of(words)
                new = None
                key = (pin, related, kind, table)
                if kind in ("max_clock_tree_path", "min_clock_tree_path"):
                    # the tree holds buffers, gates and wires only, so the cell derate covers all of it
                    new = [value * derates["late" if kind.startswith("max") else "early"] for value in old]
                elif kind.startswith(("setup", "hold")):
                    new = [checks[key]] if key in checks else [old[0] + largest[kind.split("_")[0]]]
                    if key not in checks:
                        unmeasured.add(key)
                elif kind.endswith("_edge"):
                    arrivals = late if variant == "late" else early
                    if key not in arrivals:
                        sys.exit(f"finish_views: no {variant} arrival at {pin} {table} from {related}")
                    # the arrival at the chip's load, with the cell derate on the part that the load adds
                    at_load = interpolate(axis, old, load)
                    new = [arrivals[key] + derates[variant] * (value - at_load) for value in old]
                else:
                    sys.exit(f"finish_views: no rule for the {kind} arc of {pin}")
                written.append(f'{indent}values("{",".join(f"{value:.5f}" for value in new)}");')
                continue
            written.append(line)
            if words.startswith("nom_voltage"):
                written += header
        results[variant] = "\n".join(written) + "\n"
    args.late.write_text(results["late"])
    args.early.write_text(results["early"])
    print(f"finish_views: {args.late.name} and {args.early.name} with derates {derates['late']} and "
          f"{derates['early']}, {len(checks)} input checks and {len(late)} output arcs from the layout")
    for key in sorted(unmeasured):
        print(f"finish_views: {key[0]} {key[2]} {key[3]} to {key[1]} has no check in the layout and takes "
              f"the largest {key[2].split('_')[0]} shift, {largest[key[2].split('_')[0]]:+.1f} ps")


def main():
    parser = argparse.ArgumentParser(description="finish the hand-off abstract and timing models")
    commands = parser.add_subparsers(dest="command", required=True)
    abstract = commands.add_parser("abstract")
    abstract.add_argument("bloated", type=Path)
    abstract.add_argument("keepout", type=Path)
    abstract.add_argument("out", type=Path)
    abstract.add_argument("--layers", nargs="+", required=True)
    models = commands.add_parser("models")
    models.add_argument("plain", type=Path)
    models.add_argument("arcs", type=Path)
    models.add_argument("sdc", type=Path)
    models.add_argument("kit", type=Path)
    models.add_argument("late", type=Path)
    models.add_argument("early", type=Path)
    models.add_argument("--supply", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()
    if args.command == "abstract":
        finish_abstract(args)
    else:
        finish_models(args)


if __name__ == "__main__":
    main()

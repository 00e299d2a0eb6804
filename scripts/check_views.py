#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CLOCKS = ("clk", "clk_reg")
CORNERS = ("slow", "fast")
# each corner's derated model and its early twin
LIBRARIES = ("slow", "fast", "slow_early", "fast_early")
GROUPS = ("files", "ports", "lef", "liberty", "timing")
ABOVE_STACK = ("M8", "M9", "V7", "V8", "Pad")
SETTINGS = ("DESIGN_NAME", "TECH_LEF", "SLOW_LIBS", "FAST_LIBS", "MACRO_LIBS", "PIN_LAYER_SIDE", "PIN_LAYER_SOUTH",
            "KEEPOUT_LAYERS")

# sampled ports of each interface group
INPUT_GROUPS = ("desc_", "luma_", "orig_", "coef_ready", "rec_ready", "dec_ready", "s_axi_", "scan_in")
OUTPUT_GROUPS = ("coef_", "rec_", "dec_", "luma_ready", "orig_ready", "desc_ready", "s_axi_", "scan_out")

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name:<28} {detail}", flush=True)


def listed(items, count=4):
    items = sorted(items)
    text = ", ".join(items[:count])
    return text + (f" and {len(items) - count} more" if len(items) > count else "")


# the model and the layout come from the same database, parasitics and libraries, so only the
# model's own construction can part them: 1% of the arc, and 1 ps where an arc is near zero
def tolerance(value):
    return max(1.0, 0.01 * abs(value))


def flow_settings():
    if all(name in os.environ for name in SETTINGS):
        return {name: os.environ[name] for name in SETTINGS}
    rule = "show: ; @printf '%s\\n' " + " ".join(f"'{name}=$({name})'" for name in SETTINGS)
    shown = subprocess.run(["make", "-s", "--no-print-directory", "-f", "flow/config.mk", "--eval", rule, "show"],
                           cwd=ROOT, capture_output=True, text=True, check=True).stdout
    return dict(line.split("=", 1) for line in shown.splitlines() if "=" in line)


def run_tool(command, script, log):
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as out:
        done = subprocess.run(command + [str(script)], cwd=ROOT, stdout=out, stderr=subprocess.STDOUT)
    text = log.read_text(errors="replace")
    errors = [line for line in text.splitlines() if line.startswith(("[ERROR", "Error"))]
    if done.returncode != 0 and not errors:
        errors = [f"exit status {done.returncode}"]
    return text, errors


class ParseError(Exception):
    pass


def line_of(text, position):
    return text.count("\n", 0, position) + 1


# netlist: the top module's header and declarations, up to its first instance
def read_netlist(path, top):
    text = path.read_text(errors="replace")
    header = re.search(rf"^\s*module\s+{re.escape(top)}\s*\((.*?)\)\s*;", text, re.M | re.S)
    if not header:
        raise ParseError(f"no module {top}")
    listed_names = [name.strip() for name in header.group(1).split(",") if name.strip()]
    ports = {}
    for statement in re.finditer(r"([^;]*);", text[header.end():]):
        body = re.sub(r"//[^\n]*|/\*.*?\*/", " ", statement.group(1), flags=re.S).strip()
        words = body.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            match = re.fullmatch(r"(input|output|inout)\s*(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)", body, re.S)
            if not match:
                raise ParseError(f"line {line_of(text, header.end() + statement.end())}: {body[:60]}")
            bus = (int(match.group(2)), int(match.group(3))) if match.group(2) else None
            for name in match.group(4).split(","):
                if not re.fullmatch(r"[A-Za-z_][\w$]*|\\\S+", name.strip()):
                    raise ParseError(f"line {line_of(text, header.end() + statement.end())}: {body[:60]!r}")
                ports[name.strip()] = (match.group(1), bus)
        elif words[0] == "wire":
            continue
        elif words[0] in ("assign", "endmodule") or re.match(r"[\\\w$.\[\]]+\s+[\\\w$.\[\]]+\s*\(", body):
            break
        else:
            raise ParseError(f"line {line_of(text, header.end() + statement.end())}: {body[:60]}")
    undeclared = set(listed_names) - set(ports)
    unlisted = set(ports) - set(listed_names)
    if undeclared or unlisted:
        raise ParseError(f"header and declarations differ: {listed(undeclared | unlisted)}")
    bits, buses = {}, {}
    for name, (direction, bus) in ports.items():
        if bus:
            buses[name] = bus
            low, high = sorted(bus)
            for index in range(low, high + 1):
                bits[f"{name}[{index}]"] = direction
        else:
            bits[name] = direction
    return bits, buses


# abstract: one statement a line, as write_abstract_lef writes it
def read_lef(path):
    macro = {"pins": {}, "obs": [], "origin": (0.0, 0.0)}
    context = ["top"]
    pin = None
    layer = None
    for number, raw in enumerate(path.read_text(errors="replace").splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.replace(";", " ; ").split()
        keyword, where = words[0], context[-1]
        if keyword == "END":
            if where == "top" and words[1:] == ["LIBRARY"]:
                continue
            context.pop()
            if where in ("port", "obs"):
                layer = None
            if not context:
                raise ParseError(f"line {number}: END without a group")
            continue
        if where == "top" and keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            continue
        if where == "top" and keyword == "UNITS":
            context.append("units")
        elif where == "units" and keyword == "DATABASE":
            continue
        elif where == "top" and keyword == "MACRO":
            if "name" in macro:
                raise ParseError(f"line {number}: a second macro")
            macro["name"] = words[1]
            context.append("macro")
        elif where == "macro" and keyword in ("FOREIGN", "CLASS", "SYMMETRY", "SITE"):
            macro[keyword.lower()] = words[1:-1]
        elif where == "macro" and keyword == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif where == "macro" and keyword == "SIZE" and words[2] == "BY":
            macro["size"] = (float(words[1]), float(words[3]))
        elif where == "macro" and keyword == "PIN":
            pin = macro["pins"].setdefault(words[1], {"direction": None, "use": "SIGNAL", "shapes": []})
            context.append("pin")
        elif where == "macro" and keyword == "OBS":
            context.append("obs")
        elif where == "pin" and keyword in ("DIRECTION", "USE", "SHAPE"):
            pin[keyword.lower()] = words[1]
        elif where == "pin" and keyword.startswith("ANTENNA"):
            continue
        elif where == "pin" and keyword == "PORT":
            context.append("port")
        elif where in ("port", "obs") and keyword == "LAYER":
            layer = words[1]
        elif where in ("port", "obs") and keyword == "RECT" and layer:
            values = [word for word in words[1:] if word != ";"]
            if values[0] == "MASK":
                values = values[2:]
            box = tuple(float(value) for value in values[:4])
            (pin["shapes"] if where == "port" else macro["obs"]).append((layer, box))
        else:
            raise ParseError(f"line {number}: {line[:60]}")
    if context != ["top"] or "size" not in macro:
        raise ParseError("the file ends inside a group or has no macro")
    return macro


# liberty: groups, simple and complex attributes
TOKEN = re.compile(r'(\n)|[ \t\r]+|\\\n|/\*.*?\*/|("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"]+)', re.S)


def liberty_tokens(text):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ParseError(f"line {line}: unreadable text {text[position:position + 20]!r}")
        if match.group(1):
            tokens.append(("nl", "\n", line))
        elif match.group(2):
            tokens.append(("word", match.group(2)[1:-1], line))
        elif match.group(3):
            tokens.append((match.group(3), match.group(3), line))
        elif match.group(4):
            tokens.append(("word", match.group(4), line))
        line += match.group(0).count("\n")
        position = match.end()
    return tokens


def liberty_group(tokens, start, kind, args):
    group = {"kind": kind, "args": args, "attrs": {}, "complex": [], "groups": []}
    index = start
    while True:
        while index < len(tokens) and tokens[index][0] in ("nl", ";"):
            index += 1
        if index >= len(tokens):
            if kind is None:
                return group, index
            raise ParseError(f"group {kind} is not closed")
        token, text, line = tokens[index]
        if token == "}":
            if kind is None:
                raise ParseError(f"line {line}: unexpected }}")
            return group, index + 1
        if token != "word":
            raise ParseError(f"line {line}: unexpected {text}")
        following = tokens[index + 1][0] if index + 1 < len(tokens) else None
        if following == ":":
            index += 2
            value = []
            while index < len(tokens) and tokens[index][0] not in ("nl", ";"):
                value.append(tokens[index][1])
                index += 1
            if not value:
                raise ParseError(f"line {line}: {text} has no value")
            group["attrs"][text] = " ".join(value)
        elif following == "(":
            index += 2
            values = []
            while index < len(tokens) and tokens[index][0] != ")":
                if tokens[index][0] not in ("nl", ","):
                    values.append(tokens[index][1])
                index += 1
            if index >= len(tokens):
                raise ParseError(f"line {line}: {text} is not closed")
            index += 1
            while index < len(tokens) and tokens[index][0] == "nl":
                index += 1
            if index < len(tokens) and tokens[index][0] == "{":
                child, index = liberty_group(tokens, index + 1, text, values)
                group["groups"].append(child)
            else:
                group["complex"].append((text, values))
        else:
            raise ParseError(f"line {line}: {text} is neither an attribute nor a group")


def read_liberty(path):
    return read_liberty_text(path.read_text(errors="replace"))


def read_liberty_text(text):
    top, _ = liberty_group(liberty_tokens(text), 0, None, [])
    libraries = [group for group in top["groups"] if group["kind"] == "library"]
    if len(libraries) != 1:
        raise ParseError("not exactly one library group")
    return libraries[0]


def subgroups(group, kind):
    return [child for child in group["groups"] if child["kind"] == kind]


def numbers(values):
    return [float(number) for value in values for number in value.split(",") if number.strip()]


def liberty_cell(library, name):
    cells = [cell for cell in subgroups(library, "cell") if cell["args"] == [name]]
    if len(cells) != 1:
        raise ParseError(f"no single cell {name}")
    return cells[0]


def liberty_ports(library, cell):
    types = {group["args"][0]: group["attrs"] for group in subgroups(library, "type")}
    bits, buses, pins = {}, {}, {}
    for pin in subgroups(cell, "pin"):
        bits[pin["args"][0]] = pin["attrs"].get("direction")
        pins[pin["args"][0]] = pin
    for bus in subgroups(cell, "bus"):
        name = bus["args"][0]
        kind = types.get(bus["attrs"].get("bus_type"))
        if not kind:
            raise ParseError(f"bus {name} has no type")
        buses[name] = (int(kind["bit_from"]), int(kind["bit_to"]))
        low, high = sorted(buses[name])
        members = {pin["args"][0]: pin for pin in subgroups(bus, "pin")}
        expected = {f"{name}[{index}]" for index in range(low, high + 1)}
        if set(members) != expected:
            raise ParseError(f"bus {name} members differ from its type: {listed(set(members) ^ expected)}")
        for member, pin in members.items():
            bits[member] = pin["attrs"].get("direction", bus["attrs"].get("direction"))
            pins[member] = pin
    return bits, buses, pins


def compare_ports(name, reference, bits, buses=None, reference_buses=None, supply=()):
    missing = set(reference) - set(bits)
    extra = set(bits) - set(reference)
    turned = {bit for bit in set(reference) & set(bits) if (bits[bit] or "").lower() != reference[bit].lower()}
    ranges = set()
    if buses is not None:
        ranges = {bus for bus in set(buses) | set(reference_buses) if buses.get(bus) != reference_buses.get(bus)}
    faults = []
    if missing:
        faults.append(f"missing {listed(missing)}")
    if extra:
        powered = sorted(extra & set(supply))
        faults.append(f"extra {listed(extra)}" + (f" ({', '.join(powered)} as signal pins)" if powered else ""))
    if turned:
        faults.append(f"direction of {listed(turned)}")
    if ranges:
        faults.append("bus range of " + listed(f"{bus} {buses.get(bus)} against {reference_buses.get(bus)}" for bus in ranges))
    check(f"ports {name}", not faults,
          "; ".join(faults) if faults else f"{len(bits)} ports agree with the layout's terminals")


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


LAYOUT_TCL = """\
set layout {LAYOUT}
if {[string match *.def $layout]} {
  read_lef {TECH_LEF}
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
set die [$block getDieArea]
puts "UNIT\\t[$block getDbUnitsPerMicron]"
puts "DIE\\t[$die xMin]\\t[$die yMin]\\t[$die xMax]\\t[$die yMax]"
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  puts "TERM\\t$name\\t[$bterm getIoType]\\t[$bterm getSigType]"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts "PINBOX\\t$name\\t[[$box getTechLayer] getName]\\t[$box xMin]\\t[$box yMin]\\t[$box xMax]\\t[$box yMax]"
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts "BLOCKAGE\\t[$box xMin]\\t[$box yMin]\\t[$box xMax]\\t[$box yMax]"
}
"""


def read_layout(layout, settings, work):
    script = work / "layout.tcl"
    script.write_text(LAYOUT_TCL.replace("{LAYOUT}", str(Path(layout).resolve())).replace("{TECH_LEF}", settings["TECH_LEF"]))
    text, errors = run_tool(["openroad", "-no_init", "-no_splash", "-threads", "3", "-exit"], script, work / "layout.log")
    if errors:
        raise ParseError(f"openroad: {errors[0]}")
    layout = {"terms": {}, "boxes": {}, "blockages": []}
    unit = None
    for line in text.splitlines():
        fields = line.split("\t")
        if fields[0] == "UNIT":
            unit = float(fields[1])
        elif fields[0] == "DIE":
            layout["die"] = tuple(float(value) / unit for value in fields[1:5])
        elif fields[0] == "TERM":
            layout["terms"][fields[1].replace("\\", "")] = (fields[2], fields[3])
        elif fields[0] == "PINBOX":
            layout["boxes"].setdefault(fields[1].replace("\\", ""), []).append(
                (fields[2], tuple(float(value) / unit for value in fields[3:7])))
        elif fields[0] == "BLOCKAGE":
            layout["blockages"].append(tuple(float(value) / unit for value in fields[1:5]))
    if "die" not in layout or not layout["terms"]:
        raise ParseError("openroad gave no die or no terminals")
    return layout


def check_files(views):
    for name, path in views.items():
        if not path.is_file():
            check(f"file {path.name}", False, "missing")
            continue
        size = path.stat().st_size
        detail = f"{size:,} bytes"
        passed = size > 0
        if passed and name == "gds":
            with open(path, "rb") as stream:
                passed = stream.read(4) == b"\x00\x06\x00\x02"
            detail += "" if passed else ", no GDSII header record"
        check(f"file {path.name}", passed, detail if size else "empty")


def parsed(name, reader, *args):
    try:
        return reader(*args)
    except (OSError, ParseError, ValueError, IndexError, KeyError) as error:
        check(name, False, f"unread: {error}")
        return None


def check_static(views, layout, settings, groups, corners):
    design = settings["DESIGN_NAME"]
    netlist = parsed("read netlist", read_netlist, views["netlist"], design)
    lef = parsed("read lef", read_lef, views["lef"])
    libraries = {corner: parsed(f"read {corner}.lib", read_liberty, views[f"{corner}_lib"]) for corner in corners}

    terminals = {}
    if layout:
        terminals = {name: io.lower() for name, (io, use) in layout["terms"].items() if use not in ("POWER", "GROUND")}
    if "ports" in groups and layout:
        if netlist:
            compare_ports("netlist", terminals, *netlist[:1])
            netlist_buses = netlist[1]
        if lef:
            signal = {name: pin["direction"] for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
            compare_ports("lef", terminals, signal)
        for corner, library in libraries.items():
            if library is None:
                continue
            found = parsed(f"read {corner}.lib", lambda: liberty_ports(library, liberty_cell(library, design)))
            supply = [name for name, (io, use) in layout["terms"].items() if use in ("POWER", "GROUND")]
            if found and netlist:
                compare_ports(f"{corner}.lib", terminals, found[0], found[1], netlist_buses, supply)
            elif found:
                compare_ports(f"{corner}.lib", terminals, found[0], supply=supply)
        if lef:
            supply = {name: pin["use"] for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
            laid = {name: use for name, (io, use) in layout["terms"].items() if use in ("POWER", "GROUND")}
            layers = {layer for name in supply for layer, box in lef["pins"][name]["shapes"]}
            check("ports supply", supply == laid and bool(supply),
                  f"lef {listed(f'{n} {u}' for n, u in supply.items())} on {listed(layers)}, "
                  f"layout {listed(f'{n} {u}' for n, u in laid.items())}")

    if "lef" in groups and lef and layout:
        die = layout["die"]
        width, height = die[2] - die[0], die[3] - die[1]
        size = lef["size"]
        check("lef size", lef["name"] == design and abs(size[0] - width) < 0.0015 and abs(size[1] - height) < 0.0015
              and lef["origin"] == (0.0, 0.0),
              f"macro {lef['name']}, SIZE {size[0]:.3f} BY {size[1]:.3f} at origin {lef['origin'][0]:g} "
              f"{lef['origin'][1]:g}, die {width:.3f} x {height:.3f} um")

        allowed = {settings["PIN_LAYER_SIDE"], settings["PIN_LAYER_SOUTH"]}
        off = {name for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")
               for layer, box in pin["shapes"] if layer not in allowed}
        bare = {name for name, pin in lef["pins"].items() if not pin["shapes"]}
        check("lef pin layers", not off and not bare,
              f"on {listed(off)} outside {' and '.join(sorted(allowed))}" if off else
              f"{listed(bare)} without a shape" if bare else f"every signal pin on {' or '.join(sorted(allowed))}")

        # the abstract must show every pin where the layout has it, or the chip routes to a place that is not there
        moved = set()
        for name, pin in lef["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            laid = sorted((layer, tuple(round(value - origin, 3) for value, origin in zip(box, die[:2] * 2)))
                          for layer, box in layout["boxes"].get(name, []))
            drawn = sorted((layer, tuple(round(value, 3) for value in box)) for layer, box in pin["shapes"])
            if laid != drawn:
                moved.add(name)
        check("lef pin shapes", not moved, f"{listed(moved)} differ from the layout's pins" if moved else
              "every signal pin shape equals the layout's")

        used = sorted({layer for layer, box in lef["obs"]})
        above = [layer for layer in used if layer in ABOVE_STACK]
        check("lef obstructions", not above, f"on {', '.join(above)}" if above else f"on {', '.join(used) or 'no layer'}")

        corners_box = [box for box in layout["blockages"] if abs(box[2] - die[2]) < 1e-3 and abs(box[3] - die[3]) < 1e-3]
        if not corners_box:
            check("lef keep-out", False, "the layout has no blockage at the north-east corner")
        else:
            keepout = tuple(value - origin for value, origin in zip(corners_box[0], die[:2] * 2))
            blocked = settings["KEEPOUT_LAYERS"].split()
            covered = sorted({layer for layer, box in lef["obs"] if layer in blocked and overlap(box, keepout) > 0})
            check("lef keep-out", not covered,
                  f"obstructions on {', '.join(covered)} cover the keep-out "
                  f"({keepout[2] - keepout[0]:.3f} x {keepout[3] - keepout[1]:.3f} um), which the chip must reach on "
                  f"{blocked[0]} to {blocked[-1]}" if covered else
                  f"no obstruction on {blocked[0]} to {blocked[-1]} in the keep-out")
    return libraries, netlist


LIBERTY_TCL = """\
if {[catch {read_liberty {MODEL}} message]} {
  puts "LOAD\\terror\\t$message"
  exit
}
set model [lmap lib [get_libs *] {get_name $lib}]
if {[llength $model] != 1} {
  puts "LOAD\\terror\\tno single library"
  exit
}
puts "LOAD\\tread\\t$model"
foreach clock {CLOCKS} {
  set pin [get_lib_pins -quiet $model/{CELL}/$clock]
  puts "CLOCK\\t$clock\\t[expr {[llength $pin] ? [get_property $pin is_clock] : "none"}]"
}
"""


# the corner as the kit's cells name it, from the header of one of them
def kit_conditions(path):
    text = Path(path).read_text(errors="replace")
    header = text[:text.index("cell (") if "cell (" in text else len(text)]
    library = read_liberty_text(header.rstrip() + "\n}\n")
    conditions = {group["args"][0]: group["attrs"] for group in subgroups(library, "operating_conditions")}
    name = library["attrs"].get("default_operating_conditions")
    return name, conditions.get(name, {})


def check_liberty(views, libraries, layout, settings, names, work):
    design = settings["DESIGN_NAME"]
    check_model_sdc(views["model_sdc"])
    for corner in names:
        library = libraries.get(corner)
        kit = settings[f"{corner.split('_')[0].upper()}_LIBS"].split()[0]
        script = work / f"liberty_{corner}.tcl"
        script.write_text(LIBERTY_TCL.replace("{MODEL}", str(views[f"{corner}_lib"].resolve()))
                          .replace("{CELL}", design).replace("{CLOCKS}", "{" + " ".join(CLOCKS) + "}"))
        text, errors = run_tool(["sta", "-no_init", "-no_splash", "-exit"], script, work / f"liberty_{corner}.log")
        loaded = [line.split("\t") for line in text.splitlines() if line.startswith("LOAD")]
        warnings = sum(1 for line in text.splitlines() if line.startswith("[WARNING"))
        passed = len(loaded) == 1 and loaded[0][1] == "read" and not errors
        check(f"liberty {corner} load", passed,
              f"OpenSTA reads {loaded[0][2]} with {warnings} warnings" if passed else
              f"OpenSTA: {(errors or [' '.join(loaded[0][2:]) if loaded else 'no result'])[0]}")
        if library is None:
            continue

        name, expected = kit_conditions(kit)
        nominal = {key: library["attrs"].get(f"nom_{key}") for key in ("process", "voltage", "temperature")}
        same = all(nominal[key] is not None and abs(float(nominal[key]) - float(expected[key])) < 1e-6
                   for key in ("process", "voltage", "temperature"))
        check(f"liberty {corner} corner", same,
              f"nominal {nominal['voltage']} V, {nominal['temperature']} C against the kit's {name} "
              f"({expected['voltage']} V, {expected['temperature']} C)")

        groups = {group["args"][0]: group["attrs"] for group in subgroups(library, "operating_conditions")}
        default = library["attrs"].get("default_operating_conditions")
        chosen = groups.get(default, {})
        named = bool(chosen) and all(key in chosen and abs(float(chosen[key]) - float(expected[key])) < 1e-6
                                     for key in ("process", "voltage", "temperature"))
        check(f"liberty {corner} conditions", named,
              f"default_operating_conditions {default} ({chosen.get('voltage')} V, {chosen.get('temperature')} C)" if default else
              f"no operating_conditions group and no default_operating_conditions; the kit's cells name {name}")

        # the attribute in the file and OpenSTA's reading of it
        clocks = dict(line.split("\t")[1:3] for line in text.splitlines() if line.startswith("CLOCK"))
        cell = [cell for cell in subgroups(library, "cell") if cell["args"] == [design]]
        wrong = []
        for clock in CLOCKS:
            pins = [pin for pin in subgroups(cell[0], "pin") if pin["args"] == [clock]] if cell else []
            if clocks.get(clock) != "1" or not pins or pins[0]["attrs"].get("clock") != "true":
                wrong.append(clock)
        check(f"liberty {corner} clocks", not wrong,
              f"{', '.join(wrong)} not a clock pin" if wrong else f"{' and '.join(CLOCKS)} are clock pins")
        if cell:
            check_supply(corner, library, cell[0], layout)
        if corner.endswith("_early") and cell and libraries.get(corner.split("_")[0]):
            check_early(corner, libraries[corner.split("_")[0]], cell[0], design)


# the model's supply as pg_pin groups of the layout's supply terminals, on the kit's voltage names
def check_supply(corner, library, cell, layout):
    if layout is None:
        check(f"liberty {corner} supply", False, "no layout to compare")
        return
    kinds = {"POWER": "primary_power", "GROUND": "primary_ground"}
    laid = {name: kinds[use] for name, (io, use) in layout["terms"].items() if use in kinds}
    found = {pin["args"][0]: pin["attrs"].get("pg_type") for pin in subgroups(cell, "pg_pin")}
    voltages = {values[0] for name, values in library["complex"] if name == "voltage_map" and values}
    unnamed = sorted(name for pin in subgroups(cell, "pg_pin") for name in [pin["attrs"].get("voltage_name")]
                     if name not in voltages)
    faults = []
    if found != laid:
        faults.append(f"pg_pin groups {listed(f'{n} {k}' for n, k in found.items()) or 'none'} against the layout's "
                      f"{listed(f'{n} {k}' for n, k in laid.items())}")
    if unnamed:
        faults.append(f"voltage_name {listed(str(name) for name in unnamed)} without a voltage_map")
    check(f"liberty {corner} supply", not faults and bool(found),
          "; ".join(faults) if faults else f"pg_pin groups {listed(f'{n} {k}' for n, k in found.items())}")


# the early twin holds the same arcs as its model, the same checks and latencies, and no arrival later
def check_early(corner, late_library, cell, design):
    try:
        late = liberty_tables(liberty_cell(late_library, design))
    except ParseError as error:
        check(f"liberty {corner} arcs", False, f"unread model: {error}")
        return
    early = liberty_tables(cell)
    faults = []
    if set(early) != set(late):
        faults.append(f"arcs differ from the model's: {listed(' '.join(key) for key in set(early) ^ set(late))}")
    later, changed = set(), set()
    for key in set(early) & set(late):
        if key[2].endswith("_edge"):
            if len(early[key]) != len(late[key]) or any(a > b + 1e-3 for a, b in zip(early[key], late[key])):
                later.add(f"{key[0]} {key[3]}")
        elif early[key] != late[key]:
            changed.add(f"{key[0]} {key[2]} {key[3]}")
    if later:
        faults.append(f"arrivals later than the model's at {listed(later)}")
    if changed:
        faults.append(f"checks or latencies other than the model's at {listed(changed)}")
    check(f"liberty {corner} arcs", not faults,
          "; ".join(faults) if faults else f"{len(early)} tables, no arrival later than the model's")


def liberty_tables(cell):
    tables = {}
    pins = [pin for pin in subgroups(cell, "pin")] + [pin for bus in subgroups(cell, "bus") for pin in subgroups(bus, "pin")]
    for pin in pins:
        for timing in subgroups(pin, "timing"):
            related = timing["attrs"].get("related_pin", "")
            kind = timing["attrs"].get("timing_type", "combinational")
            for table in timing["groups"]:
                if table["kind"].endswith("_transition"):
                    continue
                tables[(pin["args"][0], related, kind, table["kind"])] = numbers(dict(table["complex"]).get("values", []))
    return tables


# the model is built without the port driver and the output load, which the chip brings itself
def check_model_sdc(path):
    if not path.is_file():
        check("liberty model constraints", False, f"no {path.name} in the hand-off")
        return
    text = path.read_text(errors="replace")
    kept = [command for command in ("set_driving_cell", "set_load", "set_input_transition")
            if re.search(rf"^\s*{command}\b", text, re.M)]
    check("liberty model constraints", not kept,
          f"{path.name} holds {', '.join(kept)}" if kept else f"{path.name} sets no port driver and no output load")


# the chip's output load, from the block's own constraints
def chip_load():
    text = (ROOT / "constraints" / "func.sdc").read_text()
    loads = re.findall(r"^\s*set_load\s+(?:-pin_load\s+)?([\d.]+)\s+\[all_outputs\]", text, re.M)
    return float(loads[0]) if len(loads) == 1 else None


TIMING_TCL = """\
suppress_message STA 1212
read_db {ODB}
foreach lib {LIBS} {
  read_liberty $lib
}
read_spef {SPEF}
set ::clock_tree_built 1
read_sdc {SDC}

source {PORT_TIMING}

set input_ports {{INPUTS}}
set output_ports {{OUTPUTS}}
inputs derated $input_ports
outputs derated $output_ports

# the same figures without the derates, which write_timing_model sets aside
unset_timing_derate
inputs plain $input_ports
outputs plain $output_ports
puts "DONE"
"""


def sample(bits, buses, direction, prefixes):
    chosen = []
    names = sorted({bit.split("[")[0] for bit, way in bits.items() if way == direction})
    for name in names:
        if name in CLOCKS or not name.startswith(prefixes):
            continue
        if name in buses:
            low, high = sorted(buses[name])
            chosen += [f"{name}[{index}]" for index in sorted({low, (low + high) // 2, high})]
        else:
            chosen.append(name)
    return chosen


def interpolate(axis, values, load):
    if len(axis) == 1:
        return values[0]
    index = 1
    while index < len(axis) - 1 and load > axis[index]:
        index += 1
    low, high = axis[index - 1], axis[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (load - low) / (high - low)


def model_arcs(pins, load):
    arcs = {}
    for name, pin in pins.items():
        for timing in subgroups(pin, "timing"):
            related = timing["attrs"].get("related_pin")
            kind = timing["attrs"].get("timing_type", "combinational")
            for rf in ("rise", "fall"):
                constraint = subgroups(timing, f"{rf}_constraint")
                delay = subgroups(timing, f"cell_{rf}")
                if constraint:
                    values = numbers(dict(constraint[0]["complex"])["values"])
                    arcs[(name, related, kind, rf)] = values[0]
                elif delay:
                    table = dict(delay[0]["complex"])
                    values = numbers(table["values"])
                    axis = numbers(table["index_1"]) if "index_1" in table else [0.0]
                    arcs[(name, related, kind, rf)] = interpolate(axis, values, load)
    return arcs


def check_timing(views, odb, libraries, netlist, settings, corners, work, recorded=None):
    sdc = views["model_sdc"]
    load = chip_load()
    if not sdc.is_file() or netlist is None or load is None:
        for corner in corners:
            check(f"timing {corner}", False, "no model_func.sdc in the hand-off" if not sdc.is_file() else
                  "no netlist ports" if netlist is None else "constraints/func.sdc sets no single load on all outputs")
        return
    bits, buses = netlist
    inputs = sample(bits, buses, "input", INPUT_GROUPS)
    outputs = sample(bits, buses, "output", OUTPUT_GROUPS)

    # the layout is timed with the model's constraints and the chip's load, which the model leaves out
    session_sdc = work / "timing_func.sdc"
    session_sdc.write_text(sdc.read_text() + f"\n# the chip's load\nset_load {load:g} [all_outputs]\n")
    for corner in corners:
        # without an early model the outputs' earliest arrivals are compared with nothing and fail
        models = {}
        for name in (corner, f"{corner}_early"):
            try:
                library = libraries.get(name)
                if library is None:
                    raise ParseError(f"no {name} model")
                pins = liberty_ports(library, liberty_cell(library, settings["DESIGN_NAME"]))[2]
                models[name] = model_arcs(pins, load)
            except ParseError as error:
                check(f"timing {name}", False, f"unread model: {error}")
                models[name] = None
        if models[corner] is None:
            continue
        log = work / f"timing_{corner}.log"
        if recorded:
            log = recorded / f"timing_{corner}.log"
            text = log.read_text() if log.is_file() else ""
            errors = [] if text else [f"no {log}"]
        else:
            libs = settings[f"{corner.upper()}_LIBS"].split() + settings["MACRO_LIBS"].split()
            script = work / f"timing_{corner}.tcl"
            script.write_text(TIMING_TCL.replace("{ODB}", str(Path(odb).resolve())).replace("{LIBS}", "{" + " ".join(libs) + "}")
                              .replace("{SPEF}", str(views["spef"].resolve())).replace("{SDC}", str(session_sdc.resolve()))
                              .replace("{PORT_TIMING}", str(ROOT / "scripts" / "port_timing.tcl"))
                              .replace("{INPUTS}", " ".join("{" + port + "}" for port in inputs))
                              .replace("{OUTPUTS}", " ".join("{" + port + "}" for port in outputs)))
            print(f"      timing {corner}: one OpenROAD session, {len(inputs)} inputs and {len(outputs)} outputs", flush=True)
            text, errors = run_tool(["openroad", "-no_init", "-no_splash", "-threads", "3", "-exit"], script, log)
        if errors or "DONE" not in text.splitlines():
            check(f"timing {corner}", False, f"openroad: {(errors or ['the session ended early'])[0]}")
            continue
        measured = {}
        for line in text.splitlines():
            fields = line.split("\t")
            if fields[0] == "CHECK":
                label, port, rf, kind, clock, edge, value = fields[1:8]
                key = (label, port, clock, f"{kind}_{edge}", rf)
                measured[key] = max(measured.get(key, float("-inf")), float(value))
            elif fields[0] == "OUTPUT":
                label, port, rf, side, clock, edge, value = fields[1:8]
                key = (label if side == "max" else f"{label} early", port, clock, f"{edge}_edge", rf)
                pick = max if side == "max" else min
                measured[key] = pick(measured.get(key, float("inf") if side == "min" else float("-inf")), float(value))
        others = [line for line in text.splitlines() if line.startswith("OTHER")]
        report_rows = compare_timing(corner, inputs + outputs, models[corner], models[f"{corner}_early"] or {}, measured, others)
        table = work / f"timing_{corner}.txt"
        table.write_text("port\tclock\tarc\tedge\tmodel_ps\tlayout_ps\tdifference_ps\twithout_derates_ps\n" +
                         "\n".join("\t".join(row) for row in report_rows) + "\n")
        print(f"      timing {corner}: every arc in {table}", flush=True)


# the model holds the layout's derated arcs, and its early twin the earliest derated arrival at each output
def compare_timing(corner, ports, model, early_model, measured, others):
    rows = []
    for port in ports:
        arcs = sorted({("derated",) + key[1:] for key in measured if key[0] == "derated" and key[1] == port} |
                      {("derated",) + arc for arc in model if arc[0] == port and arc[2].startswith(("setup", "hold", "rising", "falling"))} |
                      {("derated early",) + key[1:] for key in measured if key[0] == "derated early" and key[1] == port} |
                      {("derated early",) + arc for arc in early_model if arc[0] == port and arc[2].endswith("_edge")})
        faults, worst = [], None
        for arc in arcs:
            label, _, clock, kind, rf = arc
            early = label.endswith("early")
            value = (early_model if early else model).get(arc[1:])
            sta = measured.get(arc)
            plain = measured.get(("plain early" if early else "plain",) + arc[1:])
            name = f"early {kind}" if early else kind
            if value is None or sta is None:
                faults.append(f"{name} {rf} to {clock} only in the {'layout' if value is None else 'model'}")
                rows.append([port, clock, name, rf, fmt(value), fmt(sta), "", fmt(plain)])
                continue
            difference = value - sta
            rows.append([port, clock, name, rf, fmt(value), fmt(sta), fmt(difference), fmt(plain)])
            excess = abs(difference) - tolerance(sta)
            if worst is None or excess > worst[0]:
                worst = (excess, name, rf, clock, value, sta, difference, plain)
        if any(line.split("\t")[2] == port for line in others):
            faults.append("a path end that is neither a check nor a clocked output")
        detail = "; ".join(faults) if arcs else "no arc in the model and no path in the layout"
        if worst:
            excess, name, rf, clock, value, sta, difference, plain = worst
            text = f"{name} {rf} to {clock}: model {value:.1f}, layout {sta:.1f} ps ({difference:+.1f}, tolerance {tolerance(sta):.1f}"
            text += f"; without derates {plain:.1f})" if plain is not None else ")"
            detail = f"{detail}; {text}" if detail else text
            if excess > 0:
                faults.append("over tolerance")
        check(f"timing {corner} {port}", not faults, detail)
    return rows


def fmt(value):
    return "" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description="read the hand-off views back against the final database")
    parser.add_argument("handoff", type=Path)
    parser.add_argument("layout", help="the final database (.odb), or a DEF for the small cases")
    parser.add_argument("--only", default=",".join(GROUPS), help=f"some of {', '.join(GROUPS)}")
    parser.add_argument("--work", type=Path, help="folder for the sessions' scripts and logs")
    parser.add_argument("--layout-timing", type=Path,
                        help="folder of timing_CORNER.log files to read in place of the sessions, for the small cases")
    args = parser.parse_args()
    groups = args.only.split(",")
    if set(groups) - set(GROUPS):
        sys.exit(f"check_views: unknown group {listed(set(groups) - set(GROUPS))}")
    work = args.work or ROOT / "build" / "views" / args.handoff.resolve().parent.name
    work.mkdir(parents=True, exist_ok=True)
    settings = flow_settings()
    design = settings["DESIGN_NAME"]
    views = {"gds": f"{design}.gds", "netlist": f"{design}.v", "lef": f"{design}.lef", "spef": f"{design}.spef",
             "func_sdc": f"{design}_func.sdc", "shift_sdc": f"{design}_shift.sdc",
             "model_sdc": "model_func.sdc"}
    views.update({f"{name}_lib": f"{design}_{name}.lib" for name in LIBRARIES})
    views = {name: args.handoff / file for name, file in views.items()}

    try:
        check_files(views)
        layout = None
        if Path(args.layout).is_file():
            layout = parsed("read layout", read_layout, args.layout, settings, work)
        else:
            check("read layout", False, f"{args.layout} is missing")
        libraries, netlist = check_static(views, layout, settings, groups, LIBRARIES)
        if "liberty" in groups:
            check_liberty(views, libraries, layout, settings, LIBRARIES, work)
        if "timing" in groups:
            check_timing(views, args.layout, libraries, netlist, settings, CORNERS, work, args.layout_timing)
    except Exception as error:
        check("run", False, f"stopped by {type(error).__name__}: {error}")

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    left_out = [group for group in GROUPS if group not in groups]
    if failed:
        print("VIEWS FAIL")
    elif left_out:
        print(f"VIEWS PARTIAL ({', '.join(left_out)} left out)")
    else:
        print("VIEWS PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

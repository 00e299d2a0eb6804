#!/usr/bin/env python3
import csv
import json
import math
import os
import re
import sys
from pathlib import Path


def settings(path="flow/config.mk"):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"export\s+(\w+)\s*\??=\s*(.*)$", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    for name, value in values.items():
        values[name] = re.sub(r"\$\((\w+)\)", lambda found: values.get(found.group(1), found.group(0)), value)
    return values


FAILED = 3


def sheet_resistances(platform):
    # the kit gives ohms per micron at each layer's minimum width
    tech = (platform / "lef" / "asap7_tech_7m.lef").read_text()
    widths = {name: float(width) for name, width in re.findall(r"^LAYER (M\d)\n(?:(?!^END).*\n)*?\s*WIDTH ([\d.]+) ;", tech, re.M)}
    per_micron = {name: float(value) for name, value in re.findall(r"set_layer_rc -layer (M\d) -resistance (\S+)", (platform / "openroad" / "set_rc.tcl").read_text())}
    return {name: per_micron[name] * 1000 * widths[name] for name in per_micron if name in widths}


def tracks_blocked(width, spacing, pitch, wire):
    # a track is lost where a minimum wire on it would break the wide-metal spacing to the strap
    return math.ceil((width + 2 * spacing + wire) / pitch)


def recorded_power(path):
    # the workload's power from the last sign-off that recorded its figures
    rows = [row for row in csv.DictReader(Path(path).open()) if row["figure"] == "power_mw"]
    if len(rows) != 1:
        raise SystemExit(f"{path} holds {len(rows)} power_mw figures, expected one")
    return float(rows[0]["value"])


def main():
    config = settings()
    platform = Path(config["PLATFORM_DIR"])
    floorplan = json.loads((Path(os.environ.get("FLOW_DIR", "build/flow")) / "reports/floorplan.json").read_text())
    left, bottom, right, top = floorplan["core"]
    width = right - left
    height = top - bottom
    power = recorded_power(config["POWER_RECORD"])
    current = power / 1000 / float(config["POWER_VOLTS"])
    volts = float(config["SUPPLY_VOLTS"])
    limit = float(config["IR_LIMIT_PCT"])
    sheet = sheet_resistances(platform)

    # straps of one net in the north-south direction, fed at both ends and loaded evenly
    straps = {layer: (float(config[f"{layer}_WIDTH"]), float(config[f"{layer}_PITCH"])) for layer in ("M7", "M5")}
    conductance = {layer: strap_width / pitch / sheet[layer] for layer, (strap_width, pitch) in straps.items()}

    def drop(layers):
        return current * height / (8 * width * sum(conductance[layer] for layer in layers))

    print(f"{power:.1f} mW in {config['POWER_RECORD']} at {config['POWER_VOLTS']} V")
    print(f"core {width:.1f} x {height:.1f} um, {current * 1000:.0f} mA per rail, fed at the north and south ends")
    print(f"{'layers':<10}{'mV':>8}{'%':>8}")
    for layers in (["M7"], ["M7", "M5"]):
        print(f"{'+'.join(layers):<10}{drop(layers) * 1000:>8.1f}{100 * drop(layers) / volts:>8.2f}")
    for layer, (strap_width, pitch) in straps.items():
        print(f"{layer}: {strap_width} um straps every {pitch} um per net, {sheet[layer]:.3f} ohm per square")

    # grid share of the routing tracks
    shares = {}
    for layer, track, spacing, wire in (("M7", 0.064, 0.072, 0.032), ("M6", 0.064, 0.072, 0.032), ("M5", 0.048, 0.072, 0.024)):
        strap_width = float(config[f"{layer}_WIDTH"])
        pitch = float(config[f"{layer}_PITCH"])
        shares[layer] = 2 * tracks_blocked(strap_width, spacing, track, wire) * track / pitch
        print(f"{layer}: at most {100 * shares[layer]:.1f}% of the tracks")

    # the best that any grid can do: M7 straps of this width at the pitch that fills the track
    # share, and all of M5, half of it for each net
    m7_width = float(config["M7_WIDTH"])
    m7_pitch = 2 * tracks_blocked(m7_width, 0.072, 0.064, 0.032) * 0.064 / float(config["M7_SHARE_MAX"])
    best = current * height / (8 * width * (m7_width / m7_pitch / sheet["M7"] + 0.5 / sheet["M5"]))
    print(f"all of M5, and M7 at its {100 * float(config['M7_SHARE_MAX']):.0f}% share: {best * 1000:.1f} mV, {100 * best / volts:.2f}%")

    failed = []
    total = drop(["M7", "M5"])
    if 100 * total / volts >= limit:
        failed.append(f"drop {100 * total / volts:.2f}% is not under {limit}%")
    for layer in ("M7", "M6"):
        if shares[layer] > float(config[f"{layer}_SHARE_MAX"]):
            failed.append(f"{layer} takes {100 * shares[layer]:.1f}% of its tracks")
    for message in failed:
        print(f"FAIL: {message}")
    if not failed:
        print("PASS: edge-fed drop and track shares within their limits")
    return FAILED if failed else 0


if __name__ == "__main__":
    sys.exit(main())

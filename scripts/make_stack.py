#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import os
import re
import shutil
import sys
from pathlib import Path

REMOVED_LAYERS = {"M8", "M9", "V7", "V8", "V9", "Pad"}
FORBIDDEN = re.compile(r"\b(M8|M9|V7|V8)\b")
KEPT_LAYERS = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CORNERS = ["SS", "TT", "FF"]
MACROS = ["fakeram_256x64", "fakeram_256x128"]


def strip_comment(line):
    return line.split("#", 1)[0]


def lef_blocks(text):
    # top-level LAYER, VIA and VIARULE statements with their line spans
    lines = text.splitlines(keepends=True)
    blocks = []
    index = 0
    while index < len(lines):
        match = re.match(r"(LAYER|VIA|VIARULE)\s+(\S+)[^;]*$", strip_comment(lines[index]))
        if not match:
            blocks.append((None, None, [lines[index]]))
            index += 1
            continue
        kind, name = match.groups()
        end = index + 1
        while end < len(lines) and not re.match(rf"\s*END\s+{re.escape(name)}\s*$", strip_comment(lines[end])):
            end += 1
        blocks.append((kind, name, lines[index:end + 1]))
        index = end + 1
    return blocks


def derive_tech(source):
    kept = []
    removed = []
    for kind, name, body in lef_blocks(source.read_text()):
        if kind == "LAYER" and name in REMOVED_LAYERS:
            removed.append(f"layer {name}")
            continue
        if kind in ("VIA", "VIARULE"):
            used = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", "".join(strip_comment(line) for line in body), re.M))
            if used & REMOVED_LAYERS:
                removed.append(f"{kind.lower()} {name}")
                continue
        kept.extend(body)
    return "".join(kept), removed


def forbidden_lines(path):
    hits = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if FORBIDDEN.search(strip_comment(line)):
            hits.append(f"{path}:{number}: {line.strip()}")
    return hits


def copy(source, target):
    target.parent.mkdir(parents=True, exist_ok=True)
    if source.suffix == ".gz":
        with gzip.open(source, "rb") as packed, open(target, "wb") as plain:
            shutil.copyfileobj(packed, plain)
    else:
        shutil.copyfile(source, target)
    return target


def filtered_tcl(source, target):
    # setRC and make_tracks name the removed layers on lines of their own
    lines = [line for line in source.read_text().splitlines(keepends=True) if not FORBIDDEN.search(line) and not re.search(r"\b(M9|Pad)\b", line)]
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text("".join(lines))
    return target


def fixed_lyt(source, target, lefs, staging, out):
    text = source.read_text()
    text = re.sub(r"<base-path>.*?</base-path>", f"<base-path>{out / target.parent.relative_to(staging)}</base-path>", text)

    def kept_entries(match):
        entries = [entry for entry in match.group(1).split(";") if not re.match(r"'(M8|M9|V7|V8|V9)[ .]", entry)]
        return f"<layer-map>layer_map({';'.join(entries)})</layer-map>"

    text = re.sub(r"<layer-map>layer_map\((.*?)\)</layer-map>", kept_entries, text)
    text = "".join(line for line in text.splitlines(keepends=True) if not re.search(r"<(connection|symbols)>.*\b(M8|M9|V7|V8|V9)\b", line))
    files = "".join(f"<lef-files>{out / lef.relative_to(staging)}</lef-files>" for lef in lefs)
    text = re.sub(r"<lef-files>.*?</lef-files>", files, text, count=1)
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    return target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", default="build/platform")
    arguments = parser.parse_args()

    kit = Path(arguments.kit)
    # the stack is built beside the old one and replaces it only when it differs, so that runs
    # reading the old one are not disturbed
    final = Path(arguments.out).resolve()
    out = final.with_name(final.name + ".new")
    if out.exists():
        shutil.rmtree(out)
    written = []

    # technology
    tech_source = kit / "lef" / "asap7_tech_1x_201209.lef"
    tech_text, removed = derive_tech(tech_source)
    tech = out / "lef" / "asap7_tech_7m.lef"
    tech.parent.mkdir(parents=True)
    tech.write_text(tech_text)
    written.append(tech)
    for item in removed:
        print(f"removed {item}")

    # cells and macros
    cell_lefs = [copy(kit / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef", out / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in FLAVOURS]
    macro_lefs = [copy(kit / "lef" / f"{name}.lef", out / "lef" / f"{name}.lef") for name in MACROS]
    written += cell_lefs + macro_lefs
    for tag in FLAVOURS:
        written.append(copy(kit / "gds" / f"asap7sc7p5t_28_{tag}_220121a.gds", out / "gds" / f"asap7sc7p5t_28_{tag}_220121a.gds"))

    # liberty, unpacked so that every tool reads it alike
    for tag, flavour in FLAVOURS.items():
        for corner in CORNERS:
            for group, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120"), ("SEQ", "220123")):
                stem = f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{date}.lib"
                source = kit / "lib" / "NLDM" / stem
                if not source.exists():
                    source = source.with_name(stem + ".gz")
                written.append(copy(source, out / "lib" / stem))
    for name in MACROS:
        written.append(copy(kit / "lib" / "NLDM" / f"{name}.lib", out / "lib" / f"{name}.lib"))

    # openroad and klayout set-up
    written.append(filtered_tcl(kit / "setRC.tcl", out / "openroad" / "set_rc.tcl"))
    written.append(filtered_tcl(kit / "openRoad" / "make_tracks.tcl", out / "openroad" / "make_tracks.tcl"))
    written.append(fixed_lyt(kit / "KLayout" / "asap7.lyt", out / "klayout" / "asap7.lyt", [tech] + cell_lefs + macro_lefs, out, final))
    written.append(copy(kit / "KLayout" / "asap7.lyp", out / "klayout" / "asap7.lyp"))

    # no trace of the removed layers may remain
    problems = []
    for path in written:
        if path.suffix in (".lef", ".tcl", ".lyt"):
            problems += forbidden_lines(path)
    layers = set(re.findall(r"^LAYER\s+(\S+)", tech_text, re.M))
    problems += [f"{tech}: layer {name} is missing" for name in KEPT_LAYERS if name not in layers]
    if problems:
        print("\n".join(problems), file=sys.stderr)
        print(f"FAIL: {len(problems)} references to removed layers", file=sys.stderr)
        return 1

    with open(out / "manifest.txt", "w") as manifest:
        for path in written:
            manifest.write(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {path.relative_to(out)}\n")
    old = final / "manifest.txt"
    if old.exists() and old.read_text() == (out / "manifest.txt").read_text():
        shutil.rmtree(out)
        print(f"stack of {len(KEPT_LAYERS) // 2 + 1} metal layers unchanged in {final}")
        return 0
    if final.exists():
        shutil.rmtree(final)
    out.rename(final)
    print(f"stack of {len(KEPT_LAYERS) // 2 + 1} metal layers written to {final}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

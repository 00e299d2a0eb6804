#!/usr/bin/env python3
"""Register clock arrivals by the kind of their clock pin's driver.

Reads a final netlist and the sink list of a sign-off timing run
(``timing/MODE/CORNER/sta.tsv``, lines ``sink CLOCK PIN ARRIVAL_NS``) and
prints, for each clock, the count, mean, least and greatest arrival of the
registers whose clock pin hangs on a clock gate's output ("gated") and of
those on a tree buffer ("free"). A register pin that the netlist does not
name stops the script, as does a sink list without a register sink.

    python3 scripts/clock_arrivals.py build/flowX/final.v build/signoff/full/timing/func/SS/sta.tsv
"""
import collections
import re
import statistics
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def read_netlist(path):
    """Clock gate output nets, each register's clock net, and every instance's cell."""
    gated_nets = set()
    clock_net = {}
    cell_of = {}
    for match in INSTANCE.finditer(open(path).read()):
        cell, name, body = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cell_of[name] = cell
        if cell.startswith("ICG") and "GCLK" in pins:
            gated_nets.add(pins["GCLK"])
        if cell.startswith(("SDF", "DFF")) and "CLK" in pins:
            clock_net[name] = pins["CLK"]
    return gated_nets, clock_net, cell_of


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    gated_nets, clock_net, cell_of = read_netlist(sys.argv[1])
    groups = collections.defaultdict(list)
    for line in open(sys.argv[2]):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "sink" or not fields[2].endswith("/CLK"):
            continue
        instance = fields[2][: -len("/CLK")]
        if instance not in cell_of:
            sys.exit(f"clock_arrivals: {fields[2]} is a sink that the netlist does not name")
        if instance not in clock_net:
            continue
        kind = "gated" if clock_net[instance] in gated_nets else "free"
        groups[(fields[1], kind)].append(1000 * float(fields[3]))
    if not groups:
        sys.exit("clock_arrivals: no register sink in the sink list")
    for (clock, kind), arrivals in sorted(groups.items()):
        print(f"{clock:8} {kind:6} {len(arrivals):6} registers, mean {statistics.mean(arrivals):6.1f} ps, "
              f"least {min(arrivals):6.1f}, greatest {max(arrivals):6.1f}")


if __name__ == "__main__":
    main()

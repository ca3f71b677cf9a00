#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_timing_changes.py : spare repeaters and clones from a timing plan
# ---------------------------------------------------------------------------
"""Write a metal-only change list of spare buffers from a plan.

usage: eco_timing_changes.py NETLIST DEF LIBERTY PLAN OUTPUT

Plan lines (clusters by number, loads as INSTANCE/PIN):
  clone  DRIVER KIND CLUSTER LOAD ...   a free spare of KIND in CLUSTER,
                                        fed from DRIVER's input, takes LOADs
  repeat NET CLUSTER ...                a free spare buffer in each CLUSTER
                                        in turn, the last taking every load
"""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import eco_changes  # noqa: E402
from eco_changes import OUTPUT_PINS, Changes, Design, Spares  # noqa: E402

BUFFER = "buf_2"
FUNCTIONS = {"buf": "A", "inv": "A"}


def fail(message):
    sys.exit(f"eco_timing_changes: {message}")


# ---------------------------------------------------------------------------
# Spares by cluster
# ---------------------------------------------------------------------------
def take(spares, kind, cluster):
    """The first free spare of a kind in a cluster; a spare that an earlier
    change used is never free, whatever its name."""
    prefix = f"spare_{int(cluster):02d}_{kind}_"
    for name in sorted(spares.free.get(kind, [])):
        if name.startswith(prefix):
            spares.free[kind].remove(name)
            return name
    used = [name for name in spares.used if name.startswith(prefix)]
    fail(f"no free {kind} in cluster {cluster} (used already: {', '.join(used) or 'none'})")


def output_pin(design, instance):
    cell, pins = design.cells[instance]
    outputs = list(design.functions.get(cell, {}))
    if len(outputs) != 1:
        fail(f"{instance} has no single output")
    return outputs[0], pins.get(outputs[0], "")


def loads_of(design, net):
    return [f"{instance}/{pin}" for instance, pin in design.loads.get(net, [])]


# ---------------------------------------------------------------------------
# Plan entries
# ---------------------------------------------------------------------------
def clone(design, spares, changes, words, number):
    if len(words) < 5:
        fail(f"plan line {number}: clone DRIVER KIND CLUSTER LOAD ...")
    driver, kind, cluster, loads = words[1], words[2], words[3], words[4:]
    if driver not in design.cells:
        fail(f"plan line {number}: no instance {driver}")
    cell, pins = design.cells[driver]
    family = re.match(r"sg13g2_([a-z]+)\d*_", cell)
    if not family or family.group(1) not in FUNCTIONS or not kind.startswith(family.group(1) + "_"):
        fail(f"plan line {number}: a {kind} is no clone of {driver} ({cell})")
    source = pins[FUNCTIONS[family.group(1)]]
    _, driven = output_pin(design, driver)
    for load in loads:
        if load not in loads_of(design, driven):
            fail(f"plan line {number}: {load} is no load of {driver}")

    spare = take(spares, kind, cluster)
    out = f"eco2_{driver.strip('_')}_clone"
    changes.comment(f"{driver} ({cell}) cloned on {spare}, which takes {len(loads)} of its loads")
    changes.net(out)
    changes.connect(spare, "A", source)
    changes.connect(spare, output_pin(design, spare)[0], out)
    for load in loads:
        instance, pin = load.split("/")
        changes.connect(instance, pin, out)
    return spare


def repeat(design, spares, changes, words, number):
    if len(words) < 3:
        fail(f"plan line {number}: repeat NET CLUSTER ...")
    net, clusters = words[1], words[2:]
    driver = design.driver.get(net)
    if not driver or net not in design.loads:
        fail(f"plan line {number}: no driven net {net}")
    loads = loads_of(design, net)
    changes.comment(f"{net} ({driver[0]}/{driver[1]}, {len(loads)} loads) repeated at clusters {' '.join(clusters)}")
    here = net
    buffers = []
    for index, cluster in enumerate(clusters, 1):
        buffer = take(spares, BUFFER, cluster)
        out = f"eco2_{net.strip('_')}_{index}"
        changes.net(out)
        changes.connect(buffer, "A", here)
        changes.connect(buffer, "X", out)
        buffers.append(buffer)
        here = out
    for load in loads:
        instance, pin = load.split("/")
        changes.connect(instance, pin, here)
    return buffers


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    netlist, def_file, liberty, plan, output = sys.argv[1:]

    functions, sequential, eco_changes.MAX_FANOUT = eco_changes.read_liberty(liberty)
    design = Design(eco_changes.read_netlist(netlist), functions, sequential, eco_changes.read_positions(def_file))
    spares = Spares(design)
    changes = Changes(design)

    taken = []
    with open(plan) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "clone":
                taken.append(clone(design, spares, changes, words, number))
            elif words[0] == "repeat":
                taken.extend(repeat(design, spares, changes, words, number))
            else:
                fail(f"plan line {number}: '{line.strip()}' is not understood")
    if not taken:
        fail(f"{plan} holds no entry")

    header = [
        "# " + "-" * 75,
        f"# {os.path.basename(output)} : metal-only change list of release 1.2",
        "# " + "-" * 75,
        f"# Generated by scripts/eco_timing_changes.py from {os.path.basename(plan)} and",
        "# release 1.1's ECO'd netlist and DEF. 'net' makes a net, and 'connect'",
        "# moves a pin onto a net, off the net that it was on, which the line names",
        "# unless it is a spare tie net.",
    ]
    with open(output, "w") as handle:
        handle.write("\n".join(header + changes.lines) + "\n")


if __name__ == "__main__":
    main()

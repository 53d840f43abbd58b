#!/usr/bin/env python3
# ==================================================================
# plant.py   Spare-cell faults planted in a placed DEF
# ==================================================================
"""Copies of a placed DEF and its spare report, each with one spare-cell fault."""

import argparse
import os
import re
import sys


# ------------------------------------------------------------------
# DEF sections
# ------------------------------------------------------------------
def section(lines, name):
    """Index of the section's header, of its END line, and its statements as lists of lines."""
    start = next((at for at, line in enumerate(lines) if line.split()[:1] == [name]), None)
    if start is None:
        raise ValueError(f"no {name} section")
    end = next(at for at in range(start, len(lines)) if lines[at].split()[:2] == ["END", name])
    statements, current = [], []
    for line in lines[start + 1:end]:
        current.append(line)
        if line.rstrip().endswith(";"):
            statements.append(current)
            current = []
    return start, end, statements


class Net:
    def __init__(self, statement):
        words = " ".join(statement).split()
        self.name, self.connections, self.text = words[1], [], statement
        at = 2
        while at < len(words) and words[at] == "(":
            self.connections.append((words[at + 1], words[at + 2]))
            at += 4
        self.rest = words[at:]
        self.changed = False

    def drop(self, wanted):
        kept = [connection for connection in self.connections if not wanted(connection)]
        self.changed |= len(kept) != len(self.connections)
        self.connections = kept

    def lines(self):
        if not self.changed:
            return self.text
        pins = " ".join(f"( {inst} {pin} )" for inst, pin in self.connections)
        return [f"    - {self.name} {pins} {' '.join(self.rest)}\n"]


class Design:
    def __init__(self, lines):
        self.lines = lines
        _, _, components = section(self.lines, "COMPONENTS")
        self.components = [(" ".join(statement).split()[1], statement) for statement in components]
        _, _, nets = section(self.lines, "NETS")
        self.nets = [Net(statement) for statement in nets]

    def net_of(self, inst, pin):
        return next((net for net in self.nets if (inst, pin) in net.connections), None)

    def write(self, path):
        lines = list(self.lines)
        for name, body in (("NETS", [line for net in self.nets for line in net.lines()]),
                           ("COMPONENTS", [line for _, statement in self.components for line in statement])):
            start, end, statements = section(lines, name)
            count = len(self.nets) if name == "NETS" else len(self.components)
            lines[start:end] = [re.sub(r"\d+", str(count), lines[start], count=1)] + body
        with open(path, "w") as handle:
            handle.writelines(lines)


# ------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------
def remove_group(design, report, group):
    """The group's cells and tie net go, and its flops leave their chain,
    whose neighbours are joined."""
    members = {name for name, _ in design.components if name.startswith(group + "_")}
    if not members:
        raise ValueError(f"no cell of {group}")
    for flop in sorted(member for member in members if design.net_of(member, "SI")):
        into, out = design.net_of(flop, "SI"), design.net_of(flop, "QN")
        into.drop(lambda connection: connection == (flop, "SI"))
        if out is not None:
            out.drop(lambda connection: connection == (flop, "QN"))
            into.connections += out.connections
            design.nets.remove(out)
    design.components = [(name, statement) for name, statement in design.components if name not in members]
    design.nets = [net for net in design.nets if net.name != group + "_low"]
    for net in design.nets:
        net.drop(lambda connection: connection[0] in members)

    kept = [line for line in report if line.split()[:2] not in (["group", group], ["cell", group])
            and line.split()[:2] != ["net", group + "_low"]]
    groups = sum(1 for line in kept if line.startswith("group "))
    cells = sum(1 for line in kept if line.startswith("cell "))
    return [f"end groups {groups} cells {cells}\n" if line.startswith("end ") else line for line in kept]


def move_scan_enable(design, report, flop, target):
    """The flop's SE leaves scan_en for the target net, or for a new
    undriven net when the target does not exist."""
    current = design.net_of(flop, "SE")
    if current is None:
        raise ValueError(f"{flop} SE is on no net")
    current.drop(lambda connection: connection == (flop, "SE"))
    net = next((net for net in design.nets if net.name == target), None)
    if net is None:
        net = Net([f"    - {target} + USE SIGNAL ;\n"])
        design.nets.append(net)
    net.connections.append((flop, "SE"))
    net.changed = True

    # The report counts the loads of a tie net.
    loads = len(net.connections) - 1
    return [re.sub(r"loads \d+", f"loads {loads}", line) if line.split()[:2] == ["net", target] else line
            for line in report]


def unfix_cell(design, report, inst):
    """The cell stays where it is, but the placer may now move it."""
    for at, (name, statement) in enumerate(design.components):
        if name == inst:
            design.components[at] = (name, [line.replace("+ FIXED", "+ PLACED") for line in statement])
            return report
    raise ValueError(f"no cell {inst}")


def clear_dont_touch(design, report, inst):
    """The report shows the gate without dont_touch."""
    lines = [line.replace("dont_touch 1", "dont_touch 0") if line.split()[0:1] == ["cell"]
             and line.split()[2:3] == [inst] else line for line in report]
    if lines == report:
        raise ValueError(f"no dont_touch cell {inst} in the report")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True, help="spare report of the same placement")
    parser.add_argument("--out", required=True)
    parser.add_argument("--group", default="spare_20", help="group to remove")
    parser.add_argument("--floating", default="spare_31_dff1", help="flop whose SE is left undriven")
    parser.add_argument("--tied", default="spare_45_dff0", help="flop whose SE goes to its tie net")
    parser.add_argument("--unfixed", default="spare_10_nand0", help="cell left movable")
    parser.add_argument("--touchable", default="spare_58_xor", help="gate reported without dont_touch")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        lines = handle.readlines()
    with open(args.report) as handle:
        report = handle.readlines()
    faults = {
        "group_removed": lambda design: remove_group(design, report, args.group),
        "scan_enable_floating": lambda design: move_scan_enable(design, report, args.floating, "floating_scan_enable"),
        "scan_enable_tied": lambda design: move_scan_enable(design, report, args.tied,
                                                            args.tied.rsplit("_", 1)[0] + "_low"),
        "cell_unfixed": lambda design: unfix_cell(design, report, args.unfixed),
        "dont_touch_cleared": lambda design: clear_dont_touch(design, report, args.touchable),
    }
    for fault, plant in faults.items():
        design = Design(lines)
        faulty_report = plant(design)
        folder = os.path.join(args.out, fault)
        os.makedirs(folder, exist_ok=True)
        design.write(os.path.join(folder, "placed.def"))
        with open(os.path.join(folder, "spares.rpt"), "w") as handle:
            handle.writelines(faulty_report)
        print(f"{fault}: {folder}/placed.def")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, StopIteration) as error:
        print(f"plant.py: {error}")
        sys.exit(2)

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

    def net_named(self, name):
        net = next((net for net in self.nets if net.name == name), None)
        if net is None:
            net = Net([f"    - {name} + USE SIGNAL ;\n"])
            self.nets.append(net)
        return net

    def connect(self, inst, pin, name):
        """The pin leaves its net, if it has one, for the named net, which
        is made when it does not exist."""
        current = self.net_of(inst, pin)
        if current is not None:
            current.drop(lambda connection: connection == (inst, pin))
        net = self.net_named(name)
        net.connections.append((inst, pin))
        net.changed = True
        return current

    def places(self):
        """Master and origin of every placed component."""
        found = {}
        for name, statement in self.components:
            words = " ".join(statement).split()
            for status in ("PLACED", "FIXED"):
                if status in words:
                    at = words.index(status)
                    found[name] = (words[2], int(words[at + 2]), int(words[at + 3]))
        return found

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


def move_scan_enable(design, report, flop, target, pin="SE"):
    """The flop's SE, or another pin, leaves its net for the target net,
    or for a new undriven net when the target does not exist."""
    if design.connect(flop, pin, target) is None:
        raise ValueError(f"{flop} {pin} is on no net")
    net = design.net_named(target)

    # The report counts the loads of a tie net.
    loads = len(net.connections) - 1
    return [re.sub(r"loads \d+", f"loads {loads}", line) if line.split()[:2] == ["net", target] else line
            for line in report]


def nearest_registers(design, inst, count):
    """The registers nearest to a cell, spares left out."""
    places = design.places()
    if inst not in places:
        raise ValueError(f"no placed cell {inst}")
    _, x, y = places[inst]
    registers = [(abs(other_x - x) + abs(other_y - y), name) for name, (master, other_x, other_y) in places.items()
                 if re.match(r"(DFF|SDFH)", master) and not name.startswith("spare_")]
    return [name for _, name in sorted(registers)[:count]]


def spares_in_use(design):
    """Spare cells that a change has already wired: a gate with a pin off
    its group's tie net, or a flip-flop whose D has left it."""
    in_use = set()
    for net in design.nets:
        for inst, pin in net.connections:
            match = re.fullmatch(r"(spare_\d+)_([a-z]+\d*)", inst)
            if not match or match.group(2) == "tie" or net.name == match.group(1) + "_low":
                continue
            if not match.group(2).startswith("dff") or pin == "D":
                in_use.add(inst)
    return in_use


def free_spare(design, in_use, wanted, pattern):
    """The wanted cell if it is free, or else the first free cell whose
    name matches the pattern, by group number."""
    names = {name for name, _ in design.components}
    if wanted in names and wanted not in in_use:
        return wanted
    found = sorted((int(re.match(r"spare_(\d+)_", name).group(1)), name) for name in names
                   if re.fullmatch(pattern, name) and name not in in_use)
    if not found:
        raise ValueError(f"no free spare cell like {wanted}")
    return found[0][1]


def use_spares(design, report, gate, flop, inverter):
    """A change in metal made by hand. The gate takes the D net of its
    nearest register on A, keeps B on its tie net and drives that register's
    D. The flip-flop's D moves to the D net of its nearest register, and its
    QN drives the inverter, which drives the D of the next register."""
    first = nearest_registers(design, gate, 1)[0]
    design.connect(gate, "A", design.net_of(first, "D").name)
    design.connect(first, "D", f"eco_{gate}_y")
    design.connect(gate, "Y", f"eco_{gate}_y")

    second, third = [name for name in nearest_registers(design, flop, 3) if name != first][:2]
    design.connect(flop, "D", design.net_of(second, "D").name)
    chain = design.net_of(flop, "QN")
    if chain is None:
        raise ValueError(f"{flop} QN is on no net")
    design.connect(inverter, "A", chain.name)
    design.connect(third, "D", f"eco_{inverter}_y")
    design.connect(inverter, "Y", f"eco_{inverter}_y")
    return report


def move_cell(design, report, inst, sites):
    """The cell moves along its row by so many of the kit's 0.054 um sites."""
    units = next((int(line.split()[3]) for line in design.lines if line.split()[:2] == ["UNITS", "DISTANCE"]), None)
    if units is None:
        raise ValueError("no UNITS DISTANCE line")
    step = round(0.054 * units) * sites
    for at, (name, statement) in enumerate(design.components):
        if name == inst:
            text = re.sub(r"\( (-?\d+) (-?\d+) \)", lambda match: f"( {int(match.group(1)) + step} "
                          f"{match.group(2)} )", "".join(statement), count=1)
            design.components[at] = (name, [text])
            return report
    raise ValueError(f"no cell {inst}")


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
    parser.add_argument("--used-gate", default="spare_37_nand0",
                        help="gate that the change in metal uses, or the first free NAND2 when it is in use")
    parser.add_argument("--used-flop", default="spare_62_dff0",
                        help="flip-flop that the change in metal uses, or the first free one when it is in use")
    parser.add_argument("--used-inverter", default="spare_62_inv0",
                        help="inverter that the flip-flop drives, or a free one of its group")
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

    # The same layout after a change in metal, which must pass, and faults
    # planted in it. A layout that a change has already used keeps its
    # cells, and this change takes free ones.
    design = Design(lines)
    in_use = spares_in_use(design)
    args.used_gate = free_spare(design, in_use, args.used_gate, r"spare_\d+_nand\d")
    args.used_flop = free_spare(design, in_use, args.used_flop, r"spare_\d+_dff\d")
    group = args.used_flop.rsplit("_", 1)[0]
    if not args.used_inverter.startswith(group + "_"):
        args.used_inverter = group + "_inv0"
    args.used_inverter = free_spare(design, in_use, args.used_inverter, re.escape(group) + r"_inv\d")
    print(f"spare cells already in use: {len(in_use)}; this change uses {args.used_gate}, {args.used_flop} "
          f"and {args.used_inverter}")

    def used(design):
        return use_spares(design, report, args.used_gate, args.used_flop, args.used_inverter)

    faults.update({
        "used": used,
        "used_scan_enable_tied": lambda design: move_scan_enable(design, used(design), args.used_flop,
                                                                 args.used_flop.rsplit("_", 1)[0] + "_low"),
        "used_cell_moved": lambda design: move_cell(design, used(design), args.used_gate, 2),
        "used_input_floating": lambda design: move_scan_enable(design, used(design), args.used_gate,
                                                               "floating_spare_input", pin="A"),
    })
    for fault, plant in faults.items():
        design = Design(lines)
        faulty_report = plant(design)
        folder = os.path.join(args.out, fault)
        os.makedirs(folder, exist_ok=True)
        design.write(os.path.join(folder, "placed.def"))
        with open(os.path.join(folder, "spares.rpt"), "w") as handle:
            handle.writelines(faulty_report)
        if fault.startswith("used"):
            with open(os.path.join(folder, "changes.txt"), "w") as handle:
                handle.write("# Spare cells in use: the layout's own and those of this change\n")
                handle.writelines(f"{inst}\n" for inst in
                                  sorted(in_use | {args.used_gate, args.used_flop, args.used_inverter}))
        print(f"{fault}: {folder}/placed.def")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, StopIteration) as error:
        print(f"plant.py: {error}")
        sys.exit(2)

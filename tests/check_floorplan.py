#!/usr/bin/env python3
# ==================================================================
# check_floorplan.py   Placed design against floorplan and scan targets
# ==================================================================
"""Placed design and layout settings against the floorplan and scan targets."""

import argparse
import os
import fnmatch
import math
import re
import subprocess
import sys
from collections import defaultdict, deque

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
ORIENT_DEF = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
LAYER_LEVEL = {f"M{i}": i for i in range(1, 10)}


# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------
def tcl_list(text):
    """Split a Tcl list, keeping braced words whole."""
    words, depth, word, quoted = [], 0, "", False
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
            quoted = True
        elif char == "}":
            depth -= 1
            if depth:
                word += char
        elif char.isspace() and not depth:
            if word or quoted:
                words.append(word)
            word, quoted = "", False
        else:
            word += char
    if word or quoted:
        words.append(word)
    return words


def read_settings(path):
    script = f"source {{{path}}}\nforeach name [lsort [info globals]] {{\n" \
             "  if {[array exists $name] || $name in {env argv argv0 argc tcl_interactive " \
             "tcl_library tcl_patchLevel tcl_version tcl_platform auto_path errorCode errorInfo}} continue\n" \
             "  puts \"$name\\t[string map {\\n { }} [set $name]]\"\n}\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    if result.returncode:
        raise RuntimeError(f"tclsh could not read {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def read_lefs(paths):
    """Size, class and pin directions of every macro."""
    masters = {}
    for path in paths:
        name, pin = None, None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif name and words[0] == "CLASS" and not pin:
                    masters[name]["class"] = words[1]
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = "INOUT"
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def def_statements(lines, section):
    """The statements of one DEF section, each as a list of words."""
    inside, statement = False, []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if not inside:
            inside = words[0] == section
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            break
        statement += words
        if words[-1] == ";":
            yield statement
            statement = []


def read_def(path):
    with open(path) as handle:
        lines = handle.readlines()
    design = {"units": 1000, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {},
              "regions": {}, "groups": {}}
    for line in lines:
        words = line.split()
        if words[:2] == ["UNITS", "DISTANCE"]:
            design["units"] = int(words[3])
        elif words[:1] == ["DIEAREA"]:
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif words[:1] == ["ROW"]:
            # Rows stay in database units: x, y, orientation, sites, step
            design["rows"].append((int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])))
        elif words[:1] == ["COMPONENTS"]:
            break
    scale = 1.0 / design["units"]

    for words in def_statements(lines, "COMPONENTS"):
        name, master = unescape(words[1]), words[2]
        place = None
        for status in ("PLACED", "FIXED", "FIRM", "COVER"):
            if status in words:
                at = words.index(status)
                place = (int(words[at + 2]) * scale, int(words[at + 3]) * scale, words[at + 5], status)
        design["components"][name] = {"master": master, "place": place}

    for words in def_statements(lines, "PINS"):
        name = unescape(words[1])
        layers = [words[at + 1] for at, word in enumerate(words) if word == "LAYER"]
        shape = None
        if "LAYER" in words:
            at = words.index("LAYER")
            shape = tuple(int(words[at + offset]) * scale for offset in (3, 4, 7, 8))
        where = None
        placed = None
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                where = (int(words[at + 2]) * scale, int(words[at + 3]) * scale)
                placed = status
        special = "SPECIAL" in words
        design["pins"][name] = {"layers": layers, "at": where, "special": special,
                                "shape": shape, "status": placed}

    for words in def_statements(lines, "NETS"):
        name, connections, at = unescape(words[1]), [], 2
        routed_layers = []
        # Connections come before the first '+'; after it, a routed DEF's
        # points are in parentheses too.
        wired = False
        while at < len(words):
            if words[at] == "+":
                wired = True
            if words[at] == "(" and not wired:
                connections.append((unescape(words[at + 1]), words[at + 2]))
                at += 4
                continue
            if words[at] in ("ROUTED", "NEW", "FIXED", "COVER") and at + 1 < len(words):
                routed_layers.append(words[at + 1])
            at += 1
        design["nets"][name] = {"connections": connections, "layers": routed_layers}

    for words in def_statements(lines, "REGIONS"):
        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
        design["regions"][unescape(words[1])] = tuple(number * scale for number in numbers[:4])

    for words in def_statements(lines, "GROUPS"):
        end = words.index("+") if "+" in words else words.index(";")
        design["groups"][unescape(words[1])] = [unescape(word) for word in words[2:end]]
    return design


# ------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------
class Netlist:
    def __init__(self, design, masters):
        self.design, self.masters = design, masters
        self.pin_net = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.port_net = {}
        for net, facts in design["nets"].items():
            for inst, pin in facts["connections"]:
                if inst == "PIN":
                    self.port_net[pin] = net
                    continue
                self.pin_net[(inst, pin)] = net
                master = masters.get(design["components"].get(inst, {}).get("master"), {"pins": {}})
                if master["pins"].get(pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def ports_on(self, net):
        if not hasattr(self, "net_ports"):
            self.net_ports = defaultdict(list)
            for port, port_net in self.port_net.items():
                self.net_ports[port_net].append(port)
        return self.net_ports.get(net, [])

    def is_driven(self, net):
        return net in self.driver or bool(self.ports_on(net))

    def is_flop(self, inst):
        return "CLK" in self.masters.get(self.master(inst), {"pins": {}})["pins"] \
            and not self.master(inst).startswith("ICG")

    def input_pins(self, inst):
        pins = self.masters.get(self.master(inst), {"pins": {}})["pins"]
        return [pin for pin, direction in pins.items() if direction == "INPUT"]

    def output_nets(self, inst):
        pins = self.masters.get(self.master(inst), {"pins": {}})["pins"]
        return [self.pin_net[(inst, pin)] for pin, direction in pins.items()
                if direction == "OUTPUT" and (inst, pin) in self.pin_net]

    def clock_port(self, inst, pin="CLK"):
        """The clock port behind a clock pin, through buffers, inverters and clock gates."""
        net = self.pin_net.get((inst, pin))
        for _ in range(32):
            if net is None:
                return None
            ports = [pin for pin, port_net in self.port_net.items() if port_net == net]
            if ports:
                return ports[0]
            if net not in self.driver:
                return None
            cell = self.driver[net][0]
            pin = "CLK" if (cell, "CLK") in self.pin_net else "A"
            net = self.pin_net.get((cell, pin))
        return None

    def follow_to(self, net, wanted, depth=6):
        """The first load that is wanted, through buffers and inverters that repairs put on the net."""
        front = deque([(net, 0)])
        while front:
            net, level = front.popleft()
            for inst, pin in self.loads.get(net, []):
                if wanted(inst, pin):
                    return inst, pin
                if level < depth and re.match(r"^(BUF|INV|CKINV)", self.master(inst)) and pin == "A":
                    front.append((self.pin_net.get((inst, "Y")), level + 1))
        return None

    def registers_after(self, net, depth=3):
        """The registers that an input net reaches through at most so many gates."""
        found, front = set(), [net]
        for _ in range(depth):
            following = []
            for current in front:
                for inst, pin in self.loads.get(current, []):
                    if self.is_flop(inst):
                        found.add(inst)
                    elif self.masters.get(self.master(inst), {}).get("class") != "BLOCK":
                        following += self.output_nets(inst)
            front = following
        return found

    def registers_behind(self, port, depth=4):
        """Registers that drive an output port through at most so many single-input cells."""
        net = self.port_net.get(port)
        for _ in range(depth):
            if net not in self.driver:
                return []
            cell = self.driver[net][0]
            if self.is_flop(cell):
                return [cell]
            inputs = self.input_pins(cell)
            if len(inputs) != 1:
                return []
            net = self.pin_net.get((cell, inputs[0]))
        return []

    def reaches_port(self, inst, pattern, stages):
        """Whether a macro's outputs reach a matching output port within so many register stages."""
        front = deque((net, 0) for net in self.output_nets(inst))
        seen = set()
        while front:
            net, stage = front.popleft()
            if net in seen:
                continue
            seen.add(net)
            if any(port_net == net and fnmatch.fnmatchcase(port, pattern)
                   for port, port_net in self.port_net.items()):
                return True
            for cell, _ in self.loads[net]:
                if self.masters.get(self.master(cell), {}).get("class") == "BLOCK":
                    continue
                step = stage + 1 if self.is_flop(cell) else stage
                if step <= stages:
                    front.extend((out, step) for out in self.output_nets(cell))
        return False


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failed = 0
        self.skipped = 0

    def result(self, name, passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
        self.failed += 0 if passed else 1

    def skip(self, name, text):
        print(f"SKIP {name}: {text}")
        self.skipped += 1


def read_pin_placement(path):
    pins = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("place_pin"):
                continue
            match = re.match(r"place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} "
                             r"-pin_size \{(\S+) (\S+)\}\s*$", line)
            if not match:
                raise ValueError(f"{path}: unparsed line: {line.strip()}")
            name, layer = match.group(1), match.group(2)
            numbers = [float(value) for value in match.groups()[2:]]
            pins[name] = (layer, tuple(numbers[:2]), tuple(numbers[2:]))
    if not pins:
        raise ValueError(f"{path}: no place_pin line")
    return pins


def box_of(design, masters, inst):
    x, y, orientation, _ = design["components"][inst]["place"]
    width, height = masters[design["components"][inst]["master"]]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------
def tcl_round(value):
    return math.floor(value + 0.5) if value >= 0 else -math.floor(0.5 - value)


def numbers_of(text):
    return [float(word) for word in tcl_list(text)]


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def spare_points(settings, core):
    """Grid points of the spare groups, in the order that numbers the groups."""
    pitch_x, pitch_y = numbers_of(settings["spare_grid_pitch"])
    origin_x, origin_y = numbers_of(settings["spare_grid_origin"])
    xs, ys = [], []
    x, y = origin_x, origin_y
    while x < core[2]:
        xs.append(x)
        x += pitch_x
    while y < core[3]:
        ys.append(y)
        y += pitch_y
    points = [(x, y, "base") for y in ys for x in xs]
    dense = [numbers_of(region) for region in tcl_list(settings["spare_dense_regions"])]
    for y in ys:
        for x in xs:
            centre_x, centre_y = x + pitch_x / 2.0, y + pitch_y / 2.0
            if centre_x >= core[2] or centre_y >= core[3]:
                continue
            if any(inside(centre_x, centre_y, region) for region in dense):
                points.append((centre_x, centre_y, "dense"))
    points += [tuple(numbers_of(point)) + ("extra",) for point in tcl_list(settings["spare_extra_points"])]
    return points


def spare_keep_out(settings, design, masters, macros, core):
    """Macros with their halo and the DAC strip, in database units."""
    units = design["units"]
    halo = round(float(settings["macro_halo"]) * units)
    boxes = []
    for macro in macros:
        x0, y0, x1, y1 = (round(value * units) for value in box_of(design, masters, macro))
        boxes.append((x0 - halo, y0 - halo, x1 + halo, y1 + halo))
    core_dbu = [round(value * units) for value in core]
    middle = (core_dbu[1] + core_dbu[3]) // 2
    half = round(float(settings["dac_band"]) / 2 * units)
    boxes.append((core_dbu[2] - round(float(settings["dac_strip"]) * units), middle - half,
                  core_dbu[2], middle + half))
    return boxes


def row_spanning(rows, y, x0, x1):
    return next((row for row in rows if row[1] == y and row[0] <= x0 and row[0] + row[3] * row[4] >= x1), None)


def spare_fits(point, widths, settings, design, keep_out, core):
    """Whether the outline of a group, without the taps it may have to pass,
    clears every keep-out within the allowed shift. Taps only widen a group,
    so a point where even this fails cannot take one."""
    units = design["units"]
    site = round(float(settings["site_width"]) * units)
    row_height = round(float(settings["row_height"]) * units)
    core_dbu = [round(value * units) for value in core]
    width = max(widths)
    point_x, point_y = round(point[0] * units), round(point[1] * units)
    row_index = tcl_round((point_y - core_dbu[1]) / row_height) - 1
    y1 = core_dbu[1] + row_index * row_height
    start = core_dbu[0] + tcl_round((point_x - width // 2 - core_dbu[0]) / site) * site
    max_shift = round(numbers_of(settings["spare_grid_pitch"])[0] / 2 * units) // site
    for shift in range(-max_shift, max_shift + 1):
        box = (start + shift * site, y1, start + shift * site + width, y1 + 2 * row_height)
        if box[0] < core_dbu[0] or box[2] > core_dbu[2] or box[1] < core_dbu[1] or box[3] > core_dbu[3]:
            continue
        if any(overlaps(box, keep) for keep in keep_out):
            continue
        if row_spanning(design["rows"], y1, box[0], box[2]) and \
                row_spanning(design["rows"], y1 + row_height, box[0], box[2]):
            return True
    return False


def spare_function(master):
    """The function of a cell, its master's name without drive and threshold (NAND2x1_ASAP7_75t_R is NAND2)."""
    match = re.match(r"([A-Z][A-Z0-9]*?)xp?\d", master)
    return match.group(1) if match else master.split("_")[0]


def read_spare_report(path):
    """Groups, cells, nets and end counts of a spare report."""
    groups, cells, nets, free, end, used_total = {}, {}, {}, {}, None, None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                if end is not None:
                    raise ValueError("record after the end line")
                if words[0] == "group" and len(words) in (9, 11) and words[2] == "centre" \
                        and words[5] == "threshold" and words[6] in ("LVT", "RVT") and words[7] == "cells" \
                        and words[9:10] in ([], ["used"]) and words[1] not in groups:
                    groups[words[1]] = {"centre": (float(words[3]), float(words[4])), "threshold": words[6],
                                        "cells": int(words[8]), "used": int(words[10]) if len(words) == 11 else None}
                elif words[0] == "cell" and len(words) >= 10 and words[8] == "dont_touch" \
                        and words[9] in ("0", "1") and words[2] not in cells:
                    rest, clock, chain, mark = words[10:], None, None, None
                    if rest[-1:] in (["used"], ["free"]):
                        mark, rest = rest[-1], rest[:-1]
                    if rest[:1] == ["-"]:
                        rest = rest[1:]
                    elif rest[:1] == ["clock"] and len(rest) >= 2:
                        clock, rest = rest[1], rest[2:]
                    if len(rest) == 4 and rest[0] == "chain" and rest[2] == "position":
                        chain, rest = (int(rest[1]), int(rest[3])), []
                    if rest:
                        raise ValueError("unknown fields")
                    cells[words[2]] = {"group": words[1], "master": words[3], "at": (float(words[4]), float(words[5])),
                                       "orient": words[6], "status": words[7], "dont_touch": words[9] == "1",
                                       "clock": clock, "chain": chain, "mark": mark}
                elif words[0] == "net" and len(words) == 6 and words[2] == "dont_touch" and words[3] in ("0", "1") \
                        and words[4] == "loads" and words[1] not in nets:
                    nets[words[1]] = {"dont_touch": words[3] == "1", "loads": int(words[5])}
                elif words[0] == "free" and len(words) >= 2 and len(words) % 2 == 0 and words[1] not in free:
                    free[words[1]] = {function: int(count) for function, count in zip(words[2::2], words[3::2])}
                elif words[0] == "end" and len(words) in (5, 7) and words[1] == "groups" and words[3] == "cells" \
                        and words[5:6] in ([], ["used"]):
                    end = (int(words[2]), int(words[4]))
                    used_total = int(words[6]) if len(words) == 7 else None
                else:
                    raise ValueError("unknown record")
            except ValueError:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}") from None
    if end is None:
        raise ValueError(f"{path}: no end line")
    if end != (len(groups), len(cells)):
        raise ValueError(f"{path}: end line gives {end[0]} groups and {end[1]} cells, "
                         f"the report holds {len(groups)} and {len(cells)}")
    for group, facts in groups.items():
        listed = sum(1 for cell in cells.values() if cell["group"] == group)
        if listed != facts["cells"]:
            raise ValueError(f"{path}: {group} gives {facts['cells']} cells and lists {listed}")

    # A report of a changed layout marks every cell used or free, gives the
    # used count of every group and of the whole, and counts the free cells
    # of each group by function, tie cells left out.
    marked = any(cell["mark"] is not None for cell in cells.values())
    if any((cell["mark"] is not None) != marked for cell in cells.values()) \
            or any((facts["used"] is not None) != marked for facts in groups.values()) \
            or (used_total is not None) != marked or (set(free) != set(groups) if marked else free):
        raise ValueError(f"{path}: used and free marks, used counts or free records on some groups only")
    for group, facts in groups.items() if marked else ():
        members = [cell for cell in cells.values() if cell["group"] == group]
        used = sum(1 for cell in members if cell["mark"] == "used")
        if used != facts["used"]:
            raise ValueError(f"{path}: {group} gives {facts['used']} used cells and marks {used}")
        counted = defaultdict(int)
        for cell in members:
            if cell["mark"] == "free" and not cell["master"].startswith("TIE"):
                counted[spare_function(cell["master"])] += 1
        if any(free[group].get(function, 0) != count for function, count in counted.items()) \
                or any(count != counted.get(function, 0) for function, count in free[group].items()):
            raise ValueError(f"{path}: the free cells of {group} are not the ones marked free")
    used = sum(1 for cell in cells.values() if cell["mark"] == "used")
    if marked and used_total != used:
        raise ValueError(f"{path}: end line gives {used_total} used cells, the report marks {used}")
    return groups, cells, nets


# ------------------------------------------------------------------
# Spare cells in use
# ------------------------------------------------------------------
CHAIN_PASS = re.compile(r"^(BUF|HB|INV|CKINV)")


def spare_tie_pins(netlist, members, flop_names, tie_name):
    """The pins of a group that sit on its tie net while no cell is used."""
    pins = set()
    for name, inst in members.items():
        if name in flop_names:
            pins.add((inst, "D"))
        elif name != tie_name:
            pins |= {(inst, pin) for pin in netlist.input_pins(inst)}
    return pins


def functional_loads(netlist, net, depth=8):
    """Loads behind a flip-flop's QN other than its way to the next scan
    input or scan_out, through the buffers, inverters and lock-up latches
    that the chain passes."""
    found, front, seen = [], deque([(net, 0)]), set()
    while front:
        net, level = front.popleft()
        if net is None or net in seen:
            continue
        seen.add(net)
        found += [("PIN", port) for port in netlist.ports_on(net) if not port.startswith("scan_out")]
        for inst, pin in netlist.loads.get(net, []):
            master = netlist.master(inst)
            if pin == "SI":
                continue
            if level < depth and pin == "A" and CHAIN_PASS.match(master):
                front.append((netlist.pin_net.get((inst, "Y")), level + 1))
            elif level < depth and pin == "D" and master.startswith("DLL"):
                front.append((netlist.pin_net.get((inst, "Q")), level + 1))
            else:
                found.append((inst, pin))
    return found


def spare_usage(netlist, members, flop_names, tie_name, tie_net):
    """The cells of one group that a change has wired into the logic, each
    with what shows it: an input off the tie net, or an output that drives
    a load (for a flip-flop, a load other than its scan chain)."""
    used = {}
    for name, inst in members.items():
        if name == tie_name:
            continue
        signs = []
        if name in flop_names:
            net = netlist.pin_net.get((inst, "D"))
            if net != tie_net:
                signs.append(f"D on {net or 'no net'}")
            loads = functional_loads(netlist, netlist.pin_net.get((inst, "QN")))
            if loads:
                signs.append(f"QN drives {len(loads)} functional pins, first {' '.join(loads[0])}")
        else:
            pins = netlist.masters[netlist.master(inst)]["pins"]
            for pin, direction in sorted(pins.items()):
                net = netlist.pin_net.get((inst, pin))
                if direction == "INPUT" and net != tie_net:
                    signs.append(f"{pin} on {net or 'no net'}")
                elif direction == "OUTPUT" and net is not None:
                    count = len(netlist.loads.get(net, [])) + len(netlist.ports_on(net))
                    if count:
                        signs.append(f"{pin} drives {count} pins")
        if signs:
            used[inst] = signs
    return used


def read_spare_changes(path, prefix, cell_names, tie_name):
    """The spare cells that a change list names, other than tie cells. Any
    word that is a spare cell's name, alone or with a pin, counts."""
    pattern = re.compile(rf"(?<![\w.\\]){re.escape(prefix)}(0|[1-9]\d*)_({'|'.join(map(re.escape, cell_names))})(?!\w)")
    with open(path) as handle:
        text = handle.read()
    named = {match.group(0) for match in pattern.finditer(text) if match.group(2) != tie_name}
    if not named:
        raise ValueError(f"{path} names no spare cell")
    return named


def check_spare_usage(report, args, netlist, groups, prefix, cell_names, flop_names, tie_name, usage):
    faults = []
    for index, members in sorted(groups.items()):
        tie_net = f"{prefix}{index}_{args.spare_tie_net}"
        for name, inst in members.items():
            if inst not in usage:
                continue
            if name in flop_names:
                net = netlist.pin_net.get((inst, "D"))
                if net is None or not netlist.is_driven(net):
                    faults.append(f"{inst} D on {net or 'no net'}, which nothing drives")
                elif net == tie_net:
                    faults.append(f"{inst} drives functional loads with D still on {tie_net}")
                continue
            for pin in netlist.input_pins(inst):
                net = netlist.pin_net.get((inst, pin))
                if net is None or not netlist.is_driven(net):
                    faults.append(f"{inst} {pin} on {net or 'no net'}, which nothing drives")
            if not any(sign.split()[1:2] == ["drives"] for sign in usage[inst]):
                faults.append(f"{inst} drives nothing")

    counts = []
    for index, members in sorted(groups.items()):
        names = [name for name, inst in members.items() if inst in usage]
        if names:
            order = {name: at for at, name in enumerate(cell_names)}
            counts.append(f"{prefix}{index} {len(names)} ({' '.join(sorted(names, key=order.get))})")
    text = f"{len(usage)} cells used in {len(counts)} of {len(groups)} groups" + \
        (f": {', '.join(counts)}; 0 in every other group" if counts else "")

    if args.spare_changes:
        try:
            named = read_spare_changes(args.spare_changes, prefix, cell_names, tie_name)
        except (OSError, ValueError) as error:
            faults.append(str(error))
        else:
            faults += [f"{inst} in {args.spare_changes}, not used in the DEF" for inst in sorted(named - set(usage))]
            faults += [f"{inst} used in the DEF, not in {args.spare_changes}" for inst in sorted(set(usage) - named)]
            text += f"; change list {args.spare_changes} names {len(named)} cells"
    else:
        text += "; no change list given"
    report.result("spare_usage", not faults, text + (f"; {'; '.join(faults[:4])}" if faults else ""))


def check_spares(report, args, settings, design, masters, netlist, core, macros, chains, scan_enable_reached):
    components = design["components"]
    units = design["units"]
    prefix = settings["spare_prefix"]
    cell_list = tcl_list(settings["spare_cells"])
    cell_names, listed_masters = cell_list[0::2], dict(zip(cell_list[0::2], cell_list[1::2]))
    flop_names, tie_name = tcl_list(settings["spare_flops"]), settings["spare_tie"]
    args.spare_tie_net = settings["spare_tie_net"]
    gate_names = [name for name in cell_names if name not in flop_names and name != tie_name]
    lvt_regions = [numbers_of(region) for region in tcl_list(settings["spare_lvt_regions"])]
    reach = float(settings["spare_reach"])
    points = spare_points(settings, core)
    keep_out = spare_keep_out(settings, design, masters, macros, core)

    # Groups and their masters
    groups, strays = defaultdict(dict), []
    pattern = re.compile(rf"{re.escape(prefix)}(0|[1-9]\d*)_(\w+)")
    for name in components:
        match = pattern.fullmatch(name)
        if match and int(match.group(1)) < len(points) and match.group(2) in listed_masters:
            groups[int(match.group(1))][match.group(2)] = name
        elif name.startswith(prefix):
            strays.append(name)
    for net in design["nets"]:
        match = pattern.fullmatch(net)
        if net.startswith(prefix) and not (match and match.group(2) == args.spare_tie_net and int(match.group(1)) in groups):
            strays.append(net)

    def lvt(index):
        return any(inside(points[index][0], points[index][1], region) for region in lvt_regions)

    def wanted_master(index, name):
        master = listed_masters[name]
        return re.sub(r"_R$", "_L", master) if lvt(index) and name in gate_names else master

    incomplete, wrong = [], []
    for index, members in sorted(groups.items()):
        missing = [name for name in cell_names if name not in members]
        if missing:
            incomplete.append(f"{prefix}{index} lacks {' '.join(missing)}")
        wrong += [f"{inst} is {components[inst]['master']}, not {wanted_master(index, name)}"
                  for name, inst in members.items() if components[inst]["master"] != wanted_master(index, name)]
    if not groups:
        report.result("spare_groups", False, f"0 groups for {len(points)} points, {len(strays)} {prefix} names "
                      f"outside a group: no spare group in the DEF")
        for item in ("spare_usage", "spare_places", "spare_ties", "spare_flops"):
            report.result(item, False, "no spare group in the DEF")
        check_spare_dont_touch(report, args, design, masters, netlist, groups, prefix, flop_names, tie_name, lvt,
                               chains, {})
        report.result("spare_reach", False, "no spare group in the DEF")
        return

    # Points without a group: the rows of the group start at dff0 and dff1
    rows = (cell_names[:cell_names.index(flop_names[1])], cell_names[cell_names.index(flop_names[1]):])
    widths = [round(sum(masters[listed_masters[name]]["size"][0] for name in row) * units) for row in rows]
    dropped, placeable = [], []
    for index, point in enumerate(points):
        if index in groups:
            continue
        where = f"{prefix}{index} ({point[0]:.1f}, {point[1]:.1f})"
        (placeable if spare_fits(point, widths, settings, design, keep_out, core) else dropped).append(where)
    cell_count = sum(len(members) for members in groups.values())
    lvt_count = sum(1 for index in groups if lvt(index))
    problems = incomplete + wrong + [f"{name} is outside a group" for name in strays] + \
        [f"no group at {where}, where one fits" for where in placeable]
    report.result("spare_groups", not problems,
                  f"{len(groups)} groups for {len(points)} points ({lvt_count} LVT), {cell_count} cells, "
                  f"{len(incomplete)} incomplete, {len(wrong)} with a wrong master, {len(strays)} {prefix} names "
                  f"outside a group; points that cannot take a group: {', '.join(dropped) or 'none'}"
                  + (f"; {'; '.join(problems[:4])}" if problems else ""))

    # Cells that a change in metal has wired into the logic
    usage = {}
    for index, members in groups.items():
        usage.update(spare_usage(netlist, members, flop_names, tie_name, f"{prefix}{index}_{args.spare_tie_net}"))
    check_spare_usage(report, args, netlist, groups, prefix, cell_names, flop_names, tie_name, usage)

    centres = check_spare_places(report, settings, design, masters, core, groups, points, keep_out)
    check_spare_ties(report, netlist, groups, prefix, flop_names, tie_name, args.spare_tie_net, usage)
    check_spare_flops(report, settings, netlist, components, groups, flop_names, chains, scan_enable_reached, usage)
    check_spare_dont_touch(report, args, design, masters, netlist, groups, prefix, flop_names, tie_name, lvt, chains,
                           usage)
    check_spare_reach(report, settings, design, masters, netlist, centres, prefix, reach)


def check_spare_places(report, settings, design, masters, core, groups, points, keep_out):
    components, units = design["components"], design["units"]
    pitch_x = numbers_of(settings["spare_grid_pitch"])[0]
    row_height = round(float(settings["row_height"]) * units)
    core_dbu = [round(value * units) for value in core]
    prefix = settings["spare_prefix"]
    spare_cells = {inst for members in groups.values() for inst in members.values()}

    # Other cells by 10 um bin, to find overlaps
    bin_size = 10 * units
    bins = defaultdict(list)
    for name, facts in components.items():
        if name in spare_cells or masters[facts["master"]]["class"] == "BLOCK":
            continue
        box = tuple(round(value * units) for value in box_of(design, masters, name))
        for column in range(box[0] // bin_size, box[2] // bin_size + 1):
            for line in range(box[1] // bin_size, box[3] // bin_size + 1):
                bins[(column, line)].append((name, box))

    not_fixed, off_row, not_two_rows, off_point, kept_out, outside, overlapping = [], [], [], [], [], [], []
    centres, worst_x, worst_y = {}, (0.0, ""), (0.0, "")
    for index, members in sorted(groups.items()):
        group = f"{prefix}{index}"
        boxes = {}
        for inst in members.values():
            x, y, orientation, status = components[inst]["place"]
            box = tuple(round(value * units) for value in box_of(design, masters, inst))
            boxes[inst] = box
            if status != "FIXED":
                not_fixed.append(f"{inst} {status}")
            row = row_spanning(design["rows"], box[1], box[0], box[2])
            if row is None or (box[0] - row[0]) % row[4] or orientation != row[2]:
                off_row.append(f"{inst} at ({x:.3f}, {y:.3f}) {orientation}")
            if any(overlaps(box, keep) for keep in keep_out):
                kept_out.append(inst)
            if box[0] < core_dbu[0] or box[2] > core_dbu[2] or box[1] < core_dbu[1] or box[3] > core_dbu[3]:
                outside.append(inst)
            seen = set()
            for column in range(box[0] // bin_size, box[2] // bin_size + 1):
                for line in range(box[1] // bin_size, box[3] // bin_size + 1):
                    for other, other_box in bins.get((column, line), []):
                        if other not in seen and overlaps(box, other_box):
                            overlapping.append(f"{inst} on {other}")
                            seen.add(other)
        names = sorted(boxes)
        overlapping += [f"{inst} on {other}" for at, inst in enumerate(names)
                        for other in names[at + 1:] if overlaps(boxes[inst], boxes[other])]
        bottoms = sorted({box[1] for box in boxes.values()})
        if len(bottoms) != 2 or bottoms[1] - bottoms[0] != row_height \
                or any(box[3] - box[1] != row_height for box in boxes.values()):
            not_two_rows.append(group)
        outline = [min(box[0] for box in boxes.values()), min(box[1] for box in boxes.values()),
                   max(box[2] for box in boxes.values()), max(box[3] for box in boxes.values())]
        centre = ((outline[0] + outline[2]) / 2.0 / units, (outline[1] + outline[3]) / 2.0 / units)
        centres[group] = centre
        offset_x, offset_y = centre[0] - points[index][0], centre[1] - points[index][1]
        if abs(offset_x) > pitch_x / 2 + 1e-6 or abs(offset_y) > row_height / units + 1e-6:
            off_point.append(f"{group} at ({centre[0]:.2f}, {centre[1]:.2f}) for ({points[index][0]:.1f}, "
                             f"{points[index][1]:.1f})")
        if abs(offset_x) > abs(worst_x[0]):
            worst_x = (offset_x, group)
        if abs(offset_y) > abs(worst_y[0]):
            worst_y = (offset_y, group)

    problems = not_fixed + off_row + [f"{group} not in two abutting rows" for group in not_two_rows] + off_point + \
        [f"{inst} in a keep-out" for inst in kept_out] + [f"{inst} outside the core" for inst in outside] + overlapping
    cell_count = sum(len(members) for members in groups.values())
    report.result("spare_places", not problems,
                  f"{cell_count} cells in {len(groups)} groups, {len(not_fixed)} not fixed, {len(off_row)} off a "
                  f"row, site or orientation, {len(not_two_rows)} groups not in two abutting rows, {len(off_point)} "
                  f"groups off their point, {len(kept_out)} cells in a macro halo or the DAC strip, {len(outside)} "
                  f"outside the core, {len(overlapping)} overlapping another cell; largest offset of a centre from "
                  f"its point {worst_x[0]:+.2f} um in x ({worst_x[1]}, at most {pitch_x / 2:.2f}) and "
                  f"{worst_y[0]:+.3f} um in y ({worst_y[1]})" + (f"; {'; '.join(problems[:4])}" if problems else ""))
    return centres


def check_spare_ties(report, netlist, groups, prefix, flop_names, tie_name, tie_net, usage):
    """Every pin of a free cell on its group's tie net. A used cell may
    keep some of its pins there."""
    problems, tied, kept = [], 0, 0
    for index, members in sorted(groups.items()):
        net = f"{prefix}{index}_{tie_net}"
        pins = spare_tie_pins(netlist, members, flop_names, tie_name)
        expected = {(inst, pin) for inst, pin in pins if inst not in usage}
        allowed = pins - expected
        tie = members.get(tie_name)
        if net not in netlist.design["nets"]:
            problems.append(f"{net} missing")
            continue
        driver = netlist.driver.get(net)
        if tie is None or driver is None or driver[0] != tie:
            problems.append(f"{net} driven by {driver[0] if driver else 'nothing'}, not by {tie}")
        loads = set(netlist.loads.get(net, []))
        loads |= {(pin, "PIN") for pin, port_net in netlist.port_net.items() if port_net == net}
        missing, extra = expected - loads, loads - expected - allowed
        problems += [f"{net} misses {inst} {pin}" for inst, pin in sorted(missing)]
        problems += [f"{net} reaches {inst} {pin}" for inst, pin in sorted(extra)]
        tied += len(expected & loads)
        kept += len(allowed & loads)
    report.result("spare_ties", not problems,
                  f"{len(groups)} tie nets, {tied} pins of free cells tied, {kept} of used cells still tied; "
                  + ("; ".join(problems[:4]) or "no faults"))


def check_spare_flops(report, settings, netlist, components, groups, flop_names, chains, scan_enable_reached, usage):
    clocks = tcl_list(settings["scan_domain_order"])
    prefix = settings["spare_prefix"]
    spare_flops = {members[name] for members in groups.values() for name in flop_names if name in members}
    place_in_chain = {member: (chain, position) for chain, (members, _) in chains.items()
                      for position, member in enumerate(members)}
    per_clock, used_chains, problems = defaultdict(int), set(), []
    for flop in sorted(spare_flops):
        if (flop, "SE") not in scan_enable_reached:
            problems.append(f"{flop} SE on {netlist.pin_net.get((flop, 'SE'), 'no net')}, not on scan_en")
        clock = netlist.clock_port(flop)
        if clock not in clocks:
            problems.append(f"{flop} CLK from {clock or 'no port'}, not a clock")
            continue
        per_clock[clock] += 1
        if flop not in place_in_chain:
            problems.append(f"{flop} in no chain")
            continue
        chain, position = place_in_chain[flop]
        used_chains.add(chain)
        members, domains = chains[chain]

        # The nearest chained flops that are not spares, before and after
        neighbours = []
        for step in (-1, 1):
            at = position + step
            while 0 <= at < len(members) and members[at] in spare_flops:
                at += step
            if 0 <= at < len(members):
                neighbours.append(domains[at])
        if clock not in neighbours:
            problems.append(f"{flop} ({clock}) sits in chain {chain} between flops of "
                            f"{' and '.join(str(domain) for domain in neighbours) or 'nothing'}")
    report.result("spare_flops", not problems,
                  f"{len(spare_flops)} spare flops ({len(spare_flops & set(usage))} used), per clock "
                  f"{dict(sorted(per_clock.items()))}, in {len(used_chains)} chains; "
                  + ("; ".join(problems[:4]) or "no faults"))


def check_spare_dont_touch(report, args, design, masters, netlist, groups, prefix, flop_names, tie_name, lvt, chains,
                           usage):
    if args.no_spare_report:
        report.skip("spare_dont_touch", "no spare report (--no-spare-report), so dont_touch is not checked")
        return
    if not args.spare_report:
        report.result("spare_dont_touch", False,
                      "no spare report given (--spare-report FILE), and a DEF carries no dont_touch")
        return
    try:
        listed_groups, listed_cells, listed_nets = read_spare_report(args.spare_report)
    except (OSError, ValueError) as error:
        report.result("spare_dont_touch", False, str(error))
        return

    components = design["components"]
    place_in_chain = {member: chain for chain, (members, _) in chains.items() for member in members}
    differ, flags = [], []
    names = {f"{prefix}{index}": index for index in groups}
    differ += [f"{group} not in the DEF" for group in listed_groups if group not in names]
    differ += [f"{group} not in the report" for group in names if group not in listed_groups]
    counts = defaultdict(int)
    for group, index in names.items():
        facts = listed_groups.get(group)
        if facts and facts["threshold"] != ("LVT" if lvt(index) else "RVT"):
            differ.append(f"{group} {facts['threshold']}")
        for name, inst in groups[index].items():
            cell = listed_cells.get(inst)
            if cell is None:
                differ.append(f"{inst} not in the report")
                continue
            box = box_of(design, masters, inst)
            x, y, orientation, _ = components[inst]["place"]
            if cell["group"] != group or cell["master"] != components[inst]["master"] \
                    or not (box[0] - 0.001 <= cell["at"][0] <= box[2] + 0.001
                            and box[1] - 0.001 <= cell["at"][1] <= box[3] + 0.001) \
                    or ORIENT_DEF.get(cell["orient"], cell["orient"]) != orientation \
                    or cell["status"] not in ("FIXED", "FIRM", "LOCKED"):
                differ.append(f"{inst} {cell['master']} at {cell['at']} {cell['orient']} {cell['status']}")
            if cell["mark"] is not None and (cell["mark"] == "used") != (inst in usage):
                differ.append(f"{inst} marked {cell['mark']}, {'used' if inst in usage else 'free'} in the DEF")
            if name in flop_names:
                if cell["clock"] is not None and cell["clock"] != netlist.clock_port(inst):
                    differ.append(f"{inst} clock {cell['clock']}")
                if cell["chain"] is not None and cell["chain"][0] != place_in_chain.get(inst):
                    differ.append(f"{inst} chain {cell['chain'][0]}")
                if cell["dont_touch"]:
                    flags.append(f"{inst} dont_touch")
                else:
                    counts["flops"] += 1
            elif inst in usage and args.spare_report_after:
                # The change clears dont_touch on the cells that it wires.
                if cell["dont_touch"]:
                    flags.append(f"{inst} used and still dont_touch")
                else:
                    counts["used gates"] += 1
            elif not cell["dont_touch"]:
                flags.append(f"{inst} not dont_touch")
            else:
                counts["tie cells" if name == tie_name else "gates"] += 1
        net = f"{group}_{args.spare_tie_net}"
        if net not in design["nets"]:
            continue
        facts = listed_nets.get(net)
        loads = len(netlist.loads.get(net, []))
        # A report of the layout before the change counts the pins that
        # used cells have since taken off the tie net.
        left = {(inst, pin) for inst, pin in spare_tie_pins(netlist, groups[index], flop_names, tie_name)
                if inst in usage and netlist.pin_net.get((inst, pin)) != net}
        if facts is None:
            differ.append(f"{net} not in the report")
        elif not facts["dont_touch"]:
            flags.append(f"{net} not dont_touch")
        elif facts["loads"] != loads and not (left and facts["loads"] == loads + len(left)):
            differ.append(f"{net} with {facts['loads']} loads, {loads} in the DEF"
                          + (f" and {len(left)} taken off by used cells" if left else ""))
        else:
            counts["tie nets"] += 1
            counts["counted before"] += facts["loads"] != loads
    spare_cells = {inst for members in groups.values() for inst in members.values()}
    differ += [f"{inst} not in the DEF" for inst in listed_cells if inst not in spare_cells]
    differ += [f"net {net} not in the DEF" for net in listed_nets if net not in design["nets"]]
    problems = flags + differ
    report.result("spare_dont_touch", bool(groups) and not problems,
                  f"{args.spare_report}: {counts['gates']} gates, {counts['tie cells']} tie cells and "
                  f"{counts['tie nets']} tie nets dont_touch, {counts['flops']} flops"
                  + (f" and {counts['used gates']} used gates" if args.spare_report_after else "")
                  + " without it; "
                  + (f"{counts['counted before']} tie nets with their loads before the change; "
                     if counts["counted before"] else "")
                  + f"{len(flags)} wrong flags, {len(differ)} records that differ from the DEF"
                  + (f": {'; '.join(problems[:4])}" if problems else "")
                  + ("" if groups else "; no spare group in the DEF"))


def check_spare_reach(report, settings, design, masters, netlist, centres, prefix, reach):
    units = design["units"]
    site_width, row_height = float(settings["site_width"]), float(settings["row_height"])

    # Centres by bin of the reach: a site within reach of a group finds it
    # in its own bin or the eight around it.
    bins = defaultdict(list)
    for group, (x, y) in centres.items():
        bins[(int(x // reach), int(y // reach))].append((x, y, group))
    everything = [(x, y, group) for group, (x, y) in centres.items()]
    around = {}

    def nearest(x, y):
        key = (int(x // reach), int(y // reach))
        if key not in around:
            around[key] = [centre for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                           for centre in bins.get((key[0] + dx, key[1] + dy), [])]
        best = min(((math.hypot(x - cx, y - cy), group) for cx, cy, group in around[key]), default=(math.inf, ""))
        if best[0] > reach:
            best = min((math.hypot(x - cx, y - cy), group) for cx, cy, group in everything)
        return best

    sites, worst = 0, (0.0, 0.0, 0.0, "")
    for row_x, row_y, _, count, step in design["rows"]:
        y = row_y / units + row_height / 2
        for site in range(count):
            x = (row_x + site * step) / units + site_width / 2
            distance, group = nearest(x, y)
            sites += 1
            if distance > worst[0]:
                worst = (distance, x, y, group)

    # Near the DAC port registers and each lane's elastic read logic
    def centroid(cells):
        boxes = [box_of(design, masters, cell) for cell in cells]
        return (sum(box[0] + box[2] for box in boxes) / 2 / len(boxes),
                sum(box[1] + box[3] for box in boxes) / 2 / len(boxes))

    problems, near = [], []
    dac_registers = [cell for cell in design["groups"].get("dac_strip", [])
                     if cell in design["components"] and netlist.is_flop(cell)]
    targets = [("DAC port registers", dac_registers)]
    for lane in range(4):
        targets.append((f"u_lane_read{lane}", [name for name in design["components"]
                                                if name.startswith(f"u_lane_read{lane}.") and netlist.is_flop(name)]))
    for label, cells in targets:
        if not cells:
            problems.append(f"no {label} found")
            continue
        distance, group = nearest(*centroid(cells))
        near.append(f"{label} ({len(cells)}) {distance:.1f} um from {group}")
        if distance > reach:
            problems.append(f"{label} {distance:.1f} um from the nearest group")
    if worst[0] > reach:
        problems.insert(0, f"site at ({worst[1]:.2f}, {worst[2]:.2f}) {worst[0]:.2f} um from the nearest group")
    report.result("spare_reach", sites > 0 and not problems,
                  f"largest distance from a site to a group centre {worst[0]:.2f} um at ({worst[1]:.2f}, "
                  f"{worst[2]:.2f}), nearest {worst[3]}, over all {sites} sites (at most {reach:.1f}); "
                  f"{', '.join(near)}" + (f"; {'; '.join(problems)}" if problems else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    spare_report = parser.add_mutually_exclusive_group()
    spare_report.add_argument("--spare-report", help="spare report of the placement, for dont_touch")
    parser.add_argument("--spare-report-after", action="store_true",
                        help="the spare report was written from the changed database, where used gates "
                             "have lost dont_touch")
    spare_report.add_argument("--no-spare-report", action="store_true",
                              help="no spare report exists; spare_dont_touch is skipped")
    parser.add_argument("--spare-changes", help="change list of a change in metal, whose spare cells must be "
                        "the ones that the DEF shows used")
    parser.add_argument("--placed-def", help="placement before the clock tree, on which utilization is measured "
                        "when --def is a later stage's")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters = read_lefs(args.lef)
    design = read_def(args.def_file)
    netlist = Netlist(design, masters)
    report = Report()
    number = lambda name: float(settings[name])

    # Outline
    margin, width, height = number("core_margin"), number("core_width"), number("core_height")
    core = (margin, margin, margin + width, margin + height)
    scale = 1.0 / design["units"]
    die = tuple(value * scale for value in design["die"])
    expected_die = (0.0, 0.0, width + 2 * margin, height + 2 * margin)
    report.result("outline", all(abs(a - b) < 0.01 for a, b in zip(die, expected_die)),
                  f"die {die[2]:.2f} x {die[3]:.2f} um, settings give {expected_die[2]:.2f} x {expected_die[3]:.2f}")
    aspect = width / height
    report.result("aspect", 1.5 <= aspect <= 1.7, f"core {width:.2f} x {height:.2f} um, {aspect:.2f}:1 (1.6:1 planned)")

    components = design["components"]
    unplaced = [name for name, facts in components.items() if facts["place"] is None]
    report.result("placed", not unplaced, f"{len(unplaced)} unplaced instances" +
                  (f", first {unplaced[0]}" if unplaced else ""))
    if unplaced:
        return 1

    # Utilization: standard cells without taps and fill, plus macros, over the
    # core, on the placement after scan insertion and timing repair. A later
    # stage's DEF also holds the clock tree and hold buffers, so its figure is
    # given beside the placement's.
    def areas(placed):
        cell_area = macro_area = 0.0
        for name, facts in placed.items():
            master = masters.get(facts["master"])
            if master is None:
                report.result("library", False, f"{name} uses {facts['master']}, which no LEF defines")
                return None
            area = master["size"][0] * master["size"][1]
            if master["class"] == "BLOCK":
                macro_area += area
            elif not PHYSICAL_ONLY.match(facts["master"]):
                cell_area += area
        return cell_area, macro_area

    checked = areas(components)
    placement = areas(read_def(args.placed_def)["components"]) if args.placed_def else checked
    if checked is None or placement is None:
        return 1
    core_area = width * height
    utilization = 100.0 * sum(placement) / core_area
    target, window = number("target_utilization"), number("utilization_window")
    text = (f"{utilization:.1f}% (cells {placement[0]:.0f} um2, macros {placement[1]:.0f} um2, "
            f"core {core_area:.0f} um2), target {target:.0f}% +- {window:.0f}")
    if args.placed_def:
        text = (f"{text}, on the placement {args.placed_def}; {100.0 * sum(checked) / core_area:.1f}% "
                f"(cells {checked[0]:.0f} um2) with the clock tree and repair of {args.def_file}")
    report.result("utilization", abs(utilization - target) <= window, text)

    # Macros: inside the core, apart, in their orientation and place
    macros = sorted(name for name, facts in components.items()
                    if masters[facts["master"]]["class"] == "BLOCK")
    boxes = {name: box_of(design, masters, name) for name in macros}
    outside = [name for name in macros if not (core[0] - 1e-6 <= boxes[name][0] and boxes[name][2] <= core[2] + 1e-6
                                               and core[1] - 1e-6 <= boxes[name][1] and boxes[name][3] <= core[3] + 1e-6)]
    clashing = [(a, b) for i, a in enumerate(macros) for b in macros[i + 1:] if overlaps(boxes[a], boxes[b])]
    report.result("macros_legal", not outside and not clashing,
                  f"{len(macros)} macros, {len(outside)} outside the core, {len(clashing)} overlapping pairs")

    roles = {}
    for name in macros:
        master = components[name]["master"]
        if master == "fakeregfile_32x46":
            roles[name] = "elastic"
        elif master == "fakeram7_64x28":
            roles[name] = "loading"
        elif master == "fakeregfile_64x64":
            roles[name] = "prefix" if netlist.reaches_port(name, "dac_data*", 3) else "reorder"
    wanted = dict(zip(tcl_list(settings["macro_orientation"])[0::2], tcl_list(settings["macro_orientation"])[1::2]))
    wrong = [f"{name} {components[name]['place'][2]} for {roles[name]}" for name in macros
             if name in roles and components[name]["place"][2] != ORIENT_DEF[wanted[roles[name]]]]
    counts = {role: sum(1 for value in roles.values() if value == role) for role in wanted}
    report.result("macro_orientation", not wrong and counts == {"elastic": 4, "loading": 2, "reorder": 2, "prefix": 2},
                  f"{counts}; wrong: {', '.join(wrong) or 'none'}")

    dac_strip = number("dac_strip")
    east = [name for name, role in roles.items() if role == "prefix" and core[2] - boxes[name][2] > dac_strip]
    west = [name for name, role in roles.items() if role == "elastic" and boxes[name][0] - core[0] > number("macro_halo")]
    report.result("macro_edges", not east and not west,
                  f"prefix buffers away from the east edge: {east or 'none'}; "
                  f"elastic buffers away from the west edge: {west or 'none'}")

    # Keep-outs: no standard cell in a macro's halo
    halo = number("macro_halo") - 0.01
    intruders = []
    for name, facts in components.items():
        master = masters[facts["master"]]
        if master["class"] == "BLOCK":
            continue
        box = box_of(design, masters, name)
        for macro in macros:
            outer = boxes[macro]
            if overlaps(box, (outer[0] - halo, outer[1] - halo, outer[2] + halo, outer[3] + halo)):
                intruders.append(f"{name} at {macro}")
    report.result("keep_out", not intruders, f"{len(intruders)} cells inside a macro halo of "
                  f"{number('macro_halo'):.2f} um" + (f", first {intruders[0]}" if intruders else ""))

    dac_ports = sorted(port for port in netlist.port_net if port.startswith("dac_data"))
    registers = {register for port in dac_ports for register in netlist.registers_behind(port)}
    # A routed layout puts an input buffer and hold buffers ahead of it.
    sync_register = netlist.registers_after(netlist.port_net.get("dac_frame_sync"), depth=8)
    far = [name for name in registers | sync_register if core[0] + width - box_of(design, masters, name)[0] > dac_strip]
    report.result("dac_registers", len(registers) == len(dac_ports) and len(sync_register) == 1 and not far,
                  f"{len(registers)} port registers for {len(dac_ports)} DAC outputs, "
                  f"{len(sync_register)} for dac_frame_sync, {len(far)} not wholly within "
                  f"{dac_strip:.0f} um of the east edge" + (f", first {sorted(far)[0]}" if far else ""))

    # Pins: sides, layers, core clock in the middle of the south edge
    sides = dict(zip(tcl_list(settings["pin_sides"])[0::2], tcl_list(settings["pin_sides"])[1::2]))
    misplaced = []
    for port, facts in design["pins"].items():
        if facts["special"]:
            continue
        side_of = [side for side, patterns in sides.items()
                   if any(fnmatch.fnmatchcase(port, pattern) for pattern in tcl_list(patterns))]
        x, y = facts["at"] if facts["at"] else (None, None)
        if x is None:
            misplaced.append(f"{port} unplaced")
            continue
        actual = "west" if x <= die[0] + 0.5 else "east" if x >= die[2] - 0.5 else \
                 "south" if y <= die[1] + 0.5 else "north" if y >= die[3] - 0.5 else "inside"
        if not side_of or actual != side_of[0]:
            misplaced.append(f"{port} {actual}")
    report.result("pin_sides", not misplaced, f"{len(misplaced)} ports off their edge" +
                  (f": {', '.join(misplaced[:6])}" if misplaced else ""))

    # Pins of the released placement, where settings name one
    released = settings.get("pin_placement", "")
    if released:
        path = os.path.join(os.path.dirname(os.path.abspath(args.settings)), "..", released)
        wanted_pins = read_pin_placement(path)
        moved = []
        for port, (layer, center, size) in sorted(wanted_pins.items()):
            facts = design["pins"].get(port)
            if not facts or not facts["at"] or not facts["shape"]:
                moved.append(f"{port} missing")
                continue
            x0, y0, x1, y1 = facts["shape"]
            actual_center = (facts["at"][0] + (x0 + x1) / 2.0, facts["at"][1] + (y0 + y1) / 2.0)
            actual_size = (x1 - x0, y1 - y0)
            if facts["layers"][:1] != [layer] or facts["status"] != "FIXED" \
                    or max(abs(a - b) for a, b in zip(actual_center + actual_size, center + size)) > 0.0005:
                moved.append(f"{port} {facts['layers'][:1]} at ({actual_center[0]:.3f}, "
                             f"{actual_center[1]:.3f}) {facts['status']}")
        extra = [port for port, facts in design["pins"].items()
                 if not facts["special"] and port not in wanted_pins]
        report.result("released_pins", bool(wanted_pins) and not moved and not extra,
                      f"{len(wanted_pins)} pins in {released}, {len(moved)} moved or not fixed, "
                      f"{len(extra)} not in it" + (f": {', '.join((moved + extra)[:4])}" if moved or extra else ""))
    else:
        report.result("released_pins", True, "no released pin placement is named (a new floorplan)")

    lane_pins_apart = []
    for name, role in roles.items():
        if role != "elastic":
            continue
        lane = (netlist.clock_port(name, "wclk") or "?").replace("_clk", "")
        ys = [facts["at"][1] for port, facts in design["pins"].items()
              if port.startswith(lane + "_") and facts["at"]]
        if not ys or min(abs(y - boxes[name][1]) for y in ys) > 20.0 and \
                min(abs(y - boxes[name][3]) for y in ys) > 20.0:
            lane_pins_apart.append(f"{name} ({lane})")
    report.result("lane_pins", not lane_pins_apart,
                  f"elastic buffers more than 20 um from their lane's pins: {lane_pins_apart or 'none'}")

    clock_pin = design["pins"].get("core_clk", {}).get("at")
    middle = die[2] / 2
    report.result("core_clock_pin", bool(clock_pin) and abs(clock_pin[0] - middle) <= 5.0 and clock_pin[1] <= die[1] + 0.5,
                  f"core_clk at {clock_pin}, middle of the south edge at x = {middle:.2f}")

    # Routing layers
    top = LAYER_LEVEL[settings["top_signal_layer"]]
    signal = [LAYER_LEVEL[layer] for layer in tcl_list(settings["signal_layers"])]
    clock = [LAYER_LEVEL[layer] for layer in tcl_list(settings["clock_layers"])]
    pin_layers = {layer for facts in design["pins"].values() if not facts["special"] for layer in facts["layers"]}
    wire_layers = {layer for facts in design["nets"].values() for layer in facts["layers"] if layer in LAYER_LEVEL}
    supply_layers = {layer for facts in design["pins"].values() if facts["special"] for layer in facts["layers"]}
    layers_ok = top <= 7 and max(signal) <= top and max(clock) <= top and min(signal) >= 1 \
        and all(LAYER_LEVEL[layer] <= top for layer in pin_layers | wire_layers) and supply_layers <= {"M8", "M9"}
    report.result("routing_layers", layers_ok,
                  f"signals {'-'.join(tcl_list(settings['signal_layers']))}, clocks "
                  f"{'-'.join(tcl_list(settings['clock_layers']))}, pins on {sorted(pin_layers)}, "
                  f"signal wires on {sorted(wire_layers) or 'none yet'}, supply pins on {sorted(supply_layers)}")

    # Scan chains: ends, balance, lock-up latches
    ends_list = tcl_list(settings["scan_chain_ends"])
    chain_ends = {int(chain): tcl_list(ends) for chain, ends in zip(ends_list[0::2], ends_list[1::2])}
    scan_flops = {name for name, facts in components.items() if facts["master"].startswith("SDFH")}
    stitched, problems, lengths, latch_count, chains = set(), [], {}, 0, {}
    for chain in sorted(chain_ends):
        net = netlist.port_net.get(f"scan_in[{chain}]")
        out_net = netlist.port_net.get(f"scan_out[{chain}]")
        members, links = [], []
        latch = None
        while net is not None and net != out_net and len(members) <= len(scan_flops):
            found = netlist.follow_to(net, lambda inst, pin: pin == "SI"
                                      or (pin == "D" and components[inst]["master"].startswith("DLL"))
                                      or out_net in [netlist.pin_net.get((inst, "Y"))])
            if found is None:
                break
            inst, pin = found
            if pin == "SI":
                members.append(inst)
                links.append(latch)
                latch = None
                net = netlist.pin_net.get((inst, "QN"))
            elif pin == "D":
                latch = inst
                latch_count += 1
                net = netlist.pin_net.get((inst, "Q"))
            else:
                net = out_net
        ends_at_port = net is not None and net == out_net
        domains = [netlist.clock_port(flop) for flop in members]
        lengths[chain] = len(members)
        chains[chain] = (members, domains)
        if not members:
            problems.append(f"chain {chain} is empty")
            continue
        if not ends_at_port:
            problems.append(f"chain {chain} does not reach scan_out[{chain}]")
        if [domains[0], domains[-1]] != chain_ends[chain]:
            problems.append(f"chain {chain} runs from {domains[0]} to {domains[-1]}, "
                            f"not {chain_ends[chain][0]} to {chain_ends[chain][1]}")
        for position in range(1, len(members)):
            previous, current, held_by = domains[position - 1], domains[position], links[position]
            if current != previous and held_by is None:
                problems.append(f"chain {chain} passes from {previous} to {current} without a lock-up latch "
                                f"at {members[position]}")
            elif held_by is not None and netlist.clock_port(held_by) != previous:
                problems.append(f"chain {chain} has lock-up latch {held_by} on "
                                f"{netlist.clock_port(held_by)}, not on the launching {previous}")
        if "stage1_q" in members[-1]:
            problems.append(f"chain {chain} ends on a synchronizer first stage")
        stitched |= set(members)
    loose = scan_flops - stitched
    filled = [length for length in lengths.values()]
    spread = (max(filled) - min(filled)) / (sum(filled) / len(filled)) if filled and sum(filled) else 1.0
    if spread > 0.05:
        problems.append(f"chain lengths differ by {100 * spread:.1f}% of their mean (at most 5%)")
    report.result("scan_chains", not problems and not loose,
                  f"lengths {lengths}; {latch_count} lock-up latches; {len(loose)} scan flops in no chain; "
                  + ("; ".join(problems) or "no faults"))

    first_stages = [name for name in components if "stage1_q" in name and components[name]["master"].startswith("SDFH")]
    report.result("sync_first_stages", not first_stages,
                  f"{len(first_stages)} synchronizer first stages made scan flops")

    # scan_en: every scan flop through a tree of bounded fanout
    fanout = int(number("scan_enable_fanout"))
    reached, widest, front = set(), 0, deque([netlist.port_net.get("scan_en")])
    while front:
        net = front.popleft()
        loads = netlist.loads.get(net, [])
        widest = max(widest, len(loads))
        for inst, pin in loads:
            if re.match(r"^(BUF|INV|CKINV)", components[inst]["master"]) and pin == "A":
                front.append(netlist.pin_net.get((inst, "Y")))
            else:
                reached.add((inst, pin))
    missing = [flop for flop in scan_flops if (flop, "SE") not in reached]
    report.result("scan_enable_tree", not missing and widest <= fanout + 1,
                  f"{len(missing)} scan flops not on scan_en, widest net drives {widest} pins (at most {fanout + 1})")

    # Spare cells
    check_spares(report, args, settings, design, masters, netlist, core, macros, chains, reached)

    print(f"{'FAILED' if report.failed else 'PASSED'}: {report.failed} checks failed"
          + (f", {report.skipped} skipped" if report.skipped else ""))
    return 1 if report.failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL check_floorplan: {error}")
        sys.exit(2)

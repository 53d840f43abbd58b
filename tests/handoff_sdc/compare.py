#!/usr/bin/env python3
# ==================================================================
# compare.py   Hand-off against project slack of one mode and corner
# ==================================================================

import argparse
import fnmatch
import math
import re
import sys
from collections import Counter

# Ports by interface, first match wins. Clock ports carry the worst slack
# of every path of their clock, so they compare the inside of the block.
GROUPS = [
    ("clock ports", ["core_clk", "axi_clk", "hrx?_clk"]),
    ("resets", ["*_rst_n"]),
    ("test controls", ["scan_en", "scan_mode"]),
    ("scan", ["scan_in*", "scan_out*"]),
    ("host lane 0", ["hrx0_*"]),
    ("host lane 1", ["hrx1_*"]),
    ("host lane 2", ["hrx2_*"]),
    ("host lane 3", ["hrx3_*"]),
    ("AXI", ["axi_*", "irq"]),
    ("DAC", ["dac_*"]),
]

# Warnings that may stand while constraints are read, by code
ALLOWED_WARNINGS = {
    # axi is divided from core_clk but enters on its own port, so no path
    # joins it to its master; the project's constraints give it too.
    "1062": "generated clock without a path from its master",
}

# A clock gate pin that both sides leave free, though a constant reaches
# it, is expected to give this warning.
FREED_WARNING = "1521"
FREED_PIN = re.compile(r" on pin (\S+)\.$")

WARNING = re.compile(r"^(Warning|Error)\s*(\d*)")
LOGIC_DC = re.compile(r"^set_logic_dc \[get_pins (?:\{([^}]*)\}|(\S+))\]$")


def read_slack(path):
    ports = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[2] not in ("0", "1", "X") or fields[5] not in ("0", "1"):
                raise ValueError(f"{path}:{number}: unreadable line {line!r}")
            name, direction, held, setup, hold, connected = fields
            ports[name] = (direction, held, parse_slack(setup, path, number), parse_slack(hold, path, number),
                           connected == "1")
    if not ports:
        raise ValueError(f"{path}: no ports")
    return ports


def parse_slack(text, path, number):
    if text == "INF":
        return math.inf
    try:
        return float(text)
    except ValueError:
        raise ValueError(f"{path}:{number}: unreadable slack {text!r}") from None


def group_of(name):
    for group, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return group
    return None


# One line for each message code, with the count and the first message
def bad_messages(path, freed):
    found = {}
    with open(path) as file:
        for line in file:
            match = WARNING.match(line)
            if not match or match.group(2) in ALLOWED_WARNINGS:
                continue
            pin = FREED_PIN.search(line.strip())
            if match.group(2) == FREED_WARNING and pin and pin.group(1) in freed:
                continue
            count, first = found.get(match.group(0), (0, line.strip()))
            found[match.group(0)] = (count + 1, first)
    return [first if count == 1 else f"{count} times, first: {first}" for count, first in found.values()]


def freed_pins(path):
    pins = set()
    with open(path) as file:
        for line in file:
            match = LOGIC_DC.match(line.strip())
            if match:
                pins.update((match.group(1) or match.group(2)).split())
    return pins


def constraints(path):
    with open(path) as file:
        return [line.rstrip() for line in file if line.strip() and not line.startswith("#")]


def show(value):
    return "-" if math.isinf(value) else f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--project", required=True, help="prefix of the project session's files")
    parser.add_argument("--handoff", required=True, help="prefix of the hand-off session's files")
    parser.add_argument("--title", required=True)
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    arguments = parser.parse_args()

    failures = []
    freed = freed_pins(arguments.project + ".effective.sdc") & freed_pins(arguments.handoff + ".effective.sdc")
    for side, prefix in (("project", arguments.project), ("hand-off", arguments.handoff)):
        for line in bad_messages(prefix + ".messages", freed):
            failures.append(f"{side} constraints: {line}")

    # The constraints in effect, as the timer writes them back, with the
    # register that each port budget counts from. Their order can differ,
    # as the timer keeps some of them in hashed sets.
    project_lines = Counter(constraints(arguments.project + ".effective.sdc"))
    handoff_lines = Counter(constraints(arguments.handoff + ".effective.sdc"))
    if project_lines != handoff_lines:
        missing = list((project_lines - handoff_lines).elements())
        extra = list((handoff_lines - project_lines).elements())
        failures.append(f"constraints in effect differ: {len(missing)} lines only in the project's, "
                        f"{len(extra)} only in the hand-off's")
        for line in missing[:3]:
            failures.append(f"  only project:  {line[:160]}")
        for line in extra[:3]:
            failures.append(f"  only hand-off: {line[:160]}")

    project = read_slack(arguments.project + ".slack")
    handoff = read_slack(arguments.handoff + ".slack")
    if set(project) != set(handoff):
        failures.append(f"ports differ: {sorted(set(project) ^ set(handoff))[:5]}")

    rows = {}
    unconnected = []
    timed = held = 0
    largest = {"setup": 0.0, "hold": 0.0}
    for name in sorted(set(project) & set(handoff)):
        group = group_of(name)
        if group is None:
            failures.append(f"port {name} is in no group")
            continue
        direction, project_held, project_setup, project_hold, connected = project[name]
        _, handoff_held, handoff_setup, handoff_hold, _ = handoff[name]
        if project_held != handoff_held:
            failures.append(f"{name}: held at {project_held} by the project, at {handoff_held} by the hand-off")
        elif not connected:
            unconnected.append(name)
        elif project_held != "X":
            held += 1
        elif math.isinf(project_setup) or math.isinf(handoff_setup):
            failures.append(f"{name}: no setup path, project {show(project_setup)}, hand-off {show(handoff_setup)}")
        else:
            timed += 1
        for check, before, after in (("setup", project_setup, handoff_setup), ("hold", project_hold, handoff_hold)):
            same = (math.isinf(before) and math.isinf(after)) or abs(before - after) <= arguments.tolerance
            if not same:
                failures.append(f"{name} {check}: project {show(before)}, hand-off {show(after)} ps")
            if not math.isinf(before) and not math.isinf(after):
                largest[check] = max(largest[check], abs(before - after))
        row = rows.setdefault((group, direction), {"ports": 0, "held": set(), "slack": [math.inf] * 4, "diff": 0.0})
        row["ports"] += 1
        row["held"].add(project_held)
        row["slack"] = [min(old, new) for old, new in
                        zip(row["slack"], (project_setup, handoff_setup, project_hold, handoff_hold))]
        for before, after in ((project_setup, handoff_setup), (project_hold, handoff_hold)):
            if not math.isinf(before) and not math.isinf(after):
                row["diff"] = max(row["diff"], abs(before - after))

    print(arguments.title)
    print(f"  {'Group':<14} {'Dir':<6} {'Ports':>5} {'Setup project':>14} {'Setup hand-off':>15}"
          f" {'Hold project':>13} {'Hold hand-off':>14} {'Largest diff':>13}")
    order = [group for group, _ in GROUPS]
    for (group, direction), row in sorted(rows.items(), key=lambda item: (order.index(item[0][0]), item[0][1])):
        if row["held"] in ({"0"}, {"1"}):
            cells = [f"held at {next(iter(row['held']))}"] * 4
        else:
            cells = [show(value) for value in row["slack"]]
        print(f"  {group:<14} {direction:<6} {row['ports']:>5} {cells[0]:>14} {cells[1]:>15}"
              f" {cells[2]:>13} {cells[3]:>14} {row['diff']:>13.3f}")

    if unconnected:
        print(f"  Connected to no cell: {' '.join(unconnected)}")
    for failure in failures[:40]:
        print(f"  FAIL {failure}")
    if len(failures) > 40:
        print(f"  FAIL ... {len(failures) - 40} more")
    verdict = "FAIL" if failures else "PASS"
    print(f"  {arguments.title}: {verdict}, {len(project)} ports ({timed} timed, {held} held, "
          f"{len(unconnected)} unconnected), largest difference setup {largest['setup']:.3f} ps, "
          f"hold {largest['hold']:.3f} ps, tolerance {arguments.tolerance} ps")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL handoff_sdc: {error}")
        sys.exit(1)

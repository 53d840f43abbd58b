#!/usr/bin/env python3
# ==================================================================
# scan_arcs.py   Scan port arcs of a shift-mode timing model
# ==================================================================

import re
import sys

PIN = re.compile(r'^\s*pin\("?([^")]+)"?\)\s*\{')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)"')
TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)')
CLOCK = re.compile(r'^\s*clock\s*:\s*true\s*;')
SCAN = re.compile(r'^(scan_in|scan_out)\[(\d+)\]$')

# Arcs that a scan port must have, each to or from a clock port
NEEDED = {"scan_in": {"setup_rising", "hold_rising"}, "scan_out": {"rising_edge"}}


def read_model(path):
    arcs = {}
    clocks = set()
    pin = None
    depth = 0
    related = None
    with open(path) as file:
        for line in file:
            match = PIN.match(line)
            if match and pin is None:
                pin, depth = match.group(1), 0
                arcs[pin] = set()
            if pin is None:
                continue
            depth += line.count("{") - line.count("}")
            if CLOCK.match(line):
                clocks.add(pin)
            match = RELATED.match(line)
            if match:
                related = match.group(1)
            match = TYPE.match(line)
            if match and related:
                arcs[pin].add((related, match.group(1)))
            if depth <= 0:
                pin, related = None, None
    return arcs, clocks


def check(path):
    arcs, clocks = read_model(path)
    ports = sorted((SCAN.match(pin).group(1), int(SCAN.match(pin).group(2))) for pin in arcs if SCAN.match(pin))
    inputs = [number for kind, number in ports if kind == "scan_in"]
    outputs = [number for kind, number in ports if kind == "scan_out"]
    if not clocks or not inputs or sorted(inputs) != sorted(outputs):
        print(f"FAIL {path}: clock ports {sorted(clocks)}, scan_in {inputs}, scan_out {outputs}")
        return 1
    failures = 0
    for kind, number in ports:
        port = f"{kind}[{number}]"
        found = {(related, timing) for related, timing in arcs[port] if related in clocks}
        missing = NEEDED[kind] - {timing for _, timing in found}
        listed = ", ".join(f"{timing} {related}" for related, timing in sorted(found)) or "none"
        print(f"{'FAIL' if missing else 'ok':4} {path}: {port}: {listed}")
        failures += bool(missing)
    return failures


def main():
    if len(sys.argv) < 2:
        print("FAIL scan_arcs: usage: scan_arcs.py MODEL...")
        return 1
    failures = sum(check(path) for path in sys.argv[1:])
    if failures:
        print(f"FAIL scan_arcs: {failures} scan ports or models without their arcs")
        return 1
    print("PASS scan_arcs")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except OSError as error:
        print(f"FAIL scan_arcs: {error}")
        sys.exit(1)

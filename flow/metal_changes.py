#!/usr/bin/env python3
# ==================================================================
# metal_changes.py   Change list of a change in metal alone
# ==================================================================
"""Compare a changed DEF with its start and write the change list.

Fails when a component, pin or special net differs, when a net is
removed, or when a changed net has an M1 wire or patch (only the
enclosures of V1 vias may change M1).
"""

import argparse
import re
import sys

ROUTE_WORDS = ("ROUTED", "NEW", "FIXED", "COVER")


def sections(path):
    """Statements of the COMPONENTS, PINS, NETS and SPECIALNETS sections."""
    wanted = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS"}
    result = {name: {} for name in wanted}
    current = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in wanted and len(words) > 1:
                    current = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(statement)
                statement = []
                name = text.split()[1]
                result[current][name] = text
    return result


def lef_vias(paths):
    """Layers of each via of the technology LEF."""
    vias = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "VIA":
                    name = words[1]
                    vias[name] = set()
                elif name and words[:1] == ["LAYER"]:
                    vias[name].add(words[1].rstrip(";"))
                elif name and words[:1] == ["END"] and len(words) > 1 and words[1] == name:
                    name = None
    return vias


def def_vias(statements):
    vias = {}
    for name, text in statements.items():
        layers = set(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", text))
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        if match:
            layers.update(match.groups())
        vias[name] = layers
    return vias


def connections(text):
    head = re.split(r"\+ ", text, maxsplit=1)[0]
    return set(re.findall(r"\( (\S+ \S+) \)", head))


def route_layers(text, vias):
    """Layers of a net's wiring, and whether it has an M1 wire or patch."""
    layers = set()
    m1_shapes = 0
    for part in re.split(r"\b(?:" + "|".join(ROUTE_WORDS) + r")\b", text)[1:]:
        words = part.replace(";", " ").split()
        if not words or words[0].startswith("+"):
            continue
        layer = words[0]
        points = part.count("(")
        has_rect = "RECT" in words
        tail = [word for word in words[1:] if word not in ("(", ")", "*", "RECT", "+", "MASK") and
                not re.fullmatch(r"-?\d+", word) and not word.startswith("+")]
        via_names = [word for word in tail if word in vias]
        if points - (2 if has_rect else 0) >= 2 or has_rect:
            layers.add(layer)
            if layer == "M1":
                m1_shapes += 1
        for via in via_names:
            layers.update(vias[via])
    return layers, m1_shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF before the change")
    parser.add_argument("--changed", required=True, help="DEF after the change")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF")
    parser.add_argument("--spares", required=True, help="spares_used.rpt of the change")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = sections(args.start)
    changed = sections(args.changed)
    faults = []
    for name in ("COMPONENTS", "PINS", "NETS"):
        if not start[name] or not changed[name]:
            faults.append(f"no {name} section read")
    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        differing = sorted(key for key in set(start[name]) | set(changed[name])
                           if start[name].get(key) != changed[name].get(key))
        if differing:
            faults.append(f"{len(differing)} {name.lower()} differ, first {differing[0]}")

    vias = lef_vias(args.lef)
    vias.update(def_vias(start["VIAS"]))
    vias.update(def_vias(changed["VIAS"]))

    removed = sorted(set(start["NETS"]) - set(changed["NETS"]))
    if removed:
        faults.append(f"{len(removed)} nets removed, first {removed[0]}")
    rows = []
    layers_changed = set()
    for name in sorted(changed["NETS"]):
        before = start["NETS"].get(name)
        after = changed["NETS"][name]
        if before == after:
            continue
        new_layers, m1_shapes = route_layers(after, vias)
        old_layers = set()
        if before is not None:
            old_layers, _ = route_layers(before, vias)
        if m1_shapes:
            faults.append(f"net {name} has {m1_shapes} wires or patches on M1")
        layers_changed |= new_layers | old_layers
        if before is None:
            kind = "new"
            gained, lost = connections(after), set()
        else:
            gained = connections(after) - connections(before)
            lost = connections(before) - connections(after)
            kind = "connections" if gained or lost else "wiring"
        pins = " ".join([f"+{pin.replace(' ', '/')}" for pin in sorted(gained)] +
                        [f"-{pin.replace(' ', '/')}" for pin in sorted(lost)])
        rows.append(f"net   {name:<26} {kind:<12} {' '.join(sorted(new_layers)):<28} {pins}")

    with open(args.spares) as handle:
        spares = [line.rstrip() for line in handle if line.strip() and not line.startswith("#")]
    if not spares:
        faults.append("no spare cell is listed as used")

    def layer_key(layer):
        match = re.fullmatch(r"([A-Z]+)(\d+)", layer)
        return (int(match.group(2)), match.group(1)) if match else (99, layer)

    with open(args.out, "w") as out:
        out.write("# Change list of the change in metal, generated by flow/metal_changes.py\n")
        out.write(f"# start {args.start}\n# changed {args.changed}\n\n")
        out.write(f"spare cells used: {len(spares)} (gate, function, cell, master, origin x y um)\n")
        for line in spares:
            out.write(f"spare {line}\n")
        out.write(f"\nnets changed: {len(rows)} (name, change, layers of the new wiring, pins gained and lost)\n")
        for row in rows:
            out.write(row + "\n")
        out.write(f"\nlayers changed: {' '.join(sorted(layers_changed, key=layer_key))}\n")
        out.write("components, pins and special nets: unchanged\n" if not faults else "")
        for fault in faults:
            out.write(f"FAULT {fault}\n")
    print(f"metal_changes: {len(spares)} spare cells, {len(rows)} nets changed, "
          f"layers {' '.join(sorted(layers_changed, key=layer_key))}")
    for fault in faults:
        print(f"metal_changes: FAULT {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

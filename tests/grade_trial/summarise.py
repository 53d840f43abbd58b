#!/usr/bin/env python3
# ==================================================================
# summarise.py   Tables of a speed-grade trial and its reference
# ==================================================================

import argparse
import csv
import re
import sys
from pathlib import Path

FIELDS = ["slack", "start", "end", "start_clock", "end_clock", "start_ref", "end_ref",
          "first_ps", "arrival_ps", "launch_ps", "levels", "buffers", "adders", "slvt",
          "cell_ps", "wire_ps", "cells"]
NEEDED = ["grade", "window_ps", "period_core_ps", "standard_cells", "cells_SL", "area_um2",
          "window_endpoints", "crossing_axi_core_ps", "crossing_core_axi_ps"]
SCENES = ["func_slow", "func_fast", "shift_slow", "shift_fast"]
PORT_GROUPS = ["host_inputs", "axi_inputs", "axi_outputs", "dac_data", "frame_sync"]
SCENE_LINE = re.compile(r"^\S+\s+setup\s+\S+\s+tns\s+\S+\s+hold\s+\S+\s+tns\s+\S+$")


class ReportError(Exception):
    pass


# ------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------
def read_figures(folder):
    path = folder / "slack.rpt"
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if len(lines) < 2 or not lines[0].startswith("Speed grade ") or not lines[1].startswith("Parasitics: "):
        raise ReportError(f"{path}: no header")
    figures = {"database": lines[0].split("database ", 1)[-1], "parasitics": lines[1][12:]}
    for number, line in enumerate(lines[2:], start=3):
        if not line.strip() or SCENE_LINE.match(line):
            continue
        fields = line.split()
        if len(fields) != 3 or fields[0] != "figure":
            raise ReportError(f"{path}:{number}: unparsed line: {line}")
        try:
            figures[fields[1]] = float(fields[2])
        except ValueError:
            raise ReportError(f"{path}:{number}: not a number: {line}")
    needed = NEEDED + [f"{scene}_{check}_{kind}" for scene in SCENES
                       for check in ("setup", "hold") for kind in ("wns_ps", "tns_ps", "failing")]
    missing = [name for name in needed if name not in figures]
    if missing:
        raise ReportError(f"{path}: no figure {', '.join(missing)}")
    return figures


def read_paths(path, expected=None):
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    with path.open() as handle:
        rows = list(csv.reader(handle, delimiter="\t", quoting=csv.QUOTE_NONE))
    if not rows or rows[0] != FIELDS:
        raise ReportError(f"{path}: the header is not {' '.join(FIELDS)}")
    paths = []
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(FIELDS):
            raise ReportError(f"{path}:{number}: {len(row)} fields, not {len(FIELDS)}")
        record = dict(zip(FIELDS, row))
        try:
            for name in ("slack", "first_ps", "arrival_ps", "cell_ps", "wire_ps"):
                record[name] = float(record[name])
            for name in ("levels", "buffers", "adders", "slvt"):
                record[name] = int(record[name])
            record["launch_ps"] = 0.0 if record["launch_ps"] == "-" else float(record["launch_ps"])
        except ValueError:
            raise ReportError(f"{path}:{number}: unparsed line")
        paths.append(record)
    if expected is not None and len(paths) != expected:
        raise ReportError(f"{path}: {len(paths)} paths where slack.rpt counts {expected}")
    return paths


def read_ports(folder):
    path = folder / "ports.rpt"
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    lines = path.read_text().splitlines()
    ports = {}
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            break
        fields = line.split()
        if len(fields) < 10 or fields[0] not in PORT_GROUPS:
            raise ReportError(f"{path}:{number}: unparsed line: {line}")
        try:
            ports[fields[0]] = {"paths": int(fields[1]), "setup": float(fields[2]),
                                "internal": float(fields[3]), "available": float(fields[4]),
                                "hold": float(fields[5]), "clock": fields[6]}
        except ValueError:
            raise ReportError(f"{path}:{number}: unparsed line: {line}")
    missing = [group for group in PORT_GROUPS if group not in ports]
    if missing:
        raise ReportError(f"{path}: no line for {', '.join(missing)}")
    return ports


def read_trial(folder):
    folder = Path(folder)
    figures = read_figures(folder)
    return {
        "folder": folder,
        "figures": figures,
        "endpoints": read_paths(folder / "endpoints.tsv", int(figures["window_endpoints"])),
        "hold": read_paths(folder / "hold_failing.tsv", int(figures["func_fast_hold_failing"])),
        "ports": read_ports(folder),
    }


# ------------------------------------------------------------------
# Units and path classes
# ------------------------------------------------------------------
def is_port(name):
    return "/" not in name


def collapse(name):
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"(?<=[a-z_])\d+(?=$|\.)", "*", name))


def unit_of(name):
    if is_port(name):
        return "ports"
    top = name.split("/")[0].split(".")[0]
    if not top.startswith("u_"):
        return "top level"
    return collapse(top)


# The instances that hold a pin's cell, two levels at most: a register's
# own name is the last part of its flat name, a macro's is an instance.
def block_of(pin, ref):
    parts = pin.split("/")[0].split(".")
    if not ref.startswith("fake"):
        parts = parts[:-1]
    return collapse(".".join(parts[:2])) if parts else "top level"


def short(pin):
    cell = pin.partition("/")[0]
    return re.sub(r"\$_\w+_$", "", cell) if "$" in cell else pin


def path_class(path):
    start, end = path["start"], path["end"]
    if is_port(start) or is_port(end):
        port = start if is_port(start) else end
        return "port " + re.sub(r"^hrx\d", "hrx*", re.sub(r"\[\d+\]$", "", port))
    if re.search(r"/(RESETN|SETN)$", end):
        return "reset release"
    if path["start_clock"] != path["end_clock"]:
        return f"crossing {path['start_clock']} to {path['end_clock']}"
    if path["start_ref"].startswith("fake"):
        return f"SRAM read pins into {unit_of(end)}"
    if path["end_ref"].startswith("fake"):
        return f"SRAM write and address pins of {unit_of(end)}"
    if "u_decode_loop" in end:
        return "matcher decode loop"
    if unit_of(end) == "u_ifft" and path["adders"]:
        return "IFFT butterfly products (FA/MAJ ripple)"
    if unit_of(end) == "u_cyclic_prefix":
        return "prefix, clip and DAC word"
    source = block_of(start, path["start_ref"])
    target = block_of(end, path["end_ref"])
    return target if source == target else f"{source} to {target}"


def bands(window):
    return [("failing", None, 0.0), ("0 to 100", 0.0, 100.0), (f"100 to {window:g}", 100.0, window)]


def band_counts(paths, key, window):
    counts = {}
    for path in paths:
        for index, (_, low, high) in enumerate(bands(window)):
            if (low is None or path["slack"] >= low) and path["slack"] < high:
                row = counts.setdefault(key(path), [0] * len(bands(window)))
                row[index] += 1
                break
    return counts


# ------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------
def table(caption, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [caption, "", rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return "\n".join(lines)


def grade_label(trial):
    return f"{trial['figures']['grade']:g} MHz"


def figures_table(trials):
    def row(label, render):
        return [label] + [render(trial["figures"]) for trial in trials]

    rows = [
        row("core period (ps)", lambda f: f"{f['period_core_ps']:.1f}"),
        row("setup func SS: WNS, TNS (ps), failing", lambda f: (
            f"{f['func_slow_setup_wns_ps']:+.1f}, {f['func_slow_setup_tns_ps']:.1f}, "
            f"{f['func_slow_setup_failing']:g}")),
        row("hold func FF: WNS, TNS (ps), failing", lambda f: (
            f"{f['func_fast_hold_wns_ps']:+.1f}, {f['func_fast_hold_tns_ps']:.1f}, "
            f"{f['func_fast_hold_failing']:g}")),
        row("setup func FF, hold func SS (ps)", lambda f: (
            f"{f['func_fast_setup_wns_ps']:+.1f}, {f['func_slow_hold_wns_ps']:+.1f}")),
        row("setup shift SS, hold shift FF (ps)", lambda f: (
            f"{f['shift_slow_setup_wns_ps']:+.1f}, {f['shift_fast_hold_wns_ps']:+.1f}")),
        row("setup axi to core, core to axi (ps)", lambda f: (
            f"{f['crossing_axi_core_ps']:+.1f}, {f['crossing_core_axi_ps']:+.1f}")),
        row("setup endpoints under window", lambda f: f"{f['window_endpoints']:g} (window {f['window_ps']:g} ps)"),
        row("standard cells", lambda f: f"{f['standard_cells']:,.0f}"),
        row("SLVT cells, share", lambda f: f"{f['cells_SL']:,.0f}, {100 * f['cells_SL'] / f['standard_cells']:.2f}%"),
        row("design area (um2)", lambda f: f"{f['area_um2']:,.0f}"),
    ]
    return table("Slack and cells after the tree, placement estimates:",
                 ["Figure"] + [grade_label(trial) for trial in trials], rows)


def band_table(caption, title, trials, key):
    window = trials[0]["figures"]["window_ps"]
    names = [name for name, _, _ in bands(window)]
    per_trial = [band_counts(trial["endpoints"], key, window) for trial in trials]
    keys = sorted(set().union(*per_trial), key=lambda name: (-sum(per_trial[0].get(name, [0])), name))
    header = [title] + [f"{grade_label(trial)} {band}" for trial in trials for band in names]
    rows = []
    for name in keys:
        rows.append([name] + [counts.get(name, [0] * len(names))[index]
                              for counts in per_trial for index in range(len(names))])
    rows.append(["total"] + [sum(counts.get(name, [0] * len(names))[index] for name in keys)
                             for counts in per_trial for index in range(len(names))])
    return table(caption, header, rows)


def share(path):
    total = path["launch_ps"] + path["cell_ps"] + path["wire_ps"]
    return 100 * path["wire_ps"] / total if total else 0.0


def worst_table(trial):
    rows = []
    for rank, path in enumerate(trial["endpoints"][:10], start=1):
        rows.append([rank, f"{path['slack']:+.1f}", path_class(path), f"{path['levels']} ({path['buffers']})",
                     path["adders"], path["slvt"], f"{path['launch_ps'] + path['cell_ps']:.1f}",
                     f"{path['wire_ps']:.1f}", f"{share(path):.1f}%",
                     f"{short(path['start'])} -> {short(path['end'])}"])
    return table(f"Ten worst setup paths at {grade_label(trial)}, func SS:",
                 ["Rank", "Slack", "Class", "Levels (buf/inv)", "FA/HA/MAJ", "SLVT", "Cells ps", "Wire ps",
                  "Wire", "Start -> end"], rows)


def ports_table(trials):
    rows = []
    for group in PORT_GROUPS:
        row = [group]
        for trial in trials:
            port = trial["ports"][group]
            row += [f"{port['available']:.1f}", f"{port['internal']:.1f}", f"{port['setup']:+.1f}",
                    f"{port['hold']:+.1f}"]
        rows.append(row)
    header = ["Ports"]
    for trial in trials:
        label = grade_label(trial)
        header += [f"{label} available", f"{label} used", f"{label} left", f"{label} hold FF"]
    return table("Internal time at the ports (ps), func SS, hold at FF:", header, rows)


def power_table(args, trial):
    clock, sequential, combinational, sram = args.power
    scale = trial["figures"]["grade"] / args.power_grade
    leakage = args.leakage
    parts = [("clock network", clock, clock * scale),
             ("sequential", sequential, sequential * scale),
             ("combinational", combinational, combinational * scale),
             ("SRAM macros", sram, (sram - leakage) * scale + leakage)]
    total_from = sum(part[1] for part in parts)
    total_to = sum(part[2] for part in parts)
    fixed = args.macros * args.macro_access_mw * (scale - 1)
    rows = [[name, f"{before:.2f}", f"{after:.2f}"] for name, before, after in parts]
    rows.append([f"total (leakage {leakage:.2f} held)", f"{total_from:.2f}", f"{total_to:.2f}"])
    rows.append(["of which macro access left out by the limits", "-", f"{fixed:.2f}"])
    rows.append(["sign-off's figure with the access fixed", "-", f"{total_to - fixed:.2f}"])
    if args.goal_mw:
        rows.append(["goal", "-", f"{args.goal_mw:.2f}, {args.goal_mw - total_to:+.2f} in hand"])
    return table(f"Workload power (mW) scaled by {scale:.4f} from {args.power_grade:g} MHz:",
                 ["Part", f"{args.power_grade:g} MHz", f"{trial['figures']['grade']:g} MHz"], rows)


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Summarise grade-trial reports")
    parser.add_argument("trial", help="grade_trial folder of the trial")
    parser.add_argument("reference", nargs="?", help="grade_trial folder of the reference grade")
    parser.add_argument("--power", nargs=4, type=float, metavar=("CLOCK", "SEQ", "COMB", "SRAM"),
                        help="workload power by part (mW) at --power-grade, leakage included")
    parser.add_argument("--power-grade", type=float, default=800)
    parser.add_argument("--leakage", type=float, default=0.0,
                        help="leakage (mW), held and taken off the SRAM part, where the macros' lies")
    parser.add_argument("--macros", type=int, default=10)
    parser.add_argument("--macro-access-mw", type=float, default=1.5,
                        help="access power per macro that the limits fix")
    parser.add_argument("--goal-mw", type=float)
    args = parser.parse_args()

    try:
        trials = [read_trial(args.trial)]
        if args.reference:
            trials.append(read_trial(args.reference))
    except ReportError as error:
        print(f"FAIL grade_trial: {error}")
        return 1

    out = [f"Trial: {trials[0]['figures']['database']}"]
    if len(trials) > 1:
        out.append(f"Reference: {trials[1]['figures']['database']}")
    out.append(f"Parasitics: {trials[0]['figures']['parasitics']}")
    out.append("")
    out.append(figures_table(trials))
    out.append(band_table("Setup endpoints by unit, func SS:", "Unit", trials, lambda path: unit_of(path["end"])))
    out.append(band_table("Setup endpoints by path class, func SS:", "Class", trials, path_class))
    out.append(worst_table(trials[0]))
    out.append(ports_table(trials))
    if args.power:
        out.append(power_table(args, trials[0]))
    for trial in trials:
        for path in trial["hold"]:
            out.append(f"hold failing at {grade_label(trial)}: {path['slack']:+.1f} {path['start']} -> {path['end']}")
    print("\n".join(out).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ==================================================================
# gate_mutants.py   Clock gates held closed or open
# ==================================================================

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

# ------------------------------------------------------------------
# Instantiation sites
# ------------------------------------------------------------------

# A held-open gate may survive only at a power-only site, where it changes
# no port, for the reason given. At a load site the gate took the place of
# a load enable. A closed gate must be caught at every site.
POWER = "power"
LOAD = "load"

SITES = {
    "elastic_buffer.u_read_gate":         (POWER, "elastic buffer read",
                                           "the macro reads only with its own enable"),
    "loading_table.u_gate":               (POWER, "loading table",
                                           "the macro reads and writes only with its own enable"),
    "reorder_buffer.u_read_gate":         (POWER, "reorder buffer read",
                                           "the macro reads only with its own enable"),
    "reorder_buffer.u_write_gate":        (POWER, "reorder buffer write",
                                           "the macro writes only with its own enable"),
    "prefix_buffer.u_read_gate":          (POWER, "prefix buffer read",
                                           "the macro reads only with its own enable"),
    "prefix_buffer.u_write_gate":         (POWER, "prefix buffer write",
                                           "the macro writes only with its own enable"),
    "lane_regs.u_gate":                   (POWER, "configuration registers",
                                           "each register loads only on its own address decode"),
    "reassembly_queue.u_gate":            (LOAD, "queue rows", ""),
    "ccdm_block_input.u_gate":            (LOAD, "block inputs", ""),
    "ccdm_staging.g_shaped_word.u_gate":  (LOAD, "shaped words", ""),
    "ccdm_staging.g_sign_word.u_gate":    (LOAD, "sign words", ""),
    "loading_control.u_access_gate":      (POWER, "access registers",
                                           "held open, the registers change only the address and write "
                                           "data of an idle table macro, which ignores both; the access "
                                           "formal run of r21 proves every output equal under that condition"),
    "axi_slave.u_data_gate":              (LOAD, "AXI write data", ""),
    "axi_slave.u_request_gate":           (POWER, "AXI request",
                                           "held open, the registers still load only on clear, start_write "
                                           "or start_read, the gate's own terms; the axi_request formal run "
                                           "of r21 proves all 14 outputs equal"),
}

# Unit testbenches run after the runs of tb/runs.txt on a mutant of their
# RTL file, with the mutant's path in the variable named.
UNIT_BENCHES = {
    "rtl/axi_slave.sv": ("tests/unit/axi", "AXI_SLAVE_SV"),
}

GATES = (("closed", "1'b0"), ("open", "1'b1"))

FAILURE_PATTERN = re.compile(r"BENCH FAIL|%Error|Assertion failed|ERROR")


class Fault(Exception):
    pass


def blank_comments(text):
    def spaces(match):
        return re.sub(r"[^\n]", " ", match.group(0))
    return re.sub(r"//[^\n]*|/\*.*?\*/", spaces, text, flags=re.S)


def closing(text, open_index):
    depth = 0
    for index in range(open_index, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise Fault("unbalanced parenthesis")


def scan_file(path, relative):
    text = open(path).read()
    code = blank_comments(text)
    stem = os.path.splitext(os.path.basename(relative))[0]
    tokens = list(re.finditer(r"\b(module|begin|end)\b(\s*:\s*(\w+))?", code))
    sites = []
    for match in re.finditer(r"\bclock_gate\s+(\w+)\s*\(", code):
        labels = []
        for token in tokens:
            if token.start() >= match.start():
                break
            if token.group(1) == "module":
                labels = []
            elif token.group(1) == "begin":
                labels.append(token.group(3))
            elif labels:
                labels.pop()
        ports_end = closing(code, match.end() - 1)
        labels = [label for label in labels if label]
        name = ".".join([stem] + labels[-1:] + [match.group(1)])
        line = code.count("\n", 0, match.start()) + 1
        enable = re.compile(r"\.enable\s*\(").search(code, match.end(), ports_end)
        if not enable:
            raise Fault(f"{relative}:{line}: {name} has no .enable connection")
        expression_end = closing(code, enable.end() - 1)
        sites.append({
            "name": name,
            "short_name": f"{stem}.{match.group(1)}",
            "file": relative,
            "line": line,
            "start": enable.end(),
            "end": expression_end,
            "expression": " ".join(text[enable.end():expression_end].split()),
        })

    # An instance name used once in its file names the site alone.
    for site in sites:
        if [other["short_name"] for other in sites].count(site["short_name"]) == 1:
            site["name"] = site["short_name"]
    return sites


def find_sites(root, files):
    found = {}
    for relative in files:
        for site in scan_file(os.path.join(root, relative), relative):
            if site["name"] in found:
                raise Fault(f"site {site['name']} found twice")
            found[site["name"]] = site
    missing = sorted(set(SITES) - set(found))
    extra = sorted(set(found) - set(SITES))
    if missing:
        raise Fault("site(s) not found in the RTL: " + ", ".join(missing))
    if extra:
        raise Fault("site(s) with no class in the table: " + ", ".join(extra))
    return found


# ------------------------------------------------------------------
# Mutant build
# ------------------------------------------------------------------

class Bench:
    def __init__(self, checkout, build, build_jobs, run_timeout):
        self.build_jobs = build_jobs
        self.run_timeout = run_timeout
        design = json.load(open(os.path.join(checkout, "design.json")))
        self.files = design["files"]
        self.bench_files = design["bench"]["files"]
        self.bench_include = design["bench"].get("inc", [])
        self.top = design["bench"]["top"]
        self.timescale = design["bench"].get("timescale", "1ns/1ps")
        self.period = design["clocks"][0]["period_ns"]

        # Every build and run reads one copy of the sources and cases, so
        # that an edit in the checkout during a run cannot mix two versions
        # of a file.
        self.root = os.path.join(build, "sources")
        shutil.rmtree(self.root, ignore_errors=True)
        for relative in ["design.json", "tb/runs.txt"] + self.files + self.bench_files:
            source = os.path.join(checkout, relative)
            if not os.path.isfile(source):
                raise Fault(f"missing source {relative}")
            os.makedirs(os.path.dirname(os.path.join(self.root, relative)), exist_ok=True)
            shutil.copy(source, os.path.join(self.root, relative))
        for relative in design["bench"].get("data", []) + self.bench_include:
            if not os.path.isdir(os.path.join(checkout, relative)):
                raise Fault(f"missing folder {relative}")
            shutil.copytree(os.path.join(checkout, relative), os.path.join(self.root, relative),
                            dirs_exist_ok=True)
        for relative, (unit, _) in UNIT_BENCHES.items():
            if relative not in self.files:
                raise Fault(f"{relative}, which {unit} tests, is not in design.json")
            if not os.path.isfile(os.path.join(checkout, unit, "run.sh")):
                raise Fault(f"missing unit bench {unit}/run.sh")
            shutil.copytree(os.path.join(checkout, unit), os.path.join(self.root, unit),
                            ignore=shutil.ignore_patterns("__pycache__"))

        self.runs = [line.split() for line in open(os.path.join(self.root, "tb", "runs.txt"))
                     if line.strip()]
        if not self.runs:
            raise Fault("tb/runs.txt lists no run")
        self.tool_version = subprocess.run(["verilator", "--version"], capture_output=True,
                                           text=True, check=True).stdout

    def make(self, folder, replaced=None):
        """Builds the bench into folder, with replaced = (RTL name, text) swapped in."""
        os.makedirs(folder, exist_ok=True)
        sources = []
        for relative in self.files:
            path = os.path.join(self.root, relative)
            if replaced and relative == replaced[0]:
                path = os.path.join(folder, "src", os.path.basename(relative))
                os.makedirs(os.path.dirname(path), exist_ok=True)
                open(path, "w").write(replaced[1])
            sources.append(path)
        sources += [os.path.join(self.root, relative) for relative in self.bench_files]
        open(os.path.join(folder, "files.f"), "w").write("\n".join(sources) + "\n")

        # The runs take seconds, so the C++ is compiled without optimization,
        # which keeps a build under a minute.
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--timescale", self.timescale,
                   "-j", str(self.build_jobs), "--top-module", self.top,
                   "-Mdir", os.path.join(folder, "obj"), "-o", self.top,
                   "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
        command += ["-I" + os.path.join(self.root, include) for include in self.bench_include]
        command += ["-f", os.path.join(folder, "files.f")]

        digest = hashlib.sha256(self.tool_version.encode() + " ".join(command).encode())
        for path in sources:
            digest.update(open(path, "rb").read())
        stamp_path = os.path.join(folder, "stamp")
        binary = os.path.join(folder, "obj", self.top)
        if os.access(binary, os.X_OK) and os.path.isfile(stamp_path) \
                and open(stamp_path).read() == digest.hexdigest():
            return True
        if os.path.exists(stamp_path):
            os.remove(stamp_path)
        shutil.rmtree(os.path.join(folder, "obj"), ignore_errors=True)
        with open(os.path.join(folder, "build.log"), "w") as log:
            try:
                status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=3600).returncode
            except subprocess.TimeoutExpired:
                status = -1
        if status != 0 or not os.access(binary, os.X_OK):
            return False

        # Only the binary is kept, about 6 MB a mutant.
        for entry in os.listdir(os.path.join(folder, "obj")):
            path = os.path.join(folder, "obj", entry)
            if path != binary:
                shutil.rmtree(path) if os.path.isdir(path) else os.remove(path)
        open(stamp_path, "w").write(digest.hexdigest())
        return True

    def run_unit(self, folder, relative, rtl_path):
        """Runs the unit bench of one RTL file; returns None when it passes."""
        unit, variable = UNIT_BENCHES[relative]
        name = os.path.relpath(unit, "tests")
        unit_build = os.path.join(folder, name.replace("/", "_"))
        log_path = unit_build + ".log"
        shutil.rmtree(unit_build, ignore_errors=True)
        os.makedirs(folder, exist_ok=True)
        environment = dict(os.environ, JOBS=str(self.build_jobs))
        environment[variable] = rtl_path
        with open(log_path, "w") as log:
            try:
                status = subprocess.run(["sh", os.path.join(self.root, unit, "run.sh"), unit_build],
                                        env=environment, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=self.run_timeout).returncode
            except subprocess.TimeoutExpired:
                return ("run error", name, f"no end after {self.run_timeout} s")

        # A bench that did not build or start is no verdict on the mutant.
        run_log = os.path.join(unit_build, "run.log")
        output = open(run_log, errors="replace").read().splitlines() if os.path.isfile(run_log) else []
        verdicts = [line.strip() for line in output if line.startswith("RESULT")]
        if not verdicts:
            last = open(log_path, errors="replace").read().strip().splitlines()[-1:] or ["no output"]
            return ("run error", name, last[0].strip())
        if verdicts[-1] == "RESULT PASS":
            return None if status == 0 else ("run error", name, f"RESULT PASS with exit {status}")
        failing = [line.strip() for line in output if line.startswith("ERROR")]
        return ("caught", name, (failing or verdicts)[0])

    def run_all(self, folder, stop_at_failure=True, replaced=None):
        """Runs the runs of tb/runs.txt in order, then the unit benches of
        the replaced file, or of every file when replaced is None; returns
        (status, run, message)."""
        binary = os.path.join(folder, "obj", self.top)
        first_failure = None
        for arguments in self.runs:
            name = ",".join(argument.lstrip("+") for argument in arguments)
            log_path = os.path.join(folder, name + ".log")
            with open(log_path, "w") as log:
                try:
                    status = subprocess.run([binary] + arguments + [f"+period_ns={self.period}"],
                                            cwd=self.root, stdout=log, stderr=subprocess.STDOUT,
                                            timeout=self.run_timeout).returncode
                except subprocess.TimeoutExpired:
                    return ("run error", name, f"no end after {self.run_timeout} s")
            output = open(log_path, errors="replace").read().splitlines()
            if status < 0:
                return ("run error", name, f"killed by signal {-status}")
            lines = [line for line in output if line.strip() and not line.startswith("- ")]
            failing = [line for line in output if FAILURE_PATTERN.search(line)]
            if status != 0 or not lines or lines[-1] != "BENCH PASS" or failing:
                message = (failing or lines[-1:] or ["no output"])[0].strip()
                if first_failure is None:
                    first_failure = ("caught", name, message)
                if stop_at_failure:
                    break
        if first_failure and stop_at_failure:
            return first_failure

        for relative in UNIT_BENCHES:
            if replaced and replaced[0] != relative:
                continue
            result = self.run_unit(folder, relative, replaced[1] if replaced else os.path.join(self.root, relative))
            if result and result[0] == "run error":
                return result
            if result and first_failure is None:
                first_failure = result
        return first_failure or ("survived", "", "")


def mutant_text(root, site, value):
    text = open(os.path.join(root, site["file"])).read()
    return text[:site["start"]] + value + text[site["end"]:]


def try_mutant(bench, site, gate, value, folder):
    started = time.time()
    if not bench.make(folder, (site["file"], mutant_text(bench.root, site, value))):
        result = ("build failed", "", f"see {folder}/build.log")
    else:
        mutant_path = os.path.join(folder, "src", os.path.basename(site["file"]))
        result = bench.run_all(folder, replaced=(site["file"], mutant_path))
    return {"site": site["name"], "gate": gate, "status": result[0], "run": result[1],
            "message": result[2], "seconds": time.time() - started}


def try_all(bench, jobs, tasks):
    """tasks: (site, gate, value, folder); returns results in task order."""
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(try_mutant, bench, *task) for task in tasks]
        return [future.result() for future in futures]


# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

def verdict(results):
    """Returns the faults of a result table; none means it passes."""
    faults = []
    table = {(result["site"], result["gate"]): result for result in results}
    for site, (kind, _, _) in SITES.items():
        for gate, _ in GATES:
            result = table.get((site, gate))
            if result is None:
                faults.append(f"{site} {gate}: no result")
            elif result["status"] in ("build failed", "run error"):
                faults.append(f"{site} {gate}: {result['status']} ({result['message']})")
            elif result["status"] == "survived":
                if gate == "closed":
                    faults.append(f"{site} closed: survived")
                elif kind != POWER:
                    faults.append(f"{site} held open: survived where the gate is a load enable")
            elif result["status"] != "caught":
                faults.append(f"{site} {gate}: unknown status {result['status']}")
    return faults


def expected_survivor(result):
    return result["status"] == "survived" and result["gate"] == "open" \
        and SITES.get(result["site"], ("?",))[0] == POWER


def describe(result):
    return "survived (power only)" if expected_survivor(result) else result["status"]


def write_report(results, path):
    rows = [("site", "gated", "class", "gate", "result", "first failing run", "seconds", "first error or reason")]
    for result in results:
        kind, gated, reason = SITES.get(result["site"], ("?", "?", ""))
        note = reason if expected_survivor(result) else result["message"][:110]
        rows.append((result["site"], gated, kind, result["gate"], describe(result),
                     result["run"] or "-", f"{result['seconds']:.0f}", note or "-"))
    widths = [max(len(row[column]) for row in rows) for column in range(7)]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)) + "  " + row[7]
             for row in rows]
    text = "\n".join(line.rstrip() for line in lines) + "\n"
    open(path, "w").write(text)
    return text


# ------------------------------------------------------------------
# Main run
# ------------------------------------------------------------------

def main_run(arguments):
    root, build = arguments.root, arguments.build
    os.makedirs(build, exist_ok=True)
    bench = Bench(root, build, arguments.build_jobs, arguments.run_timeout)
    sites = find_sites(bench.root, bench.files)
    started = time.time()

    # The bench must pass on the RTL as it stands, or every mutant
    # would count as caught.
    print("gate_mutants: building and running the unmutated RTL")
    baseline_folder = os.path.join(build, "baseline")
    if not bench.make(baseline_folder):
        raise Fault(f"the unmutated RTL does not build, see {baseline_folder}/build.log")
    baseline = bench.run_all(baseline_folder, stop_at_failure=False)
    if baseline[0] != "survived":
        raise Fault(f"the bench fails on the unmutated RTL: {baseline[0]} in {baseline[1]}: {baseline[2]}")

    constant = [name for name in SITES if sites[name]["expression"] in ("1'b0", "1'b1")]
    if constant:
        raise Fault("enable already constant, so one mutant would change nothing: " + ", ".join(constant))

    tasks = []
    for name in SITES:
        for gate, value in GATES:
            tasks.append((sites[name], gate, value, os.path.join(build, "mutants", f"{name}.{gate}")))
    print(f"gate_mutants: {len(tasks)} mutants at {len(sites)} sites, {arguments.jobs} at a time")
    results = try_all(bench, arguments.jobs, tasks)

    report = write_report(results, os.path.join(build, "gate_mutants.rpt"))
    json.dump(results, open(os.path.join(build, "gate_mutants.json"), "w"), indent=1)
    print(report, end="")
    caught = sum(result["status"] == "caught" for result in results)
    print(f"gate_mutants: {caught} of {len(results)} caught, {time.time() - started:.0f} s, "
          f"report in {build}/gate_mutants.rpt")
    return verdict(results)


# ------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------

def self_test(arguments):
    root = arguments.root
    build = os.path.join(arguments.build, "self_test")
    shutil.rmtree(build, ignore_errors=True)
    os.makedirs(build)
    bench = Bench(root, build, arguments.build_jobs, arguments.run_timeout)
    sites = find_sites(bench.root, bench.files)
    wrong = []

    def check(what, got, want, detail=""):
        if got == want:
            print(f"self-test: {what}: {got} as it must be{' (' + detail + ')' if detail else ''}")
        else:
            print(f"self-test: {what}: {got}, must be {want}{' (' + detail + ')' if detail else ''}")
            wrong.append(what)

    def judge(what, results, want):
        faults = verdict(results)
        check(what, "fail" if faults else "pass", want, faults[0] if faults else "")

    def altered(results, site, gate, **changes):
        return [dict(result, **changes) if (result["site"], result["gate"]) == (site, gate) else result
                for result in results]

    # Result tables
    expected = [{"site": name, "gate": gate, "run": "", "message": "", "seconds": 0.0,
                 "status": "survived" if gate == "open" and SITES[name][0] == POWER else "caught"}
                for name in SITES for gate, _ in GATES]
    judge("held-open survivors at the power-only sites alone", expected, "pass")
    judge("a closed-gate survivor (loading table)",
          altered(expected, "loading_table.u_gate", "closed", status="survived"), "fail")
    judge("a closed-gate survivor at a power-only site (AXI request)",
          altered(expected, "axi_slave.u_request_gate", "closed", status="survived"), "fail")
    judge("a held-open survivor at the AXI write data",
          altered(expected, "axi_slave.u_data_gate", "open", status="survived"), "fail")
    judge("a mutant that does not build",
          altered(expected, "axi_slave.u_request_gate", "closed", status="build failed"), "fail")
    judge("a run that does not end",
          altered(expected, "reassembly_queue.u_gate", "open", status="run error"), "fail")
    judge("a missing result", expected[1:], "fail")

    # Source scan
    copy = os.path.join(build, "rtl_copy")
    for relative in bench.files:
        os.makedirs(os.path.dirname(os.path.join(copy, relative)), exist_ok=True)
        shutil.copy(os.path.join(bench.root, relative), os.path.join(copy, relative))

    def scan(what, want):
        try:
            find_sites(copy, bench.files)
            check(what, "pass", want)
        except Fault as fault:
            check(what, "fail", want, str(fault))

    scan("the RTL as it stands", "pass")
    path = os.path.join(copy, "rtl/loading_control.sv")
    original = open(path).read()
    open(path, "w").write(original.replace("u_access_gate", "u_list_gate"))
    scan("a renamed site (loading_control)", "fail")
    open(path, "w").write(re.sub(r"\.enable\s*\(list_req\),", "", original))
    scan("a gate with no enable connection", "fail")
    open(path, "w").write(original)

    # Unit bench alone
    slave = sites["axi_slave.u_request_gate"]
    request_open = os.path.join(build, "unit_request_open", "axi_slave.sv")
    os.makedirs(os.path.dirname(request_open))
    open(request_open, "w").write(mutant_text(bench.root, slave, "1'b1"))
    unit_cases = [
        ("the AXI unit bench on the RTL as it stands", os.path.join(bench.root, slave["file"]), "pass"),
        ("the AXI unit bench, request gate held open (proved equal)", request_open, "pass"),
        ("the AXI unit bench given a missing file", os.path.join(build, "missing", "axi_slave.sv"), "run error"),
    ]
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(bench.run_unit, os.path.join(build, f"unit_{index}"), slave["file"], path)
                   for index, (_, path, _) in enumerate(unit_cases)]
        for (what, _, want), future in zip(unit_cases, futures):
            result = future.result()
            check(what, result[0] if result else "pass", want, result[2][:90] if result else "")

    # Mutant builds and runs
    access = sites["loading_control.u_access_gate"]
    unchanged_text = open(os.path.join(bench.root, access["file"])).read()[access["start"]:access["end"]]
    tasks = [
        (access, "closed", unchanged_text, os.path.join(build, "unchanged")),
        (slave, "closed", "1'b0", os.path.join(build, "request_closed")),
        (access, "closed", "1'b0 1'b1", os.path.join(build, "syntax_error")),
        (sites["axi_slave.u_data_gate"], "open", "1'b1", os.path.join(build, "data_open")),
    ]
    unchanged, request, broken, data = try_all(bench, arguments.jobs, tasks)
    check("loading_control unchanged, as the closed access gate", unchanged["status"], "survived")
    judge("the result table with that entry",
          altered(expected, access["name"], "closed", status=unchanged["status"]), "fail")
    check("the request gate held closed", request["status"], "caught",
          f"{request['run']}: {request['message'][:90]}")
    check("a mutant with a syntax error", broken["status"], "build failed")
    judge("the result table with that entry",
          altered(expected, access["name"], "closed", status=broken["status"]), "fail")
    check("the AXI write data gate held open", f"{data['status']} in {data['run'] or 'no run'}",
          "caught in unit/axi", data["message"][:90])
    return [f"self-test, {len(wrong)} case(s) wrong: " + ", ".join(wrong)] if wrong else []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--jobs", type=int, default=1, help="mutants built side by side")
    parser.add_argument("--build-jobs", type=int, default=2, help="threads of one build")
    parser.add_argument("--run-timeout", type=int, default=900, help="seconds per run")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    try:
        faults = self_test(arguments) if arguments.self_test else main_run(arguments)
    except Fault as fault:
        faults = [str(fault)]
    except (OSError, subprocess.SubprocessError, KeyError, ValueError) as error:
        faults = [f"{type(error).__name__}: {error}"]
    for fault in faults:
        print(f"FAULT {fault}")
    name = "gate_mutants self-test" if arguments.self_test else "gate_mutants"
    print(f"{'FAIL' if faults else 'PASS'} {name}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

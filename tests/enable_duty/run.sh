#!/bin/sh
# ==================================================================
# run.sh   Enable duty of SRAM ports and register banks
# ==================================================================

set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$root/build/tests/enable_duty}
jobs=${JOBS:-2}
library_dir=${ASAP7_LIB_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM}
clock_slew=${CLOCK_SLEW_PS:-20}
test_name=${DUTY_TEST:-workload}

self_test=0
if [ "${1:-}" = "--self-test" ]; then
    self_test=1
fi

fail() {
    echo "FAIL enable_duty: $1"
    exit 1
}

for tool in verilator sta python3; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -f "$root/design.json" ] || fail "design.json is missing"
[ -d "$library_dir" ] || fail "Liberty folder $library_dir not found"

# The synthesized netlist, when there is one, checks the inventory and
# gives the flip-flop counts. NETLIST=none leaves it out.
netlist=${NETLIST:-$root/build/flow/synth/dmttx_lane.v}
if [ "$netlist" = none ]; then
    netlist=""
elif [ ! -f "$netlist" ]; then
    if [ -n "${NETLIST:-}" ]; then
        fail "netlist $netlist not found"
    fi
    netlist=""
fi

mkdir -p "$build"
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$root/design.json") \
    || fail "no core period in design.json"

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------

# Writes the file list and builds the probe into $1, with one more
# probe expression when $2 is given. Returns non-zero on a failed build.
build_probe() {
    target=$1
    shift
    mkdir -p "$target/include"
    if [ $# -gt 0 ]; then
        python3 "$here/duty.py" probe "$target/include/enable_probes.svh" --extra="$1" || return 1
    else
        python3 "$here/duty.py" probe "$target/include/enable_probes.svh" || return 1
    fi
    python3 - "$root" "$target/files.f" <<'EOF' || return 1
import json, os, sys
root, listing = sys.argv[1:]
files = [os.path.join(root, name) for name in json.load(open(os.path.join(root, "design.json")))["files"]]
files += [os.path.join(root, "tb", name) for name in
          ("host_lane_driver.sv", "axi_lite_master.sv", "dac_checker.sv", "dmttx_lane_tb.sv")]
files.append(os.path.join(root, "tests", "enable_duty", "tb_enable_duty.sv"))
missing = [name for name in files if not os.path.isfile(name)]
if missing:
    sys.exit("missing source " + " ".join(missing))
open(listing, "w").write("\n".join(files) + "\n")
EOF
    stamp=$( (xargs cat < "$target/files.f"; cat "$target/include/enable_probes.svh"; verilator --version) \
            | sha256sum | cut -d' ' -f1)
    if [ -x "$target/obj/tb_enable_duty" ] && [ "$(cat "$target/stamp" 2>/dev/null)" = "$stamp" ]; then
        return 0
    fi
    rm -f "$target/stamp"
    # The run takes about a second, so the C++ is compiled without
    # optimization, which keeps the build near a minute.
    if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j "$jobs" \
            --top-module tb_enable_duty -Mdir "$target/obj" -o tb_enable_duty \
            -I"$target/include" -f "$target/files.f" \
            -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
            > "$target/build.log" 2>&1; then
        grep -m1 '%Error' "$target/build.log" || true
        return 1
    fi
    [ -x "$target/obj/tb_enable_duty" ] || return 1
    echo "$stamp" > "$target/stamp"
}

# Runs the probe binary of $1 from the checkout root, which the bench
# needs for its case files; plusargs follow.
run_probe() {
    target=$1
    log=$2
    shift 2
    (cd "$root" && timeout 1800 "$target/obj/tb_enable_duty" "$@" +period_ns="$period") > "$log" 2>&1
}

# Liberty look-up and report for a run log; report options follow.
report() {
    log=$1
    folder=$2
    shift 2
    mkdir -p "$folder"
    netlist_option=""
    if [ -n "$netlist" ]; then
        netlist_option="--netlist=$netlist"
    fi
    common="--log=$log --folder=$folder --library-dir=$library_dir --design=$root/design.json $netlist_option"
    # shellcheck disable=SC2086
    python3 "$here/duty.py" deck $common --slew="$clock_slew" || return 1
    (cd "$folder" && sta -no_init -exit power.tcl) > "$folder/power.log" 2>&1 || { echo "FAULT the Liberty look-up failed, see $folder/power.log"; return 1; }
    # shellcheck disable=SC2086
    python3 "$here/duty.py" report $common --power="$folder/power.log" "$@"
}

# ------------------------------------------------------------------
# Self-test: each bad input must be rejected, the good one accepted
# ------------------------------------------------------------------

if [ $self_test -eq 1 ]; then
    failures=0
    check() {
        expected=$1
        what=$2
        shift 2
        if "$@" > "$build/self_test/last.log" 2>&1; then
            status=pass
        else
            status=fail
        fi
        if [ "$status" = "$expected" ]; then
            echo "self-test: $what: ${status}ed as it must ($(grep -m1 'FAULT\|%Error' "$build/self_test/last.log" || echo 'no fault'))"
        else
            echo "self-test: $what: ${status}ed, must have ${expected}ed"
            tail -n 5 "$build/self_test/last.log"
            failures=$((failures + 1))
        fi
    }
    rm -rf "$build/self_test"
    mkdir -p "$build/self_test"

    check fail "a probe on a missing signal" build_probe "$build/self_test/missing" "u_lane_read0.no_such_signal"

    build_probe "$build" || fail "the probe does not build, see $build/build.log"
    run_probe "$build" "$build/self_test/axi.log" +test=axi || true
    check fail "a run with no payload symbol (test=axi)" report "$build/self_test/axi.log" "$build/self_test/axi"

    run_probe "$build" "$build/self_test/workload.log" +test=workload || true
    check pass "the workload run" report "$build/self_test/workload.log" "$build/self_test/workload"
    grep -v "^DUTY_PROBE 7 " "$build/self_test/workload.log" > "$build/self_test/truncated.log"
    check fail "a log without the counts of probe 7" report "$build/self_test/truncated.log" "$build/self_test/truncated"

    row=$(python3 "$here/duty.py" index "u_reassembly_queue.rows_q[0..39]") || fail "no probe for the queue rows"
    run_probe "$build" "$build/self_test/masked.log" +test=workload +duty_mask="$row" || true
    check fail "queue row 0 with its enable held low" report "$build/self_test/masked.log" "$build/self_test/masked"

    python3 "$here/duty.py" fixture "$build/self_test/fixture.v" > /dev/null
    check pass "a netlist with every listed register" python3 "$here/duty.py" cover "$build/self_test/fixture.v"
    python3 "$here/duty.py" fixture --stray "$build/self_test/stray.v" > /dev/null
    check fail "a netlist with an enable flip-flop in no bank" python3 "$here/duty.py" cover "$build/self_test/stray.v"

    [ $failures -eq 0 ] || fail "self-test, $failures case(s) wrong"
    echo "PASS enable_duty self-test"
    exit 0
fi

# ------------------------------------------------------------------
# Workload run and report
# ------------------------------------------------------------------

echo "enable_duty: building the probe into $build/obj"
build_probe "$build" || { tail -n 30 "$build/build.log" 2>/dev/null; fail "the probe does not build, see $build/build.log"; }

echo "enable_duty: running test=$test_name"
run_probe "$build" "$build/$test_name.log" +test="$test_name" || true
if [ -z "$netlist" ]; then
    echo "enable_duty: netlist cross-check not run (no netlist), bit counts from the RTL"
fi
report "$build/$test_name.log" "$build" || fail "see $build/enable_duty.rpt and $build/$test_name.log"
echo "enable_duty: report in $build/enable_duty.rpt"
echo "PASS enable_duty"

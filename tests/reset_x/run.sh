#!/bin/sh
# ==================================================================
# run.sh   Four-state reset simulation of the lane
# ==================================================================
# The four-state simulator is reached through FOUR_STATE_SIM, a command
# that the make include in tools/ provides. It is called as
#   $FOUR_STATE_SIM FILE_LIST TOP SEED
# and must exit non-zero on an error or a failed assertion.

set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$root/build/tests/reset_x}
seeds=${SEEDS:-"1 2"}
rtl_dir=${RTL_DIR:-$root/rtl}
case_dir=${CASE_DIR:-$root/tests/cases/full}
traffic_ns=${TRAFFIC_NS:-4000}
period_ns=${PERIOD_NS:-1.25}
simulator=${FOUR_STATE_SIM:-}
kit_verilog=${KIT_VERILOG:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell}

self_test=0
if [ "${1:-}" = "--self-test" ]; then
    self_test=1
fi

if [ -z "$simulator" ]; then
    echo "FAIL reset_x: FOUR_STATE_SIM is not set (the make include in tools/ sets it)"
    exit 1
fi
for name in dmttx_lane.sv lane_regs.sv; do
    if [ ! -f "$rtl_dir/$name" ]; then
        echo "FAIL reset_x: $rtl_dir/$name is missing"
        exit 1
    fi
done

# Every event bit that the register file holds is enabled, so that a
# release with more events runs with all of them.
event_bits=$(sed -n 's/^ *logic *\[\([0-9]*\):0\] *events_q;.*/\1/p' "$rtl_dir/lane_regs.sv")
case $event_bits in
    [0-9]|[0-9][0-9]) event_mask=$(printf '%X' $(( (1 << (event_bits + 1)) - 1 ))) ;;
    *)                echo "FAIL reset_x: no width of events_q found in $rtl_dir/lane_regs.sv"; exit 1 ;;
esac
for name in config.txt payload.hex; do
    if [ ! -f "$case_dir/$name" ]; then
        echo "FAIL reset_x: $case_dir/$name is missing"
        exit 1
    fi
done

# ------------------------------------------------------------------
# File list
# ------------------------------------------------------------------

mkdir -p "$build"

# Write the list for one run: $1 list file, $2 extra lines.
write_list() {
    {
        ls "$rtl_dir"/lib/*.sv "$rtl_dir"/macros/*.sv "$rtl_dir"/*.sv
        # Kit cells that the source instantiates (clock gates) come from the kit's own models.
        if grep -lq "_ASAP7_75t_" "$rtl_dir"/*.sv "$rtl_dir"/lib/*.sv; then
            for model in "$kit_verilog"/asap7sc7p5t_INVBUF_RVT_TT_*.v "$kit_verilog"/asap7sc7p5t_SEQ_RVT_TT_*.v; do
                echo "-v $model"
            done
        fi
        echo "$here/tb_reset_x.sv"
        echo "+case=$case_dir"
        echo "+traffic_ns=$traffic_ns"
        echo "+period_ns=$period_ns"
        echo "+event_mask=$event_mask"
        printf '%s\n' "$2"
    } > "$1"
}

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

run_seed() {
    list=$1
    seed=$2
    log=$3
    status=0
    timeout 3600 $simulator "$list" tb_reset_x "$seed" > "$log" 2>&1 || status=$?
    grep -q "^PASS reset_x" "$log" || status=1
    # The bench must have run at the period asked for.
    applied=$(sed -n 's/^clocks: core \([0-9.]*\) ns.*/\1/p' "$log")
    if ! awk -v applied="${applied:-0}" -v asked="$period_ns" \
            'BEGIN { exit !(applied - asked < 1e-4 && asked - applied < 1e-4) }'; then
        echo "the bench ran at a core period of ${applied:-unknown} ns, not $period_ns ns" >> "$log"
        status=1
    fi
    enabled=$(sed -n 's/^events: enabled 0x\([0-9a-fA-F]*\),.*/\1/p' "$log")
    if [ "$(printf '%X' "0x${enabled:-0}")" != "$event_mask" ]; then
        echo "the bench enabled events 0x${enabled:-unknown}, not 0x$event_mask" >> "$log"
        status=1
    fi
    return $status
}

if [ $self_test -eq 1 ]; then
    write_list "$build/fault.f" "+define+FAULT_IRQ_X"
    if run_seed "$build/fault.f" 1 "$build/fault.log"; then
        echo "FAIL reset_x: an unknown irq was not reported"
        exit 1
    fi
    grep -m 3 "ERROR" "$build/fault.log" || { echo "FAIL reset_x: the fault run ended without a report"; tail -n 20 "$build/fault.log"; exit 1; }
    echo "self-test: the injected unknown irq was reported"
    write_list "$build/other_period.f" ""
    sed -i 's/^+period_ns=.*/+period_ns=1.0/' "$build/other_period.f"
    if run_seed "$build/other_period.f" 1 "$build/other_period.log"; then
        echo "FAIL reset_x: a run at another period was not rejected"
        exit 1
    fi
    tail -n 1 "$build/other_period.log"
    rm -rf "$build/no_events"
    cp -r "$rtl_dir" "$build/no_events"
    sed -i 's/^\( *logic *\)\[[0-9]*:0\]\( *events_q;\)/\1\2/' "$build/no_events/lane_regs.sv"
    if RTL_DIR="$build/no_events" BUILD_DIR="$build/no_events_run" "$0" > "$build/no_events.log" 2>&1 \
            || ! grep -q "^FAIL reset_x: no width of events_q" "$build/no_events.log"; then
        echo "FAIL reset_x: sources without a width of events_q were not rejected"
        exit 1
    fi
    tail -n 1 "$build/no_events.log"
    echo "PASS reset_x self-test"
    exit 0
fi

write_list "$build/files.f" ""
echo "sources $rtl_dir"
echo "core period $period_ns ns, events enabled 0x$event_mask"
passed=0
failed=0
for seed in $seeds; do
    log="$build/seed$seed.log"
    if run_seed "$build/files.f" "$seed" "$log"; then
        passed=$((passed + 1))
        echo "seed $seed: $(grep "^reset_x:" "$log")"
        echo "        $(grep "^activity:" "$log")"
        echo "        $(grep "^events:" "$log")"
    else
        failed=$((failed + 1))
        echo "seed $seed: FAIL"
        grep -m 20 "ERROR\|Error\|error" "$log" || tail -n 20 "$log"
    fi
done

echo "reset_x: $passed passed, $failed failed"
[ $failed -eq 0 ]

#!/usr/bin/env bash
# ==================================================================
# equivalence.sh   Proof of a layout netlist against the RTL
# ==================================================================
set -euo pipefail

# eqcheck refuses a path through a symbolic link and inputs in its
# working folder, so it runs in the resolved work folder with its
# inputs one level below.
work_dir=${WORK_DIR:-build/equivalence}
mkdir -p "$work_dir"
work=$(readlink -f "$work_dir")
inputs=$work/inputs
rm -rf "$work"
mkdir -p "$inputs"

# ------------------------------------------------------------------
# Proof and its report
# ------------------------------------------------------------------
# Exit 0 alone is a proof: 2 is no answer and may hide a real fault. The
# report must then show every compare point decided, none skipped,
# one-sided or dropped, and no budget run out. Arguments: folder of the
# job, name of the proof.
prove() {
    local folder=$1 name=$2 status=0 start seconds
    start=$(date +%s)
    ( cd "$folder" && timeout -k 30 $(( BUDGET + 120 )) eqcheck --config job.yaml > run.log 2>&1 ) || status=$?
    seconds=$(( $(date +%s) - start ))
    grep -E 'Verdict|diagnosis' "$folder/run.log" || tail -n 20 "$folder/run.log"
    if [ "$status" -ne 0 ]; then
        echo "equivalence: $name failed, eqcheck exit $status after $seconds s, report in $folder/report.json"
        exit 1
    fi
    python3 - "$folder/report.json" <<'EOF' || { echo "equivalence: $name is not a whole proof"; exit 1; }
import json
import sys

report = json.load(open(sys.argv[1]))
faults = []
if report.get("verdict") != "EQUIVALENT" or report.get("exit_code") != 0 or report.get("end") != "pass":
    faults.append("verdict %s, exit %s, end %s" % (report.get("verdict"), report.get("exit_code"), report.get("end")))
if report.get("budget") is not None:
    faults.append("budget %s" % report.get("budget"))
for design in report["designs"]:
    points = design["compare_points"]
    for key in ("open", "agreed_open", "broken", "one_sided"):
        if points[key]:
            faults.append("%s: %d compare points %s" % (design["role"], points[key], key))
    for key, count in points["skipped"].items():
        if count:
            faults.append("%s: %d compare points skipped as %s" % (design["role"], count, key))
    if design["free_variables"]["one_sided"]:
        faults.append("%s: %d one-sided inputs" % (design["role"], design["free_variables"]["one_sided"]))
comparison = report["comparison"]
if comparison["compare_points_compared"] != comparison["compare_points_comparable"]:
    faults.append("%d of %d compare points compared" % (comparison["compare_points_compared"],
                                                        comparison["compare_points_comparable"]))
if any(report["counted"]["instances_dropped"]):
    faults.append("instances dropped %s" % report["counted"]["instances_dropped"])
for fault in faults:
    print("equivalence: %s" % fault)
stores = report["counted"]["stores"]
print("equivalence: %d compare points, %d and %d registers"
      % (comparison["compare_points_compared"], stores[0], stores[1]))
sys.exit(1 if faults else 0)
EOF
    echo "equivalence: $name proved in $seconds s"
}

# ------------------------------------------------------------------
# Clocks, resets and macros of the design
# ------------------------------------------------------------------
design() {
    python3 -c "import json; design = json.load(open('design.json')); print($1)"
}
clocks=$(design "', '.join(clock['port'] for clock in design['clocks'])")
resets=$(design "', '.join('%s: %d' % (reset['port'], reset['active'] == 'high')
                           for reset in [design['reset']] + (design['more_resets'] or []))")
macros=$(design "' '.join(design['macros'])")

library_options=()
for library in $SLOW_LIB_FILES $MACRO_LIB_FILES; do
    library_options+=(--lib "$library")
done
liberty=$(printf "'%s', " $SLOW_LIB_FILES $MACRO_LIB_FILES)
liberty=${liberty%, }

# ------------------------------------------------------------------
# Candidate without the scan outputs
# ------------------------------------------------------------------
# Either the final netlist as handed off or the netlist of a placed
# database.
[ -d "$SYNTH_STAGES" ] || { echo "equivalence: $SYNTH_STAGES is missing"; exit 1; }
netlist=${NETLIST:-}
placed_db=${PLACED_DB:-}
if [ -n "$netlist" ]; then
    [ -s "$netlist" ] || { echo "equivalence: $netlist is missing"; exit 1; }
    echo "equivalence: candidate $netlist"
else
    [ -f "$placed_db" ] || { echo "equivalence: $placed_db is missing"; exit 1; }
    echo "equivalence: candidate $placed_db"
fi
# Registers that a change in metal built from spare flip-flops carry the
# spare cells' names. eqcheck pairs registers by name first and found no
# answer for the metal change of release 2.2 without it, so the copy gives
# each the name that synthesis gave its register in the reference netlist.
register_names=
if [ -n "${REGISTER_NAMES:-}" ]; then
    [ -s "$REGISTER_NAMES" ] || { echo "equivalence: $REGISTER_NAMES is missing"; exit 1; }
    [ -s "${REGISTER_NETLIST:-}" ] || { echo "equivalence: REGISTER_NETLIST is missing"; exit 1; }
    register_names=$inputs/register_names.txt
    : > "$register_names"
    while read -r cell register; do
        case $cell in ''|'#'*) continue ;; esac
        full=$(python3 - "$REGISTER_NETLIST" "$register" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
names = set(re.findall(r"^\s*\w+\s+\\(" + re.escape(sys.argv[2]) + r"\$\S*)\s", text, re.M))
print("\n".join(sorted(names)))
PY
)
        if [ -z "$full" ] || [ "$(printf '%s\n' "$full" | wc -l)" -ne 1 ]; then
            echo "equivalence: register $register is not one instance of $REGISTER_NETLIST"; exit 1
        fi
        echo "$cell $full" >> "$register_names"
    done < "$REGISTER_NAMES"
    [ -s "$register_names" ] || { echo "equivalence: $REGISTER_NAMES names no register"; exit 1; }
    echo "equivalence: renamed in the copy: $(tr '\n' ' ' < "$register_names")"
fi
NETLIST=$netlist PLACED_DB=$placed_db OUT_DIR=$inputs REMOVED_PORTS="$REMOVED_PORTS" REGISTER_NAMES=$register_names \
    laypnr -exit tools/write_netlist.tcl > "$work/write_netlist.log" 2>&1 \
    || { tail -n 20 "$work/write_netlist.log"; echo "equivalence: the netlist was not written"; exit 1; }

# The proof reads laypnr's rewrite of a netlist, so the netlist as read
# back must hold the same text but for the order of its wire declarations.
if [ -n "$netlist" ]; then
    read_back=$inputs/read_back.v
    if ! cmp -s <(grep -v '^ wire ' "$netlist") <(grep -v '^ wire ' "$read_back") \
            || ! cmp -s <(grep '^ wire ' "$netlist" | sort) <(grep '^ wire ' "$read_back" | sort); then
        echo "equivalence: $read_back differs from $netlist"; exit 1
    fi
fi

# ------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------
# Synthesis builds the clock_gate wrapper from a view that instantiates
# the library gate, since from the RTL's latch it would build a plain
# latch and AND. Its stages start from that view, and without the same
# view in the reference they no longer guide the proof, which then finds
# no answer. So the view is first proved against the RTL wrapper with
# every input free, and then stands in for it in the reference.
rtl_files=$RTL_FILES
if [ "${CLOCK_GATES:-off}" = on ]; then
    case " $RTL_FILES " in
        *" $GATE_RTL "*) ;;
        *) echo "equivalence: CLOCK_GATES is on, but $GATE_RTL is not an RTL file"; exit 1 ;;
    esac
    [ -n "${GATE_VIEW:-}" ] || { echo "equivalence: CLOCK_GATES is on, but no GATE_VIEW is given"; exit 1; }
    [ -s "$GATE_VIEW" ] || { echo "equivalence: $GATE_VIEW is missing"; exit 1; }
    gate=$work/gate
    mkdir -p "$gate/inputs"
    gatesyn ref --top clock_gate "${library_options[@]}" -o "$gate/inputs/reference.v" "$GATE_RTL" \
        > "$gate/reference.log" 2>&1 \
        || { tail -n 20 "$gate/reference.log"; echo "equivalence: the gate reference was not written"; exit 1; }
    gatesyn --top clock_gate "${library_options[@]}" --threads "$THREADS" --same-polarity \
        -o "$gate/inputs/candidate.v" "$GATE_VIEW" > "$gate/view.log" 2>&1 \
        || { tail -n 20 "$gate/view.log"; echo "equivalence: the gate view was not read"; exit 1; }
    cat > "$gate/job.yaml" <<EOF
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/candidate.v', 'inputs/reference.v.boxes']
verilog_design1_top: 'clock_gate'
verilog_design2_top: 'clock_gate'
liberty_files: [$liberty]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk]
control_rule: off
threads: $THREADS
budget_wall_s: $BUDGET
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF
    prove "$gate" "the clock_gate view"
    rtl_files=$(for file in $RTL_FILES; do
        if [ "$file" = "$GATE_RTL" ]; then echo "$GATE_VIEW"; else echo "$file"; fi
    done)
fi

# ------------------------------------------------------------------
# Reference from the RTL
# ------------------------------------------------------------------
box_options=()
for macro in $macros; do
    box_options+=(--blackbox "$macro")
done
remove_options=()
for port in $REMOVED_PORTS; do
    remove_options+=(--remove-port "$port")
done
gatesyn ref --top "$DESIGN" "${library_options[@]}" "${box_options[@]}" "${remove_options[@]}" \
    --findings "$inputs/findings.txt" -o "$inputs/reference.v" $rtl_files \
    > "$work/reference.log" 2>&1 \
    || { tail -n 20 "$work/reference.log"; echo "equivalence: the reference was not written"; exit 1; }

# Each gate of the reference must stay a library gate, since a latch and
# AND would pass the proof as well. Clock tree synthesis may clone gates.
if [ "${CLOCK_GATES:-off}" = on ]; then
    gate_pattern='^ *ICGx[0-9a-zA-Z]+_ASAP7_75t_(R|L|SL) '
    reference_gates=$(grep -cE "$gate_pattern" "$inputs/reference.v" || true)
    candidate_gates=$(grep -cE "$gate_pattern" "$inputs/candidate.v" || true)
    echo "equivalence: $reference_gates clock gates in the reference, $candidate_gates in the netlist"
    if [ "$reference_gates" -eq 0 ] || [ "$candidate_gates" -lt "$reference_gates" ]; then
        echo "equivalence: a clock gate is missing or not a library gate"; exit 1
    fi
fi

# Synthesis stages guide the search
cp -r "$SYNTH_STAGES" "$inputs/stages"

# ------------------------------------------------------------------
# Job
# ------------------------------------------------------------------
# The reference writes the RTL's case defaults as x, so those bits are
# don't-care. With six clocks the pulse rule reaches no answer within the
# budget, so it is off and glitches and crossings are left to the crossing
# check of sign-off.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/candidate.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [$liberty]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [$clocks]
reset: {$resets}
reset_cycles: $RESET_CYCLES
constants: {$CONSTANTS}
control_rule: off
hints: ['inputs/stages']
threads: $THREADS
budget_wall_s: $BUDGET
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# ------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------
prove "$work" "$(basename "${netlist:-$placed_db}") against the RTL"

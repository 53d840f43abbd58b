#!/usr/bin/env bash
# ==================================================================
# equivalence.sh   Proof of the placed netlist against the RTL
# ==================================================================
set -euo pipefail

# eqcheck refuses a path through a symbolic link and inputs in its
# working folder, so it runs in the resolved build folder with its
# inputs one level below.
work=$(readlink -f build)/equivalence
inputs=$work/inputs
rm -rf "$work"
mkdir -p "$inputs"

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

# ------------------------------------------------------------------
# Candidate: the placed and scan-stitched netlist
# ------------------------------------------------------------------
[ -f "$PLACED_DB" ] || { echo "equivalence: $PLACED_DB is missing"; exit 1; }
PLACED_DB=$PLACED_DB OUT_DIR=$inputs REMOVED_PORTS="$REMOVED_PORTS" \
    laypnr -exit tools/write_netlist.tcl > "$work/write_netlist.log" 2>&1 \
    || { tail -n 20 "$work/write_netlist.log"; echo "equivalence: the netlist was not written"; exit 1; }

# ------------------------------------------------------------------
# Reference from the RTL
# ------------------------------------------------------------------
library_options=()
for library in $SLOW_LIB_FILES $MACRO_LIB_FILES; do
    library_options+=(--lib "$library")
done
box_options=()
for macro in $macros; do
    box_options+=(--blackbox "$macro")
done
remove_options=()
for port in $REMOVED_PORTS; do
    remove_options+=(--remove-port "$port")
done
gatesyn ref --top "$DESIGN" "${library_options[@]}" "${box_options[@]}" "${remove_options[@]}" \
    --findings "$inputs/findings.txt" -o "$inputs/reference.v" $RTL_FILES \
    > "$work/reference.log" 2>&1 \
    || { tail -n 20 "$work/reference.log"; echo "equivalence: the reference was not written"; exit 1; }

# Synthesis stages guide the search
[ -d "$SYNTH_STAGES" ] || { echo "equivalence: $SYNTH_STAGES is missing"; exit 1; }
cp -r "$SYNTH_STAGES" "$inputs/stages"

# ------------------------------------------------------------------
# Job
# ------------------------------------------------------------------
# The reference writes the RTL's case defaults as x, so those bits are
# don't-care. With six clocks the pulse rule reaches no answer within the
# budget, so it is off and glitches and crossings are left to the crossing
# check of sign-off.
liberty=$(printf "'%s', " $SLOW_LIB_FILES $MACRO_LIB_FILES)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/candidate.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [${liberty%, }]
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
# Exit 0 alone is a proof: 2 is no answer and may hide a real fault.
cd "$work"
status=0
timeout -k 30 $(( BUDGET + 120 )) eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict|diagnosis' run.log || tail -n 20 run.log
if [ "$status" -ne 0 ]; then
    echo "equivalence: failed, eqcheck exit $status, report in $work/report.json"
    exit 1
fi
echo "equivalence: the placed netlist equals the RTL"

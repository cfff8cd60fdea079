#!/bin/bash
# ==========================================================================
# mutant_proof.sh : equivalence checker runs of the mutant proofs
# ==========================================================================

# Usage: tools/mutant_proof.sh FOLDER TOP CLOCK RESET [DEFINE..]
#   FOLDER holds design.f (the design) and mutant.f (the mutant), and gets
#   the results. CLOCK and RESET are names with commas between them, and a
#   define is given to both readings, for a wrapper of two revisions.
set -euo pipefail

folder=$(readlink -f "$1")
top=$2
clock=$3
reset=$4
shift 4

for tool in gatesyn eqcheck; do
    command -v $tool > /dev/null || { echo "mutant_proof: $tool not found"; exit 1; }
done
for file in "$folder/design.f" "$folder/mutant.f"; do
    test -s "$file" || { echo "mutant_proof: missing $file"; exit 1; }
done
: "${PLATFORM_DIR:?}" "${SRAM_DIR:?}"

defines=()
for name in "$@"; do
    defines+=(-D "$name")
done

libs=("$PLATFORM_DIR/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
      "$SRAM_DIR/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
      "$SRAM_DIR/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib")
lib_args=()
for lib in "${libs[@]}"; do
    test -f "$lib" || { echo "mutant_proof: missing $lib"; exit 1; }
    lib_args+=(--lib "$lib")
done

# --------------------------------------------------------------------------
# References and the mutant netlist
# --------------------------------------------------------------------------

# The checker refuses inputs in its own folder, so they lie one level down.
rm -rf "$folder/in" "$folder"/*_job.yaml "$folder"/*_proof.*
mkdir -p "$folder/in"
cd "$folder"

for side in design mutant; do
    gatesyn ref --top "$top" "${lib_args[@]}" "${defines[@]}" --findings in/$side.found \
        -o in/$side.v -f $side.f > ref_$side.log 2>&1 \
        || { tail -20 ref_$side.log; echo "mutant_proof: reference of the $side failed"; exit 1; }
done

gatesyn --top "$top" "${lib_args[@]}" "${defines[@]}" --threads 4 --same-polarity \
    --registers keep --stages in/stages -o in/mutant_net.v -f mutant.f > synth.log 2>&1 \
    || { tail -20 synth.log; echo "mutant_proof: synthesis of the mutant failed"; exit 1; }
grep -q "PROOF-001" synth.log || { echo "mutant_proof: no self-check line in synth.log"; exit 1; }

# --------------------------------------------------------------------------
# Proofs
# --------------------------------------------------------------------------

# The mutant netlist is proved equal to the mutant RTL, and to the design,
# both from the reset. Together they give the mutant RTL equal to the
# design at the ports from the reset.
write_job() {
    local golden=$1
    local lib_list
    lib_list=$(IFS=,; echo "${libs[*]}" | sed 's/,/, /g')
    cat > ${golden}_job.yaml <<EOF
input_paths:
  - ['in/$golden.v', 'in/$golden.v.boxes']
  - ['in/mutant_net.v', 'in/$golden.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: reset
reset: {$(echo "$reset" | sed 's/,/: 0, /g'): 0}
reset_cycles: 2
coarse_cells: true
golden_x: free
clock: [$(echo "$clock" | sed 's/,/, /g')]
hints: ['in/stages']
threads: 4
budget_wall_s: 900
report_json: '${golden}_proof.json'
log_file: '${golden}_proof.log'
trace_vcd: '${golden}_trace.vcd'
EOF
}

# Exit 0: both proved. Exit 1: a difference was found. Exit 2: a proof
# ended undecided within its budget, and FOLDER/figure gives the time that
# it used. Exit 3: the checker refused a job or could not run.
rm -f figure
verdict=0
for golden in mutant design; do
    write_job $golden
    budget=$(grep -o "^budget_wall_s: [0-9]*" ${golden}_job.yaml | grep -o "[0-9]*$")
    status=0
    eqcheck --config ${golden}_job.yaml > ${golden}_proof.out 2>&1 || status=$?
    line=$(grep -o "Verdict: .*" ${golden}_proof.out | tail -1 || true)
    echo "$top, mutant netlist against the $golden RTL: exit $status, ${line:-no verdict line}"
    if [ $status -eq 0 ] && [[ "$line" == "Verdict: EQUIVALENT (exit 0)"* ]]; then
        continue
    elif [ $status -eq 1 ] && [[ "$line" == "Verdict: NOT-EQUIVALENT"* ]]; then
        verdict=1
    elif [ $status -eq 2 ] && [[ "$line" == "Verdict: INCONCLUSIVE (exit 2): budget-exhausted"* ]]; then
        used=$(echo "$line" | grep -o "at [0-9]* s" | head -1 | grep -o "[0-9]*" || true)
        if [ -z "$used" ]; then
            echo "mutant_proof: no time used in the undecided verdict line"
            verdict=3
        else
            echo "the equivalence checker against the $golden RTL: undecided at $used s of a $budget s budget" >> figure
            [ $verdict -ne 0 ] || verdict=2
        fi
    else
        verdict=3
    fi
done
exit $verdict

#!/bin/sh
# -----------------------------------------------------------------------------
# prove_redundant.sh : listed enable faults proved undetectable by one capture
# -----------------------------------------------------------------------------
# usage: prove_redundant.sh NETLIST FAULTS LIBERTY FOLDER SECONDS
# FAULTS holds one fault a line as the scan-reach report names it
# (CELL/GATE stuck-at-V), with comments after #. Each fault is proved in a
# folder of its own below FOLDER. A counterexample, an error of the proof or
# a proof not finished within SECONDS fails.
set -u
netlist=$(realpath "$1")
faults=$2
liberty=$(realpath "$3")
folder=$4
seconds=$5
scripts=$(realpath "$(dirname "$0")")

proved=0
failed=0
mkdir -p "$folder"
for fault in $(grep -v -e '^#' -e '^[[:space:]]*$' "$faults" | tr ' ' '~'); do
    fault=$(echo "$fault" | tr '~' ' ')
    cell=${fault%/*}
    rest=${fault##*/}
    pin=${rest%% *}
    value=${rest##*stuck-at-}
    run="$folder/$(echo "$cell" | tr -c 'A-Za-z0-9_.\n' '_')_$pin$value"
    rm -rf "$run" && mkdir -p "$run"

    start=$(date +%s)
    ( cd "$run" && REDUNDANT_NETLIST=$netlist REDUNDANT_LIBERTY=$liberty \
          REDUNDANT_MODELS=$scripts/capture_cells.v REDUNDANT_CELL=$cell REDUNDANT_PIN=$pin \
          REDUNDANT_VALUE=$value REDUNDANT_SECONDS=$seconds TMPDIR=/tmp \
          timeout "$seconds" yosys -q -l proof.log -c "$scripts/redundant.tcl" > stdout.log 2>&1 )
    status=$?
    elapsed=$(( $(date +%s) - start ))

    if [ $status -eq 0 ] && grep -q "SAT proof finished - no model found: SUCCESS!" "$run/proof.log" \
           && grep -q '^REDUNDANT proved' "$run/stdout.log"; then
        echo "$(grep -m1 '^REDUNDANT proved' "$run/stdout.log"), in $elapsed s"
        proved=$((proved + 1))
    elif grep -q "SAT proof finished - model found: FAIL!" "$run/proof.log"; then
        echo "REDUNDANT FAIL $fault: counterexample, a capture detects the fault ($run/proof.log)"
        failed=$((failed + 1))
    else
        echo "REDUNDANT FAIL $fault: no proof after $elapsed s, exit $status ($run/proof.log)"
        grep -m3 -E "ERROR|FAIL|TIMEOUT|Assertion" "$run/stdout.log" "$run/proof.log" 2>/dev/null | sed 's/^/    /'
        failed=$((failed + 1))
    fi
done

if [ $proved -eq 0 ] && [ $failed -eq 0 ]; then
    echo "REDUNDANT FAIL no fault listed in $faults"
    exit 1
fi
if [ $failed -ne 0 ]; then
    echo "REDUNDANT FAIL $failed of $((proved + failed)) faults not proved redundant"
    exit 1
fi
echo "REDUNDANT PASS $proved faults redundant"

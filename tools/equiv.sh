#!/bin/sh
# -----------------------------------------------------------------------------
# equiv.sh : equivalence of a layout netlist with the RTL
# -----------------------------------------------------------------------------
# usage: equiv.sh NETLIST FOLDER
set -eu

netlist=$1
mkdir -p "$2/in"
work=$(realpath "$2")
libs="$STDCELL_SLOW_LIB $MACRO_SLOW_LIBS"

# The checker refuses paths through links and inputs in its own folder, so
# the job runs in the real folder with its inputs one level below.
rm -rf "$work/in/stages"
cp -r "$SYNTH_DIR/stages" "$work/in/stages"

# The reference and the netlist both lose scan_out, which the RTL ties low
# and the chains drive.
gatesyn ref --top "$DESIGN_TOP" --threads "$THREADS" \
    $(for lib in $libs; do printf -- '--lib %s ' "$lib"; done) \
    --remove-port scan_out -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1
perl -0pe 's/^(module \w+ ?\()(.*?)\);/$1 . join(", ", grep { $_ ne "scan_out" } map { s|^\s+\|\s+$||gr } split(",", $2)) . ");"/mse;
           s/^\s*output \[7:0\] scan_out;/ wire [7:0] scan_out;/m' "$netlist" > "$work/in/net.v"

lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'fabric_clk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 900
report_json: 'report.json'
JOB

cd "$work"
eqcheck --config job.yaml > equiv.log 2>&1 && status=0 || status=$?
tail -5 equiv.log
# Each output at which the checker found a difference, in the project's words
if [ "$status" -ne 0 ]; then
    sed -n 's/.*Found difference for PO: \([^ ]*\).*/FAIL equivalence: the netlist differs from the RTL at output \1/p' equiv.log
fi
exit $status

#!/bin/sh
# -----------------------------------------------------------------------------
# run_equivalence.sh : released predictor against the current one, bounded
# -----------------------------------------------------------------------------
# usage: run_equivalence.sh FOLDER DEPTH [PATCH]
# The predictor of release 1.2 (commit d2843ff) is taken from git into
# FOLDER, never from a copy in the tree. PATCH, if given, spoils the current
# one first.
set -e
folder=$1
depth=$2
patch=$3
[ -n "$folder" ] && [ -n "$depth" ] || { echo "FAIL equivalence: usage: run_equivalence.sh FOLDER DEPTH [PATCH]"; exit 1; }
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

rm -rf "$folder"
mkdir -p "$folder"
cp "$here/predictor_equivalence.v" "$here/sram_64x64_formal.v" "$folder/"
cp "$root/tests/models/sg13g2_slgcp_1.sv" "$root/rtl/mdu_clock_gate.sv" "$root/rtl/mdu_sram_64x64.sv" "$root/rtl/mdu_mbist_collar.sv" "$folder/"
sed "s/DEPTH/$depth/" "$here/predictor_equivalence.sby" > "$folder/predictor_equivalence.sby"

# Current predictor, spoiled by the patch if one is given
mkdir -p "$folder/current/rtl"
cp "$root/rtl/mdu_predictor.sv" "$folder/current/rtl/"
if [ -n "$patch" ]; then
    patch -s -d "$folder/current" -p1 < "$patch" || { echo "FAIL equivalence: patch $patch does not apply"; exit 1; }
fi

# Released predictor under its own module name
release=d2843ff
git -C "$root" show "$release:rtl/mdu_predictor.sv" |
    sed 's/^module mdu_predictor (/module mdu_predictor_reference (/' > "$folder/mdu_predictor_reference.sv"

# The ordering checks use properties that the proof's reader does not take.
# In the released copy they become assumptions on the inputs, which both
# predictors then see; the current copy drops them.
environment='  always @(posedge clk) begin\
    if (rst_n) begin\
      assume (!(mb_start \&\& mb_pending));\
      assume (!(cand_valid \&\& cand_first) || (!mb_pending \&\& !stage1_valid \&\& !stage2_valid \&\& !stage3_valid));\
    end\
  end'
sed -i "/verilator lint_off SYNCASYNCNET/,/verilator lint_on SYNCASYNCNET/c\\
$environment" "$folder/mdu_predictor_reference.sv"
sed "/verilator lint_off SYNCASYNCNET/,/verilator lint_on SYNCASYNCNET/d" \
    "$folder/current/rtl/mdu_predictor.sv" > "$folder/mdu_predictor.sv"
# The released predictor knows no memory test: its bank wrapper, now the
# current one, gets the test side idle, as the banks' own proof takes it.
sed -i "s/^    \.read_data   (bank_read_data)\$/    .read_data   (bank_read_data),\\
    .rst_n (rst_n), .test_mode (1'b0), .scan_en (1'b0), .mbist_on (1'b0), .mbist_access (1'b0),\\
    .mbist_write (1'b0), .mbist_value (1'b0), .mbist_checker (1'b0), .mbist_address (6'd0),\\
    .mbist_inject (1'b0), .mbist_inject_bit (6'd0), .mbist_fail ()/" "$folder/mdu_predictor_reference.sv"
grep -q "mbist_inject_bit (6'd0)" "$folder/mdu_predictor_reference.sv" || { echo "FAIL equivalence: the released bank instance was not found"; exit 1; }
# The released copy takes the dominant polarity by the standard's rule
# (functional specification, section 4.3): the same field only on more
# same-field neighbours, the opposite field on equal counts and with none.
perl -0pi -e 's/stage2_opposite_dominant <= above_available \?\n(\s*)(\(\(neighbour_a\.opposite & neighbour_b\.opposite\) \|\n\s*\(neighbour_a\.opposite & neighbour_c\.opposite\) \|\n\s*\(neighbour_b\.opposite & neighbour_c\.opposite\)\)) :\n\s*neighbour_c\.opposite;/stage2_opposite_dominant <= above_available ?\n$1(left_position ? $2 :\n$1 (neighbour_a.opposite | neighbour_b.opposite | neighbour_c.opposite)) :\n$1(left_position ? neighbour_c.opposite : 1\x27b1);/' "$folder/mdu_predictor_reference.sv"
grep -q "left_position ? neighbour_c.opposite : 1'b1" "$folder/mdu_predictor_reference.sv" || { echo "FAIL equivalence: the released dominance rule was not found"; exit 1; }
grep -q "assume (!(mb_start" "$folder/mdu_predictor_reference.sv" || { echo "FAIL equivalence: no ordering checks found in the released predictor"; exit 1; }

cd "$folder"
if sby -f predictor_equivalence.sby > sby.log 2>&1; then
    echo "PASS equivalence: every output equal for $depth steps"
else
    grep -E "Assert failed|summary|DONE|ERROR" sby.log | head -10
    echo "FAIL equivalence: see $folder/sby.log"
    exit 1
fi

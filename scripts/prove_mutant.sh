#!/bin/bash
# ============================================================================
# prove_mutant.sh : open-tool proof of one mutant against the RTL
# ============================================================================

set -u

if [ $# -ne 3 ]; then
  echo "usage: prove_mutant.sh LEVEL MUTANT OUT" >&2
  exit 2
fi
level=$1
mutant=$2
out=$3

search_s=${PROOF_SEARCH_S:-300}
budget_s=${PROOF_BUDGET_S:-900}
depth=${PROOF_DEPTH:-40}
root=$(pwd)
patch_file=$root/tests/cases/mutants/$mutant.patch
sram_lib=${PROOF_SRAM_LIB:-$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib}

# ----------------------------------------------------------------------------
# Mutated copy
# ----------------------------------------------------------------------------

description=designs/$level.json
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $description) || exit 2
defines=$(python3 -c 'import json, sys; print(" ".join(k + "=" + str(v) for k, v in (json.load(open(sys.argv[1])).get("defines") or {}).items()))' $description) || exit 2

rm -rf "$out"
mkdir -p "$out/source"
cp --parents $files "$out/source"
(cd "$out/source" && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < "$patch_file") > "$out/patch.log" 2>&1 \
  || { cat "$out/patch.log"; exit 2; }

finish() {
  echo "$level $mutant: $1" > "$out/result.txt"
  echo "$2" > "$out/status"
  cat "$out/result.txt"
  exit 0
}

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

start=$(date +%s)
export TMPDIR=/tmp
export PROOF_TOP=$level PROOF_OUT=$out PROOF_CLOCK=clk_smp PROOF_RESET=rst_n PROOF_RESET_CYCLES=3
export PROOF_HELD="scan_mode scan_en scan_in" PROOF_DEFINES="$defines"
export PROOF_MODELS=$root/scripts/proof_cells.v PROOF_BOX_LIBS="$sram_lib"
export PROOF_GOLDEN="$files"
export PROOF_MUTANT="$(for file in $files; do printf '%s ' "$out/source/$file"; done)"
timeout 900 yosys -q -l "$out/miter.log" -y scripts/mutant_miter.py > "$out/miter.out" 2>&1
status=$?
if [ $status -ne 0 ]; then
  tail -20 "$out/miter.out"
  finish "FAIL, the models were not built (exit $status)" 3
fi

# ----------------------------------------------------------------------------
# Bounded search for a difference
# ----------------------------------------------------------------------------

timeout $((search_s + 60)) yosys-abc -c "read_aiger $out/miter.aig; strash; bmc2 -F $depth -T $search_s; write_cex -a $out/trace.aiw" \
  > "$out/search.log" 2>&1
if grep -q "was asserted in frame" "$out/search.log"; then
  yosys-witness aiw2yw "$out/trace.aiw" "$out/miter.ywmap" "$out/trace.yw" > "$out/trace.log" 2>&1
  yosys -q -p "read_rtlil $out/miter.il; sim -r $out/trace.yw -scope miter -hdlname -vcd $out/trace.vcd" >> "$out/trace.log" 2>&1
  frame=$(grep -o "asserted in frame [0-9]*" "$out/search.log" | grep -o "[0-9]*$")
  finish "differs, outputs apart in cycle $frame after the reset, $(( $(date +%s) - start )) s (trace.vcd)" 1
fi

# ----------------------------------------------------------------------------
# Sequential equivalence
# ----------------------------------------------------------------------------

# Signal correspondence, induction, interpolation and property directed
# reachability in turn, on the miter of both sides
timeout $((budget_s + 60)) stdbuf -oL yosys-abc -c "miter $out/gold.aig $out/gate.aig; dprove -v -T $budget_s" \
  > "$out/prove.log" 2>&1
status=$?

# A flip-flop that starts free is an extra input of its side, so the two
# sides no longer pair. The miter of both, which shares the other inputs,
# is proved instead.
if grep -q "different number of primary inputs" "$out/prove.log"; then
  timeout $((budget_s + 60)) stdbuf -oL yosys-abc -c "read_aiger $out/miter.aig; strash; dprove -v -T $budget_s" \
    > "$out/prove.log" 2>&1
  status=$?
fi
elapsed=$(( $(date +%s) - start ))
if grep -q "Networks are equivalent" "$out/prove.log"; then
  finish "proved equal, $elapsed s" 0
elif grep -qi "Networks are not equivalent" "$out/prove.log"; then
  finish "differs (found by the proof, no trace), $elapsed s" 1
elif [ $status -eq 124 ]; then
  finish "FAIL, undecided, timed out after $elapsed s" 124
fi
finish "FAIL, undecided after $elapsed s" 2

#!/bin/bash
# Mutant of one unit against the frozen RTL, from the repository's root: prove_mutant.sh UNIT PATCH OUTPUT_DIR
# Exit 0 when k-induction proves every output equal, 1 when a trace breaks an assertion of the proof, 2 otherwise.

set -u
unit=$1
patch_file=$2
out=$3
proofs=$(dirname "$0")
name=$(basename "$patch_file" .patch)
limit=${PROOF_TIMEOUT:-900}

undecided() {
  echo "proof $name: UNDECIDED, $1"
  exit 2
}

# Frozen and mutated copies
rm -rf "$out"
mkdir -p "$out"
cp -r rtl "$out/gold"
cp -r rtl "$out/mutant"
cp tb/models/ICGx1_ASAP7_75t_L.sv "$proofs/${unit}_pair.ys" "$proofs/${unit}_mutant.sby" "$out/" \
  || undecided "no proof scripts for unit $unit"
patch -d "$out/mutant" -p2 --forward --no-backup-if-mismatch --reject-file=- -F0 < "$patch_file" > "$out/patch.log" 2>&1 \
  || undecided "the patch does not apply, see $out/patch.log"
diff -rq "$out/gold" "$out/mutant" > /dev/null && undecided "the patch changes nothing"

# Both copies side by side
(cd "$out" && yosys -q -l pair.log -s "${unit}_pair.ys" > /dev/null 2>&1) || undecided "Yosys stopped, see $out/pair.log"
python3 "$proofs/miter_top.py" "$unit" "$out/pair.json" "$out/outputs.txt" "$out/registered.txt" "$out/proof_top.sv" \
  || undecided "no proof top was written"

# Proof by k-induction
start=$(date +%s)
(cd "$out" && timeout "$limit" sby -f "${unit}_mutant.sby" prove > prove.log 2>&1)
grep -E "summary: |DONE" "$out/prove.log" | cut -d' ' -f3-
if grep -q "DONE (PASS, rc=0)" "$out/prove.log" && grep -q "summary: successful proof by k-induction" "$out/prove.log"; then
  echo "proof $name: PASS, every output and register equal in every cycle, $(( $(date +%s) - start )) s"
  exit 0
fi

# Without a proof, a trace that breaks it
(cd "$out" && timeout "$limit" sby -f "${unit}_mutant.sby" bmc > bmc.log 2>&1)
grep -E "summary: |DONE" "$out/bmc.log" | cut -d' ' -f3-
if grep -q "DONE (FAIL" "$out/bmc.log"; then
  failed=$(grep -oE "failed assertion proof_top\.[a-z_0-9]+ at [^ ]+ step [0-9]+" "$out/bmc.log" \
    | sed -E 's/failed assertion proof_top\.([a-z_0-9]+) at [^ ]+ step ([0-9]+)/\1 fails at step \2/' | paste -sd, - | sed "s/,/, /g")
  echo "proof $name: FAIL, a trace breaks the proof (${failed:-no assertion named}), $(( $(date +%s) - start )) s"
  exit 1
fi
undecided "neither proven nor refuted within $limit s a run, see $out/prove.log and $out/bmc.log"

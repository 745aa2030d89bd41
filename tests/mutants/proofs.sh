#!/bin/bash
# usage: tests/mutants/proofs.sh SCRATCH
# Unbounded proofs (SymbiYosys, abc pdr, read_slang) that a surviving mutant cannot change what its unit
# does, with a bad input that each proof must reject. Every proof is of one property on the original
# unit, with all the unit's inputs free, after the first clk edge with rst at 1, scan_en at 0 and the
# clock gates as the ICG cell behaves (proof_clock_gate.sv, multiclock): the mutated logic, evaluated in
# every state the original reaches, gives the value that the original uses wherever that value is read.
# Then the mutant steps through the same states as the original for every input sequence, so its
# outputs, and those of csi_engine around it, are the same.
set -u

if [ $# -ne 1 ]; then
  echo "usage: $0 SCRATCH" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
scratch=$(mkdir -p "$1" && cd "$1" && pwd)
limit=${PROOF_SECONDS:-900}
missed=0
cd "$root" || exit 2

for tool in yosys sby yosys-abc; do
  command -v $tool > /dev/null || { echo "MISSED: $tool not found"; exit 1; }
done

# copy of rtl/ with one patch applied; prints the copy's root
patched_copy() {
  local patch=$1 copy=$scratch/copies/$(basename "$1" .patch)
  rm -rf "$copy" && mkdir -p "$copy" && cp -r rtl "$copy/" &&
    (cd "$copy" && patch -p1 -s < "$root/$patch") > "$scratch/$(basename "$patch" .patch).patch.log" 2>&1 || return 1
  echo "$copy"
}

# prove NAME EXPECT TREE TOP CHECK FILE... : the check's proof_assert on TOP built from FILEs of TREE
prove() {
  local name=$1 want=$2 tree=$3 top=$4 check=$5
  shift 5
  local job=$scratch/$name sources="" files="" start got
  rm -rf "$job" "$job.sby"
  for file in "$@"; do
    sources="$sources $(basename "$file")"
    files="$files$tree/$file"$'\n'
  done
  cat > "$job.sby" <<SBY
[options]
mode prove
multiclock on
aigsmt none

[engines]
abc pdr

[script]
read_slang --ignore-assertions --top $top -G CANDIDATES=8 csi_pkg.sv proof_clock_gate.sv$sources $(basename "$check")
hierarchy -top $top
proc
flatten
add -assume u_proof.proof_assume
add -assert u_proof.proof_assert
prep -top $top

[files]
$tree/rtl/csi_pkg.sv
$root/tests/mutants/proof_clock_gate.sv
$files$root/$check
SBY
  start=$(date +%s)
  timeout "$limit" sby -f "$job.sby" > "$job.log" 2>&1
  got=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$job.log" | tail -1)
  [ -n "$got" ] || got="NO ANSWER"
  if [ "$got" = "$want" ]; then
    echo "ok: proof $name: $got as expected ($(( $(date +%s) - start )) s)"
  else
    echo "MISSED: proof $name: expected $want, got $got ($(( $(date +%s) - start )) s, log $job.log)"
    missed=1
  fi
}

# mutant 20: the quantizer's gate enable without pipeline_busy
prove 20_quantizer_gate_enable PASS "$root" csi_quantizer tests/mutants/proof_20.sv rtl/csi_report.sv rtl/csi_quantizer.sv

# bad inputs: the quantizer leaving DRAIN with its last stages busy, and mutant 3, which is observable
if copy=$(patched_copy tests/mutants/20_idle_busy.patch); then
  prove 20_idle_busy FAIL "$copy" csi_quantizer tests/mutants/proof_20.sv rtl/csi_report.sv rtl/csi_quantizer.sv
else
  echo "MISSED: 20_idle_busy could not be applied"
  missed=1
fi
prove 03_report_port_constant FAIL "$root" csi_report tests/mutants/proof_03.sv rtl/csi_report.sv

if [ $missed -ne 0 ]; then
  echo "MUTANT PROOFS: some expectation missed"
  exit 1
fi
echo "MUTANT PROOFS: every expectation met"

#!/bin/bash
# usage: tests/mutants/proofs.sh SCRATCH
# Unbounded proofs (SymbiYosys, read_slang) that a surviving mutant cannot change what its unit does, with
# a bad input that each proof must reject. Every proof is of one property on the original unit, with all
# the unit's inputs free, after the first clk edge with rst at 1, scan_en at 0 and the clock gates as the
# ICG cell behaves (proof_clock_gate.sv, multiclock): the mutated logic, evaluated in every state the
# original reaches, gives the value that the original uses wherever that value is read. Then the mutant
# steps through the same states as the original for every input sequence, so its outputs, and those of
# csi_engine around it, are the same. Mutant 108 is the exception: its slots are the original's moved by
# one offset per point, which the raw buffer's readers cannot see (proof_108.sv).
# Only PASS proves. The bad inputs must end FAIL, with a counterexample from the initial state; a failed
# induction step alone ends UNKNOWN and counts as a miss, as does a time-out.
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

for tool in yosys sby yosys-abc yices-smt2; do
  command -v $tool > /dev/null || { echo "MISSED: $tool not found"; exit 1; }
done

# copy of rtl/ with one patch applied; prints the copy's root
patched_copy() {
  local patch=$1 copy=$scratch/copies/$(basename "$1" .patch)
  rm -rf "$copy" && mkdir -p "$copy" && cp -r rtl "$copy/" &&
    (cd "$copy" && patch -p1 -s < "$root/$patch") > "$scratch/$(basename "$patch" .patch).patch.log" 2>&1 || return 1
  echo "$copy"
}

# prove NAME EXPECT TREE TOP CHECK FILE... : the check's proof_assert on TOP built from FILEs of TREE, with
# the engines in $engines, sby options in $options, models of tests/mutants in $models and yosys commands
# that reduce the model in $reduce
prove() {
  local name=$1 want=$2 tree=$3 top=$4 check=$5
  shift 5
  local job=$scratch/$name sources="" files="" model_names="" model_files="" start got
  rm -rf "$job" "$job.sby"
  for file in "$@"; do
    sources="$sources $(basename "$file")"
    files="$files$tree/$file"$'\n'
  done
  for model in proof_clock_gate.sv ${models:-}; do
    model_names="$model_names $model"
    model_files="$model_files$root/tests/mutants/$model"$'\n'
  done
  cat > "$job.sby" <<SBY
[options]
mode prove
multiclock on
aigsmt none
${options:-}

[engines]
${engines:-abc pdr}

[script]
read_slang --ignore-assertions --top $top -G CANDIDATES=8 csi_pkg.sv$model_names$sources $(basename "$check")
hierarchy -top $top
proc
flatten
add -assume u_proof.proof_assume
add -assert u_proof.proof_assert
prep -top $top
${reduce:-}

[files]
$tree/rtl/csi_pkg.sv
$model_files$files$root/$check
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

# the proofs below are by k-induction, helped by the invariants that their checks assert, so abc pdr runs
# beside it to find the counterexample of a bad input; the model keeps only what the assertion reads
engines=$'smtbmc yices\nabc pdr'
reduce="delete -output
opt_clean"

# mutant 99 (98 of the ECO revision): the last lane's fetch_half loaded at every edge of its clock
options="depth 4"
prove 99_lane_fetch_half PASS "$root" csi_projection tests/mutants/proof_99.sv rtl/csi_projection_lane.sv \
  rtl/csi_projection.sv

# bad input: a lane that moves the half it passes on while the next lane still reads it
if copy=$(patched_copy tests/mutants/99_half_moves.patch); then
  prove 99_half_moves FAIL "$copy" csi_projection tests/mutants/proof_99.sv rtl/csi_projection_lane.sv \
    rtl/csi_projection.sv
else
  echo "MISSED: 99_half_moves could not be applied"
  missed=1
fi

# mutant 108 (107 of the ECO revision): a point's first port written to free_slot_next
# The ranking's power compares are cut free, so the proof holds for every choice they can make, and the
# powers' multipliers leave the model.
options="depth 6"
models=proof_sram.sv
reduce="cutpoint w:margin w:rank_power w:scan_power w:weak_power
delete -output
memory_map
opt_clean
splitcells
splitnets -driver
opt_clean"
prove 108_ingest_first_slot PASS "$root" csi_ingest tests/mutants/proof_108.sv rtl/csi_ingest.sv

# bad input: the first beat of a port written to the free slot as it was before the previous port's ranking
if copy=$(patched_copy tests/mutants/108_slot_before_ranking.patch); then
  prove 108_slot_before_ranking FAIL "$copy" csi_ingest tests/mutants/proof_108.sv rtl/csi_ingest.sv
else
  echo "MISSED: 108_slot_before_ranking could not be applied"
  missed=1
fi

if [ $missed -ne 0 ]; then
  echo "MUTANT PROOFS: some expectation missed"
  exit 1
fi
echo "MUTANT PROOFS: every expectation met"

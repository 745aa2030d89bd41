#!/bin/bash
# usage: SIM="<simulator> sim" tests/mutants/run.sh SCRATCH
set -u

if [ $# -ne 1 ] || [ -z "${SIM:-}" ]; then
  echo "usage: SIM=\"<simulator command>\" $0 SCRATCH" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
scratch=$(mkdir -p "$1" && cd "$1" && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cell_model=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
missed=0

cd "$root" || exit 2
mkdir -p "$scratch/logs" "$scratch/lists"

# vectors from the reference model
python3 tests/mutants/report_vectors.py --out "$scratch/vectors/report" > "$scratch/logs/report_vectors.log" 2>&1 ||
  { echo "FAIL: report vectors"; cat "$scratch/logs/report_vectors.log"; missed=1; }
python3 tests/mutants/ingest_vectors.py --out "$scratch/vectors/ingest" > "$scratch/logs/ingest_vectors.log" 2>&1 ||
  { echo "FAIL: ingest vectors"; cat "$scratch/logs/ingest_vectors.log"; missed=1; }

rtl_files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench_runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# copy of the sources with one patch applied; prints the copy's root
patched_copy() {
  local patch=$1
  local copy=$scratch/copies/$(basename "$patch" .patch)
  rm -rf "$copy"
  mkdir -p "$copy/tests"
  cp -r rtl tb "$copy/" && cp -r tests/mutants "$copy/tests/" &&
    (cd "$copy" && patch -p1 -s < "$root/$patch") > "$scratch/logs/$(basename "$patch" .patch).patch.log" 2>&1 ||
    return 1
  echo "$copy"
}

# file lists, with sources taken from the tree at $1
unit_list() {
  local tree=$1 out=$2
  shift 2
  { echo "$cell_model"; for file in "$@"; do echo "$tree/$file"; done; } > "$out"
}

engine_list() {
  local tree=$1 out=$2
  {
    echo "$cell_model"
    for file in $rtl_files tb/macros/fakeram_256x128.sv tb/macros/fakeram_256x64.sv tb/macros/fakeram7_64x256.sv \
        tb/csi_engine_tb.sv tests/mutants/csi_quantizer_idle_bind.sv tests/mutants/csi_projection_lane_half_bind.sv; do
      echo "$tree/$file"
    done
  } > "$out"
}

# verdict of one log for one check: PASS, FAIL or NONE when it never reported
verdict() {
  local log=$1 pattern=$2 lines
  lines=$(grep -E "^MUTANT TEST (PASS|FAIL) $pattern" "$log")
  if [ -z "$lines" ]; then
    echo NONE
  elif echo "$lines" | grep -q "^MUTANT TEST FAIL"; then
    echo FAIL
  else
    echo PASS
  fi
}

expect() {
  local want=$1 got=$2 what=$3 log=$4
  if [ "$got" = "$want" ]; then
    echo "ok: $what: $got as expected"
  else
    echo "MISSED: $what: expected $want, got $got (log $log)"
    missed=1
  fi
}

# unit test of csi_report, and mutant 3
report_test() {
  local tree=$1 name=$2 want=$3
  local list=$scratch/lists/report_$name.f log=$scratch/logs/report_$name.log
  unit_list "$tree" "$list" rtl/csi_clock_gate.sv rtl/csi_report.sv tests/mutants/csi_report_ports_tb.sv
  $SIM -f "$list" --top csi_report_ports_tb +vectors="$scratch/vectors/report" > "$log" 2>&1
  expect "$want" "$(verdict "$log" "csi_report ports")" "csi_report ports on $name" "$log"
}

# unit test of csi_ingest, and mutant 108
ingest_test() {
  local tree=$1 name=$2 want=$3
  local list=$scratch/lists/ingest_$name.f log=$scratch/logs/ingest_$name.log
  unit_list "$tree" "$list" rtl/csi_pkg.sv rtl/csi_clock_gate.sv rtl/csi_sram_256x128.sv tb/macros/fakeram_256x128.sv \
    rtl/csi_ingest.sv tests/mutants/csi_ingest_slots_tb.sv
  $SIM -f "$list" --top csi_ingest_slots_tb +vectors="$scratch/vectors/ingest" > "$log" 2>&1
  expect "$want" "$(verdict "$log" "csi_ingest slots")" "csi_ingest slots on $name" "$log"
}

# the engine bench with the invariant checks of mutants 20 and 99 bound in
engine_run() {
  local tree=$1 name=$2 args=$3
  local list=$scratch/lists/engine_$name.f log=$scratch/logs/engine_${name}_$(echo "$args" | tr -c 'a-z0-9=_\n' '_').log
  engine_list "$tree" "$list"
  # shellcheck disable=SC2086
  $SIM -f "$list" --top csi_engine_tb $args +period_ns="$period" > "$log" 2>&1
  echo "$log"
}

report_test "$root" real PASS
ingest_test "$root" real PASS

for args in "${bench_runs[@]}"; do
  log=$(engine_run "$root" real "$args")
  if ! tail -n 20 "$log" | grep -q "^BENCH PASS"; then
    echo "MISSED: engine bench on real, $args: no BENCH PASS (log $log)"
    missed=1
  fi
  expect PASS "$(verdict "$log" "quantizer idle check")" "quantizer idle check on real, $args" "$log"
  expect PASS "$(verdict "$log" "lane [0-9]+ half check")" "lane half check on real, $args" "$log"
done

# each patch must be caught by its own test
copy=$(patched_copy tests/mutants/03_report_port_constant.patch) && report_test "$copy" 03_report_port_constant FAIL ||
  { echo "MISSED: 03_report_port_constant could not be applied"; missed=1; }
copy=$(patched_copy tests/mutants/108_ingest_first_slot.patch) && ingest_test "$copy" 108_ingest_first_slot FAIL ||
  { echo "MISSED: 108_ingest_first_slot could not be applied"; missed=1; }
if copy=$(patched_copy tests/mutants/20_idle_busy.patch); then
  log=$(engine_run "$copy" 20_idle_busy "${bench_runs[0]}")
  expect FAIL "$(verdict "$log" "quantizer idle check")" "quantizer idle check on 20_idle_busy" "$log"
else
  echo "MISSED: 20_idle_busy could not be applied"
  missed=1
fi
if copy=$(patched_copy tests/mutants/99_half_moves.patch); then
  log=$(engine_run "$copy" 99_half_moves "${bench_runs[0]}")
  expect FAIL "$(verdict "$log" "lane [0-9]+ half check")" "lane half check on 99_half_moves" "$log"
else
  echo "MISSED: 99_half_moves could not be applied"
  missed=1
fi

# mutants 3 and 108 change what leaves the ports, so the engine bench itself must fail on each: the points
# run (whose last eight reports put every candidate of every point in the port bitmaps, with point 0's
# first candidate at ports 13 and 15) on a patched copy. Mutant 108 reads free_slot, a flop with no reset, for a point's first slot, so in
# this four-state simulator the raw buffer addresses are unknown and the run stops; with any known start
# value the slots are only renamed, which is why two-state runs from random starts let it through.
kill_run=$(printf '%s\n' "${bench_runs[@]}" | grep -m1 '^+test=points ')
if [ -z "$kill_run" ]; then
  echo "MISSED: no +test=points run in design.json"
  missed=1
fi
for mutant in 03_report_port_constant 108_ingest_first_slot; do
  [ -n "$kill_run" ] || break
  if copy=$(patched_copy "tests/mutants/$mutant.patch"); then
    log=$(engine_run "$copy" "$mutant" "$kill_run")
    if tail -n 20 "$log" | grep -q "^BENCH FAIL"; then
      echo "ok: engine bench $kill_run on $mutant: FAIL as expected: $(grep -m1 '^BENCH FAIL' "$log" | cut -c1-200)"
    else
      echo "MISSED: engine bench $kill_run on $mutant: no BENCH FAIL (log $log)"
      missed=1
    fi
  else
    echo "MISSED: $mutant could not be applied"
    missed=1
  fi
done

if [ $missed -ne 0 ]; then
  echo "MUTANT TESTS: some expectation missed"
  exit 1
fi
echo "MUTANT TESTS: every expectation met"

#!/usr/bin/env bash
# ==============================================================
# sim.sh   builds the testbench and runs every run
# ==============================================================
set -u
cd "$(dirname "$0")/.."

out=${SIM_OUT:-build/sim}
mkdir -p "$out"

# Runs of the sign-off list, the runs after it, then the known misses
runs=$(python3 -c 'import json; print(" ".join(a.split("=",1)[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
[ -f tests/extra_runs.txt ] || { echo "tests/extra_runs.txt not found"; echo "0 passed, 1 failed"; exit 1; }
extra=$(grep -v '^#' tests/extra_runs.txt | awk '{print $1}')
misses=$(grep -v '^#' tests/known_misses.txt | awk '{print $1}')

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# The index checks are bound into the design, which sign-off's bench
# may not do, so they join here and not in design.json
bench="$bench tb/tsa_index_checks.sv"

verilator --binary --timing --assert -j "${THREADS:-4}" -O1 --top-module tsa_tb -Wno-fatal \
  --Mdir "$out/obj" tb/cells/asap7_cells.sv models/*.v $rtl $bench > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  echo "0 passed, 1 failed"
  exit 1
}

passed=0
failed=0
for run in $runs $extra $misses; do
  log="$out/$run.log"
  timeout 300 "$out/obj/Vtsa_tb" "+test=$run" +period_ns=1 > "$log" 2>&1
  # The simulator's own report lines start with '- '
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    result=pass
  else
    result=fail
  fi
  listed=no
  for miss in $misses; do
    [ "$run" = "$miss" ] && listed=yes
  done
  if [ $result = pass ] && [ $listed = no ]; then
    passed=$((passed + 1))
    echo "PASS  $run"
  elif [ $result = fail ] && [ $listed = yes ]; then
    echo "MISS  $run (listed in tests/known_misses.txt)"
  elif [ $result = pass ]; then
    failed=$((failed + 1))
    echo "FAIL  $run passes now: take it off tests/known_misses.txt"
  else
    failed=$((failed + 1))
    echo "FAIL  $run: $(grep -m1 -E 'ERROR|BENCH FAIL|Error' "$log" | cut -c1-160)"
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

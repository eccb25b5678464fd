#!/bin/sh
# ==============================================================
# run_models.sh   check the protocol models with rumur
# ==============================================================

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
build=${PROTO_BUILD:-"$root/build/proto"}
threads=2
limit=300
mkdir -p "$build"

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL missing tool: $tool" >&2
    exit 1
  fi
done

# --------------------------------------------------------------
# Runs: name, model, expected result, constant overrides
# --------------------------------------------------------------

# A run expected to fail names the message that its counterexample must end
# with. Every other outcome, a time-out included, fails the script.
runs=$(cat <<'EOF'
responder      tsa_messages pass  EMULATOR_REQUESTS=0
requester      tsa_messages pass  PEER_REQUESTS=0
responder_core tsa_messages pass  EMULATOR_REQUESTS=0 CORE_RESETS=1
requester_core tsa_messages pass  PEER_REQUESTS=0 CORE_RESETS=1
both           tsa_messages pass  PEER_REQUESTS=1 EMULATOR_REQUESTS=1 DROPS=0 REFUSALS=0 EARLY_TIMEOUTS=0
pipeline       tsa_pipeline pass
grants         tsa_grants   pass
grants_resets  tsa_grants   pass  LINK_RESETS=0 CORE_RESETS=1 JOINT_RESETS=1 REQUEST_COUNT=2
grants_link    tsa_grants   pass  LINK_RESETS=1 CORE_RESETS=1 REQUEST_COUNT=2
read_release   tsa_messages "ACK or NAK overtakes a READ response"            EMULATOR_REQUESTS=0 WRITTEN_READ_RELEASE=true
hold_ack_only  tsa_messages "ACK or NAK overtakes a READ response"            EMULATOR_REQUESTS=0 WRITTEN_HOLD_ACK_ONLY=true
duplicate_read tsa_messages "last READ response without an outstanding READ" EMULATOR_REQUESTS=0 WRITTEN_DUPLICATE_READ=true
response_check tsa_messages "READ response out of order or twice"            PEER_REQUESTS=0 WRITTEN_RESPONSE_CHECK=true
ack_frees_read tsa_messages "every QP finishes or is torn down"              PEER_REQUESTS=0 WRITTEN_ACK_FREES_READ=true
link_flush     tsa_messages "request delivered out of order or twice"        EMULATOR_REQUESTS=0 WRITTEN_LINK_FLUSH=true
early_free     tsa_messages "page freed while it was read"                   PEER_REQUESTS=0 MUTANT_EARLY_FREE=true
core_credits   tsa_messages "link credits conserved"                         EMULATOR_REQUESTS=0 CORE_RESETS=1 MUTANT_CORE_CREDITS=true
no_dup_check   tsa_messages "request delivered out of order or twice"        EMULATOR_REQUESTS=0 MUTANT_NO_DUP_CHECK=true
no_wait        tsa_pipeline "verdict finds its QP out of the cache"          WRITTEN_NO_WAIT=true
same_cycle     tsa_pipeline "no lost update"                                 WRITTEN_SAME_CYCLE=true
notice_load    tsa_pipeline "more packets in flight than modelled"           NOTICE_BUDGET=false
sweep_cached   tsa_pipeline "QP cached at most once"                         WRITTEN_SWEEP_CACHED=true
sweep_last     tsa_pipeline "sweep examines a QP every three cycles"         WRITTEN_SWEEP_LAST=true NOTICE_BUDGET=false
fill_first     tsa_pipeline "write-back is pending"                          MUTANT_FILL_FIRST=true
refill         tsa_pipeline "QP cached at most once"                         MUTANT_REFILL=true
five_pages     tsa_grants   "deadlock"                                       WRITTEN_FIVE_PAGES=true
any_epoch      tsa_grants   "promised pages within the pools"                WRITTEN_ANY_EPOCH=true
owed_count     tsa_grants   "promised pages within the pools"                WRITTEN_OWED_COUNT=true LINK_RESETS=0 CORE_RESETS=1 JOINT_RESETS=1 REQUEST_COUNT=2
ignore_held    tsa_grants   "promised pages within the pools"                MUTANT_IGNORE_HELD=true
ignore_error   tsa_grants   "grants restart after every reset"               MUTANT_IGNORE_ERROR=true LINK_RESETS=0 CORE_RESETS=1 REQUEST_COUNT=2
EOF
)

# --------------------------------------------------------------
# Generate, compile and run
# --------------------------------------------------------------

failures=0
summary="$build/summary.txt"
: > "$summary"

echo "$runs" | while read -r line; do
  [ -n "$line" ] || continue
  eval "set -- $line"
  name=$1
  model=$2
  expect=$3
  shift 3

  source="$build/$name.m"
  cp "$root/proto/$model.m" "$source"
  for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $constant: *[a-z0-9]*;" "$source"; then
      echo "FAIL $name: no constant $constant in $model.m" | tee -a "$summary" >&2
      continue 2
    fi
    sed -i "s/^  $constant: *[a-z0-9]*;/  $constant: $value;/" "$source"
    grep -q "^  $constant: $value;" "$source"
  done

  log="$build/$name.log"
  status=0
  {
    rumur --threads "$threads" --deadlock-detection stuck \
      --output "$build/$name.c" "$source" &&
    cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread
  } > "$log" 2>&1 || status=$?
  if [ "$status" -ne 0 ]; then
    echo "FAIL $name: rumur or cc failed, see $log" | tee -a "$summary" >&2
    continue
  fi

  start=$(date +%s)
  timeout "$limit" "$build/$name" >> "$log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$log" | tail -n 1)
  [ -n "$states" ] || states=unknown

  if [ "$status" -eq 124 ]; then
    verdict="FAIL timed out after $limit s"
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
      verdict=PASS
    else
      verdict="FAIL unexpected error"
    fi
  elif [ "$status" -ne 0 ] && grep -q "1 error(s) found" "$log" \
       && grep -q "$expect" "$log"; then
    verdict="PASS counterexample: $expect"
  else
    verdict="FAIL expected: $expect"
  fi
  printf '%-15s %-13s %10s states %5s s  %s\n' \
    "$name" "$model" "$states" "$seconds" "$verdict" | tee -a "$summary"
done

if grep -q "FAIL" "$summary"; then
  failures=1
fi
if [ "$(grep -c . "$summary")" -ne "$(echo "$runs" | grep -c .)" ]; then
  echo "FAIL not every run reported" >&2
  failures=1
fi
exit "$failures"

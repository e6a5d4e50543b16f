#!/bin/sh
# Builds and runs the protocol models and the variants that must fail.

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MODEL_BUILD:-$root/build/murphi}
threads=4
limit=300
failures=0

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done
mkdir -p "$out" || exit 1

# check NAME MODEL EXPECT MESSAGE [CONSTANT=VALUE ...]
# EXPECT is pass or fail. A failing variant must fail with MESSAGE, so a
# model that stops checking anything is caught too.
check() {
  name=$1
  model=$2
  expect=$3
  message=$4
  shift 4

  copy="$out/$name.m"
  cp "$here/$model" "$copy" || return 1
  for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $constant: " "$copy"; then
      echo "FAIL $name: no constant $constant in $model"
      return 1
    fi
    sed -i "s/^  $constant: .*;/  $constant: $value;/" "$copy"
  done

  if ! rumur --quiet --threads $threads --deadlock-detection stuck \
       --output "$out/$name.c" "$copy" >"$out/$name.rumur.log" 2>&1; then
    echo "FAIL $name: rumur did not generate the checker"
    return 1
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread \
       >"$out/$name.cc.log" 2>&1; then
    echo "FAIL $name: checker did not compile"
    return 1
  fi

  start=$(date +%s)
  timeout $limit "$out/$name" >"$out/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -o '[0-9]* states, ' "$out/$name.log" | tail -1 | cut -d' ' -f1)

  if [ $status -eq 124 ]; then
    echo "FAIL $name: no result within $limit s"
    return 1
  fi
  if [ "$expect" = pass ]; then
    if [ $status -ne 0 ] || ! grep -q 'No error found' "$out/$name.log"; then
      echo "FAIL $name: expected to pass, see $out/$name.log"
      return 1
    fi
  else
    if [ $status -eq 0 ] || ! grep -q "$message" "$out/$name.log"; then
      echo "FAIL $name: expected to fail with \"$message\", see $out/$name.log"
      return 1
    fi
  fi
  printf '%-28s %-5s %10s states %5s s\n' "$name" "$expect" "${states:-?}" "$seconds"
}

run() {
  check "$@" || failures=$((failures + 1))
}

# engine against lookups
run engine engine.m pass ''
run engine_stash_lag4 engine.m pass '' STASH_LAG=4 FAULT_LIMIT=0
run engine_stash_lag5 engine.m fail 'live key missed' STASH_LAG=5 FAULT_LIMIT=0

# slice pipeline
run pipeline pipeline.m pass ''
run pipeline_stash_in_l2 pipeline.m fail 'hit differs from the snapshot' STASH_IN_L2=true
run pipeline_slot_in_low_cycle pipeline.m fail 'two operations on one macro' SLOT_IN_LOW_CYCLE=true

# clock crossing and resets
run fifo_reset fifo_reset.m pass ''
run fifo_reset_two_commands fifo_reset.m pass '' RESET_LIMIT=2 OUTSTANDING_LIMIT=2
run fifo_reset_no_handshake fifo_reset.m fail 'executed after being discarded' HANDSHAKE=false
run fifo_reset_power_up fifo_reset.m pass '' POWER_UP=true RESET_LIMIT=2
run fifo_reset_power_up_held_ack fifo_reset.m fail 'property "both ports open and quiet" violated' \
  POWER_UP=true RESET_LIMIT=1 RESET_DROPS_ACK=false

if [ $failures -ne 0 ]; then
  echo "$failures model run(s) failed"
  exit 1
fi
echo "all model runs as expected"

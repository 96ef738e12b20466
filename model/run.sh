#!/bin/bash
# Murphi model runs

set -u

model_dir=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$(dirname "$model_dir")/build/model}
limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-$(nproc)}

# check the tools
missing=0
for tool in rumur cc timeout; do
  if ! command -v $tool > /dev/null; then
    echo "model: $tool not found"
    missing=1
  fi
done
if [ $missing -ne 0 ]; then
  echo "model: FAIL (install the apt package rumur and a C compiler)"
  exit 2
fi

mkdir -p "$build" || exit 2
names=()
declare -A run_model run_expect run_settings model_seconds model_failed

# add NAME MODEL EXPECT SETTING...
#   EXPECT is "pass", or text that the checker's report must contain.
#   SETTING is CONSTANT=VALUE and replaces that constant of the model.
add() {
  names+=("$1")
  run_model[$1]=$2
  run_expect[$1]=$3
  shift 3
  run_settings[${names[-1]}]="$*"
}

# build NAME: write the model with its constants, generate and compile its checker
build() {
  local name=$1 model=${run_model[$1]}
  local source=$build/$name.m setting constant value
  rm -f "$build/$name"
  cp "$model_dir/$model.m" "$source"
  for setting in ${run_settings[$name]}; do
    constant=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $constant : .*;" "$source"; then
      echo "$name: no constant $constant in $model.m" > "$build/$name.rumur.log"
      return
    fi
    sed -i "s/^  $constant : .*;/  $constant : $value;/" "$source"
  done
  rumur --threads "$threads" --output "$build/$name.c" "$source" > "$build/$name.rumur.log" 2>&1 \
    && cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1
}

# check NAME: run the checker and judge its report
check() {
  local name=$1 model=${run_model[$1]} expect=${run_expect[$1]}
  local verdict status explored found seconds start=$SECONDS
  if [ ! -x "$build/$name" ]; then
    echo "$name: checker did not build, see $build/$name.rumur.log: FAIL"
    model_failed[$model]=1
    return
  fi

  echo "$name: checking (limit $limit s)"
  timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
  status=$?
  seconds=$((SECONDS - start))
  model_seconds[$model]=$(( ${model_seconds[$model]:-0} + seconds ))
  explored=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log" | tail -n 1)
  found=$(grep -A 2 'error trace for the error' "$build/$name.log" | sed -n 3p)
  if [ -z "$found" ]; then
    found=$(grep -m 1 'liveness property' "$build/$name.log")
  fi
  found=$(echo "$found" | sed -e 's/^[[:space:]]*//' -e 's/^Assertion failed: [^ ]*: /assertion: /' -e 's/:$//')

  if [ $status -eq 124 ]; then
    verdict="FAIL (time limit)"
  elif [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
      verdict=PASS
    else
      verdict="FAIL (${found:-checker exit $status})"
    fi
  elif [ $status -eq 1 ] && grep -qF "$expect" "$build/$name.log"; then
    verdict="PASS (counterexample as expected: $found)"
  elif [ $status -eq 0 ]; then
    verdict="FAIL (no counterexample, expected: $expect)"
  else
    verdict="FAIL (expected: $expect, found: ${found:-checker exit $status})"
  fi

  echo "$name: ${explored:-no states} in $seconds s: $verdict"
  if [ "${verdict%% *}" != PASS ]; then
    model_failed[$model]=1
  fi
}

# Message model: every configuration must pass
# Each configuration has one slot more than its reserves and pool, held by the other link ports.
video="VIDEO_TUNNELS=1 ETHERNET_TUNNELS=0 SLOTS=3 PORT_HELD=1 VIDEO_FRAGMENTS=3 MAX_FRAGMENTS=3 COUNT_MOD=4 EPOCHS=4 CHANGES=2"
ethernet="VIDEO_TUNNELS=0 ETHERNET_TUNNELS=1 POOL=0 SLOTS=3 PORT_HELD=1 MAX_FRAGMENTS=2 COUNT_MOD=4 EPOCHS=4 CHANGES=2"
pool="VIDEO_TUNNELS=2 ETHERNET_TUNNELS=0 SLOTS=4 PORT_HELD=1 VIDEO_FRAGMENTS=1 MAX_FRAGMENTS=1 COUNT_MOD=3 EPOCHS=2 CHANGES=0 RECORD_QUEUE=false"
mixed="VIDEO_TUNNELS=1 ETHERNET_TUNNELS=1 SLOTS=5 PORT_HELD=1 VIDEO_FRAGMENTS=1 MAX_FRAGMENTS=2 COUNT_MOD=3 EPOCHS=2 CHANGES=0 RECORD_QUEUE=false"

add messages-video messages pass $video
add messages-ethernet messages pass $ethernet
add messages-pool messages pass $pool
add messages-mixed messages pass $mixed
add messages-pending-only messages pass $video REFRESH=false CREDIT_LOSS=false

# Message model with a rule of the plan or an open choice: each must give its counterexample
add messages-credit-first messages "downstream container passed over twice" $video PLAN_CREDIT_FIRST=true
add messages-slots-short messages "no free slot for a container within credit" $pool SLOTS=2 PORT_HELD=0
add messages-port-held messages "no free slot for a container within credit" $pool SLOTS=3
add messages-no-sent-count messages 'liveness property "credit returns in full" violated' $video PLAN_NO_SENT_COUNT=true
add messages-no-header-epoch messages "far end's outstanding covers the block's occupancy" $video PLAN_NO_HEADER_EPOCH=true
add messages-epoch-any-other messages "far end's outstanding covers the block's occupancy" $video EPOCH_ANY_OTHER=true
add messages-occupancy-abort messages "store-and-forward packet within its reserve aborted" $ethernet PLAN_OCCUPANCY_ABORT=true
add messages-credit-strays messages "released plus held equals expected" $video PLAN_CREDIT_STRAYS=true
add messages-disable-keeps-video messages "fragment missing inside a packet" $video DISABLE_KEEPS_PACKET=true
add messages-disable-keeps-ethernet messages 'liveness property "credit returns in full" violated' $ethernet DISABLE_KEEPS_PACKET=true
add messages-count-narrow messages "far end's outstanding covers the block's occupancy" $video COUNT_MOD=2
add messages-stale-record-clears messages 'liveness property "credit returns in full" violated' $video STALE_RECORD_CLEARS=true REFRESH=false CREDIT_LOSS=false

# Pipeline model
add pipeline pipeline pass

# Pipeline model without a stall, bypass or forward: each must give its counterexample
add pipeline-no-read-stall pipeline "slot-link word read and written in one cycle" NO_READ_STALL=true CHECK_DRAIN=false
add pipeline-no-bypass pipeline "successor read before it was linked" NO_BYPASS=true CHECK_DRAIN=false
add pipeline-no-completion-forward pipeline "queue flops agree with the queued slots" NO_COMPLETION_FORWARD=true CHECK_DRAIN=false
add pipeline-no-abort-hold pipeline "container delivered where an abort was due" NO_ABORT_HOLD=true CHECK_DRAIN=false
add pipeline-no-abort-hold-drain pipeline "everything drains" NO_ABORT_HOLD=true

# Build every checker in parallel, then run them one at a time on all threads
echo "model: building ${#names[@]} checkers in $build"
for name in "${names[@]}"; do
  build "$name" &
  while [ "$(jobs -r | wc -l)" -ge "$threads" ]; do
    sleep 1
  done
done
wait
for name in "${names[@]}"; do
  check "$name"
done

# Report each model
status=0
for model in messages pipeline; do
  if [ -n "${model_failed[$model]:-}" ]; then
    echo "model $model: FAIL (${model_seconds[$model]:-0} s of checking)"
    status=1
  else
    echo "model $model: PASS (${model_seconds[$model]:-0} s of checking)"
  fi
done
exit $status

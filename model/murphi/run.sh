#!/bin/bash
# ---------------------------------------------------------------------------
# run.sh : model-check the band and scheduler protocol models
# ---------------------------------------------------------------------------
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${MURPHI_BUILD:-$here/../../build/murphi}
threads=${MURPHI_THREADS:-2}
limit=${MURPHI_LIMIT:-300}
mkdir -p "$build"

for tool in rumur cc; do
  if ! command -v $tool >/dev/null; then
    echo "FAIL: $tool not found (apt-get install rumur gcc)"
    exit 1
  fi
done

failures=0
summary=""

# Runs one configuration. expect is "pass", or a pattern that the error
# report must match; a counterexample run that finds nothing fails, because the
# model has then lost the check that found it.
check() {
  local name=$1 model=$2 expect=$3 edit=$4
  local source=$build/$name.m
  local log=$build/$name.log
  local verdict status start seconds states

  sed -e "$edit" "$here/$model" > "$source"
  if ! rumur --threads "$threads" --pack-state off --set-capacity 268435456 \
       --output "$build/$name.c" "$source" > "$build/$name.rumur.log" 2>&1 \
     || ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
    verdict="FAIL (build)"
    failures=$((failures + 1))
    summary+=$(printf '%-22s %-8s %s' "$name" "-" "$verdict")$'\n'
    return
  fi

  start=$(date +%s)
  timeout "$limit" "$build/$name" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -Eo '^[[:space:]]+[0-9]+ states' "$log" | tr -d ' \t' | sed 's/states//')

  if [ $status -eq 124 ]; then
    verdict="FAIL (no result in ${limit} s)"
    failures=$((failures + 1))
  elif [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q 'No error found' "$log"; then
      verdict="pass"
    else
      verdict="FAIL ($(grep -m1 -E 'failed|deadlock|range|undefined' "$log" | sed 's/^[[:space:]]*//'))"
      failures=$((failures + 1))
    fi
  else
    if [ $status -ne 0 ] && grep -Eq -- "$expect" "$log"; then
      verdict="counterexample found as expected"
    else
      verdict="FAIL (expected: $expect)"
      failures=$((failures + 1))
    fi
  fi
  summary+=$(printf '%-22s %-8s %4s s  %s' "$name" "${states:--}" "$seconds" "$verdict")$'\n'
}

# Band messages
band=lk_band.m
check band_ordered   $band pass 's/x/x/'
check band_unordered $band pass 's/SOURCE_ORDER : true;/SOURCE_ORDER : false;/; s/SOURCE_AHEAD : 1;/SOURCE_AHEAD : 2;/'

# Band counterexamples, each from one rule or obligation taken away
check band_span      $band 'deadlock'                 's/WIDE_C0    : 4;/WIDE_C0    : 5;/'
check band_late      $band 'dispatched without its rows'   's/LATE_EXACT   : false;/LATE_EXACT   : true;/'
check band_keep      $band 'deadlock'                 's/KEEP_ANY     : false;/KEEP_ANY     : true;/'
check band_behind    $band 'band of another pair'     's/PAIR_BEHIND  : true;/PAIR_BEHIND  : false;/'
check band_every     $band 'next pair rejected'       's/PAIR_EVERY   : true;/PAIR_EVERY   : false;/'
check band_depth     $band 'sequence number reused'   's/FEED_LIMIT : 3;/FEED_LIMIT : 4;/'
check band_reload    $band 'keep their rows'          's/RELOAD_BUSY  : false;/RELOAD_BUSY  : true;/'

# Scheduler and reorder pipeline
pipe=lk_sched_pipe.m
sink='s/STREAM      : true;/STREAM      : false;/; s/SINK_STALL  : false;/SINK_STALL  : true;/; s/^  LANES       : 1;/  LANES       : 2;/; s/^  ENTRIES     : 2;/  ENTRIES     : 4;/; s/^  DEPTH       : 2;/  DEPTH       : 3;/'
check pipe_stream    $pipe pass 's/x/x/'
check pipe_sink      $pipe pass "$sink"

# Pipeline counterexamples
check pipe_late      $pipe 'late under its keep mark|without its rows' 's/LATE_RULE   : 1;/LATE_RULE   : 0;/'
check pipe_pair      $pipe 'next pair rejected'       's/PAIR_ON_LEAVE  : true;/PAIR_ON_LEAVE  : false;/'
check pipe_outside   $pipe 'next pair rejected'       's/OUTSIDE_WAITS  : true;/OUTSIDE_WAITS  : false;/'
check pipe_change    $pipe 'deadlock'                 's/PAIR_AT_CHANGE : true;/PAIR_AT_CHANGE : false;/'
check pipe_kept      $pipe 'without its rows|overwritten under a running' 's/KEPT_AGE    : 5;/KEPT_AGE    : 3;/'
check pipe_settle    $pipe 'credit'                   "$sink; s/  SETTLE      : 2;/  SETTLE      : 0;/"

printf '%-22s %-8s %6s  %s\n' run states time verdict
printf '%s' "$summary"
if [ $failures -ne 0 ]; then
  echo "FAIL: $failures of the model runs failed"
  exit 1
fi
echo "PASS: every model run gave its expected result"

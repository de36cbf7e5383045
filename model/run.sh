#!/bin/sh
# Builds and checks the protocol models. Each line of the summary gives the run,
# its state count, time and verdict. Runs marked "fail" switch off one rule and
# must produce a counterexample. An argument selects the runs whose names start
# with it. The exit status is non-zero if any run times out, cannot be built or
# gives another verdict than expected.
set -u

model=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$model/../build/model}
limit=${MODEL_TIME_LIMIT:-300}
mkdir -p "$build"
status=0
only=${1:-}

check() {
  name=$1
  source=$2
  expect=$3
  shift 3
  case $name in
    "$only"*) ;;
    *) return ;;
  esac
  file=$build/$name.m
  cp "$model/$source" "$file"
  for setting in "$@"; do
    key=${setting%%=*}
    value=${setting#*=}
    sed -i "s/^  $key: [a-z0-9_]*;/  $key: $value;/" "$file"
    if ! grep -q "^  $key: $value;" "$file"; then
      printf '%-34s no constant %s\n' "$name" "$key"
      status=1
      return
    fi
  done

  if ! rumur --quiet --threads 2 --output "$build/$name.c" "$file" \
     || ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
    printf '%-34s build failed\n' "$name"
    status=1
    return
  fi

  start=$(date +%s)
  timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -n 1)
  reason=$(grep -m 1 -A 2 'error trace for the error' "$build/$name.log" | sed -n '3s/^[[:space:]]*//p')
  if [ -z "$reason" ]; then
    reason=$(grep -m 1 'liveness property' "$build/$name.log" | sed 's/^[[:space:]]*//')
  fi
  if [ "$code" -eq 124 ]; then
    verdict=timeout
  elif grep -q 'No error found' "$build/$name.log"; then
    verdict=pass
  elif grep -q 'error(s) found' "$build/$name.log"; then
    verdict=fail
  else
    verdict=broken
  fi

  if [ "$verdict" = "$expect" ]; then
    result=ok
  else
    result=UNEXPECTED
    status=1
  fi
  printf '%-34s %9s states %4d s  %-7s %-10s %s\n' "$name" "${states:-?}" "$seconds" "$verdict" "$result" "$reason"
}

command -v rumur > /dev/null || { echo "rumur not installed (apt package rumur)"; exit 1; }

check messages lsu_messages.m pass
check messages_three_lines lsu_messages.m pass line_count=3 read_errors=false write_errors=false toggle_stores=true storing_threads=1
check messages_reset lsu_messages.m pass allow_reset=true
check pipeline_main lsu_pipeline.m pass
check pipeline_errors lsu_pipeline.m pass read_errors=true storing_threads=1
check pipeline_three_lines lsu_pipeline.m pass line_count=3 storing_threads=1 serial_requests=true
check pipeline_depth_two lsu_pipeline.m pass depth=2 storing_threads=1

check messages_no_read_hold lsu_messages.m fail hold_read_behind_write=false
check messages_clean_victim_kept lsu_messages.m fail invalidate_every_victim=false
check messages_no_protection lsu_messages.m fail protect_filled_way=false
check messages_reset_core_only lsu_messages.m fail allow_reset=true reset_with_interconnect=false
check pipeline_no_fill_data lsu_pipeline.m fail forward_fill_data=false
check pipeline_joiner_not_woken lsu_pipeline.m fail wake_joiner=false
check pipeline_ready_in_flush lsu_pipeline.m fail hold_ready_after_flush=false depth=2 storing_threads=1
check pipeline_no_read_hold lsu_pipeline.m fail hold_read_behind_write=false line_count=3 storing_threads=1 serial_requests=true
check pipeline_no_protection lsu_pipeline.m fail protect_filled_way=false

exit $status

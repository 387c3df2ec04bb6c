#!/usr/bin/env bash
# a check whose name stands as a row of signoff/pending is a listed miss: it still runs and is reported,
# and only an unlisted failure fails the run
set -uo pipefail

log_dir=build/ci/logs
result_dir=build/ci/results

listed() {
  [ -f signoff/pending ] && grep -q "^$1[[:space:]]" signoff/pending
}

run_one() {
  local name=$1 start result seconds
  mkdir -p "$log_dir" "$result_dir"
  rm -f "$result_dir/$name"
  start=$(date +%s)
  if make --no-print-directory "$name" >"$log_dir/$name.log" 2>&1; then
    result=pass
  elif listed "$name"; then
    result=MISS
  else
    result=FAIL
  fi
  seconds=$(( $(date +%s) - start ))
  echo "$result $seconds" > "$result_dir/$name"
  printf '%-32s %-5s %5ss\n' "$name" "$result" "$seconds"
  [ "$result" = pass ]
}

summary() {
  local name result seconds passed=0 failed=0
  local failed_names=() missed_names=() stale_rows=()
  for name in "$@"; do
    if [ -f "$result_dir/$name" ]; then
      read -r result seconds < "$result_dir/$name"
    else
      # a check that waits on another is not started when that one fails
      echo "$name: not run"
      result=FAIL
      listed "$name" && result=MISS
    fi
    case $result in
      pass)
        passed=$((passed + 1))
        listed "$name" && stale_rows+=("$name")
        ;;
      MISS)
        missed_names+=("$name")
        [ -f "$log_dir/$name.log" ] && tail -n 10 "$log_dir/$name.log" | sed "s/^/  $name: /"
        ;;
      *)
        failed=$((failed + 1))
        failed_names+=("$name")
        [ -f "$log_dir/$name.log" ] && tail -n 40 "$log_dir/$name.log" | sed "s/^/  $name: /"
        ;;
    esac
  done

  if [ "${#missed_names[@]}" -gt 0 ]; then
    echo "listed misses (signoff/pending): ${missed_names[*]}"
  fi
  if [ "${#stale_rows[@]}" -gt 0 ]; then
    echo "passed but still listed in signoff/pending, remove the row: ${stale_rows[*]}"
    failed=$((failed + ${#stale_rows[@]}))
  fi
  if [ "$failed" -gt 0 ]; then
    echo "failed: ${failed_names[*]} ${stale_rows[*]}"
  fi
  echo "ci: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}

# a check's own make takes its steps one at a time: of the flags of the make that started it, only the variables
# set on its command line are passed on, never its job slots
flags=" ${MAKEFLAGS:-} "
case $flags in
  *" -- "*) export MAKEFLAGS="-- ${flags#* -- }" ;;
  *) unset MAKEFLAGS ;;
esac
unset MFLAGS

case ${1:-} in
  # one check beside others, started by make; a failure stops the checks that wait on it
  --one)
    run_one "$2"
    ;;
  --summary)
    shift
    summary "$@"
    ;;
  # one after another
  *)
    rm -rf "$result_dir"
    for name in "$@"; do
      run_one "$name"
    done
    summary "$@"
    ;;
esac

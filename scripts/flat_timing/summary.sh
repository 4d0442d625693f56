#!/usr/bin/env bash
# Flat timing summary
set -u

dir=$1
shift
summary=$dir/summary.txt
status=0

# Tabulate each session from the last lines of its log
{
  printf '%-10s %10s %12s %10s %12s %9s %9s %7s  %s\n' session "setup WNS" "setup TNS" "hold WNS" "hold TNS" failing unbounded \
    "time s" verdict
  for session in "$@"; do
    log=$dir/$session.log
    seconds=$(cat "$dir/$session.time" 2>/dev/null || echo -)
    exit_code=$(cat "$dir/$session.rc" 2>/dev/null || echo -)
    row=$(awk '$1 == "flat:" && $2 == "all" {print}' "$log" 2>/dev/null | tail -n 1)
    last=$(tail -n 1 "$log" 2>/dev/null)
    if [[ $last == "flat: PASS" ]]; then
      verdict=PASS
    elif [[ $last == "flat: FAIL "* ]]; then
      verdict=${last#flat: }
      status=1
    elif [[ $exit_code == 124 ]]; then
      verdict="FAIL timed out"
      status=1
    else
      verdict="FAIL no verdict (exit $exit_code)"
      status=1
    fi
    if [[ -n $row ]]; then
      read -r _ _ setup_wns setup_tns setup_failing hold_wns hold_tns hold_failing _ unbounded <<< "$row"
      failing=$((setup_failing + hold_failing))
    else
      setup_wns=- setup_tns=- hold_wns=- hold_tns=- failing=- unbounded=-
    fi
    printf '%-10s %10s %12s %10s %12s %9s %9s %7s  %s\n' "$session" "$setup_wns" "$setup_tns" "$hold_wns" "$hold_tns" \
      "$failing" "$unbounded" "$seconds" "$verdict"
  done
} > "$summary"

cat "$summary"
if (( status != 0 )); then
  echo "flat-timing: FAIL, see $summary"
else
  echo "flat-timing: PASS"
fi
exit $status

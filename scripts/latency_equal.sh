#!/bin/bash
# Decision latency of both revisions

set -u -o pipefail
a0_runs=${1:?A0 bench folder}
a1_runs=${2:?A1 bench folder}
report=${LATENCY_REPORT:-${CHECKS_BUILD:-build/checks}/latency_equal.txt}
failures=0
mkdir -p "$(dirname "$report")"
exec > >(tee "$report") 3>&1

# Read the latency from a revision's passing bench runs
latency() {
  local revision=$1 folder=$2 values="" log
  for log in "$folder"/run.*.log; do
    [ -f "$log" ] || continue
    grep -q "FIGURE latency_symbols" "$log" || continue
    if ! grep -q "^BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log"; then
      echo "latency-equal: $revision: $log did not pass" >&3
      return 1
    fi
    values="$values $(grep "FIGURE latency_symbols" "$log" | awk '{print $3}')"
  done
  values=$(echo $values | tr ' ' '\n' | sort -u)
  if [ -z "$values" ]; then
    echo "latency-equal: $revision: not run (no bench log with FIGURE latency_symbols in $folder)" >&3
    return 1
  fi
  if [ "$(echo "$values" | wc -l)" -ne 1 ]; then
    echo "latency-equal: $revision: runs disagree: $(echo $values)" >&3
    return 1
  fi
  echo "$values"
}

a0=$(latency A0 "$a0_runs") && echo "latency-equal: A0 decides after $a0 symbols ($a0_runs)" || failures=$((failures + 1))
a1=$(latency A1 "$a1_runs") && echo "latency-equal: A1 decides after $a1 symbols ($a1_runs)" || failures=$((failures + 1))

# Compare the revisions
if [ $failures -eq 0 ] && [ "$a0" != "$a1" ]; then
  echo "latency-equal: A0 and A1 differ: $a0 against $a1 symbols"
  failures=1
fi
if [ $failures -gt 0 ]; then
  echo "latency-equal: FAIL"
  exit 1
fi
echo "latency-equal: PASS, $a0 symbols in both revisions"

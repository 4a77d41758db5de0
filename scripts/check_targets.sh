#!/bin/bash
# Outline, clock tree and spare targets

set -u -o pipefail
database=${1:?database}
edit_script=${2:-}
build=${CHECKS_BUILD:-build/checks}
report=$build/targets.txt
[ -n "$edit_script" ] && report=$build/targets.$(basename "$edit_script" .tcl).txt
mkdir -p "$build"

fail() {
  echo "targets: FAIL, $1"
  exit 1
}

[ -f "$database" ] || fail "no database $database"
macros=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['macros']))") \
  || fail "design.json not read"

# Measure and keep the figures
rm -f "${report%.txt}.spef"
TARGETS_DATABASE=$database TARGETS_REPORT=$report TARGETS_MACROS=$macros TARGETS_EDIT=$edit_script \
  TARGETS_SPEF=${report%.txt}.spef \
  openroad -no_init -no_splash -threads 4 -exit scripts/check_targets.tcl 2>&1 | tee "${report%.txt}.log"
status=$?
grep -q "^targets: \(PASS\|FAIL\)" "${report%.txt}.log" || fail "openroad stopped with status $status"
echo "targets: figures in $report"
exit $status

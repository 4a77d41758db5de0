#!/bin/bash
# Clock tree slew check

set -u -o pipefail
database=${1:?database}
constraints=${2:-constraints}
config=${SIGNOFF_CONFIG:-signoff/vauxite.toml}
build=${CHECKS_BUILD:-build/checks}/clock_slew
final_name=6_final.odb

fail() {
  echo "clock-slew: FAIL, $1"
  exit 1
}

# Look for a clock-path limit in every constraint file
[ -d "$constraints" ] || fail "no folder $constraints"
ls "$constraints"/*.sdc > /dev/null 2>&1 || fail "no SDC in $constraints"
limits=$(grep -Hn -E '^[^#]*set_max_transition[^#]*-clock_path' "$constraints"/*.sdc)
if [ -z "$limits" ]; then
  echo "clock-slew: not required: no clock-path slew limit in the SDC"
  echo "clock-slew: PASS"
  exit 0
fi
echo "clock-slew: clock-path limits in the SDC:"
echo "$limits"

# Read the modes and macros
modes=$(python3 -c "
import tomllib
def load(path):
    settings = tomllib.load(open(path, 'rb'))
    included = settings.get('include', [])
    modes = settings.get('mode', [])
    for name in [included] if isinstance(included, str) else included:
        modes += load(name)
    return modes
modes = load('$config')
assert modes
for mode in modes:
    print(mode['name'], ' '.join(mode['sdc']))
") || fail "no modes in $config or the files it includes"
macros=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['macros']))") \
  || fail "design.json not read"
[ -f "$database" ] || fail "no database $database"
rm -rf "$build"
mkdir -p "$build"

# Measure every mode at both corners, each in a session of its own
failures=0
while read -r mode files; do
  sdc_files=""
  for file in $files; do
    [ -f "$constraints/${file#constraints/}" ] || fail "no $constraints/${file#constraints/} for mode $mode"
    sdc_files="$sdc_files $constraints/${file#constraints/}"
  done
  for corner in slow fast; do
    SLEW_DATABASE=$database SLEW_CORNER=$corner SLEW_MODE=$mode SLEW_SDC=$sdc_files SLEW_MACROS=$macros \
      SLEW_SPEF=$build/extracted.spef \
      openroad -no_init -no_splash -threads 4 -exit scripts/clock_slew.tcl > "$build/$mode.$corner.log" 2>&1
    status=$?
    grep "^clock-slew" "$build/$mode.$corner.log"
    if [ $status -ne 0 ]; then
      grep -q "pins over their limit" "$build/$mode.$corner.log" || tail -3 "$build/$mode.$corner.log"
      failures=$((failures + 1))
    fi
  done
done <<< "$modes"

# Accept only the routed layout
if [ "$(basename "$database")" != "$final_name" ]; then
  echo "clock-slew: measured on $database, which is not the routed $final_name"
  failures=$((failures + 1))
fi
[ $failures -eq 0 ] || fail "$failures faults in the runs above"
echo "clock-slew: PASS"

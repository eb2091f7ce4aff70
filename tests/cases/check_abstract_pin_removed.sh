#!/usr/bin/env bash
# ----------------------------------------------------------------------
# check_abstract_pin_removed.sh : abstract with one scan pin left out
# ----------------------------------------------------------------------

set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
database=${1:-$root/build/flow/final.odb}
abstract=${2:-$root/views/huanuco_irt.lef}
work=${CASE_WORK:-$root/build/own_scripts/cases}
faulty=$work/pin_removed.lef
mkdir -p "$work"

for path in "$database" "$abstract"; do
  [ -f "$path" ] || { echo "case pin_removed: $path not found"; exit 1; }
done

# Copy without the pin scan_out[3]
awk '
  /^  PIN scan_out\[3\]$/ { skip = 1; removed = 1 }
  !skip { print }
  /^  END scan_out\[3\]$/ { skip = 0 }
  END { if (!removed) exit 1 }' "$abstract" > "$faulty" \
  || { echo "case pin_removed: no pin scan_out[3] in $abstract"; exit 1; }
echo "case pin_removed: pin scan_out[3] removed"

output=$("$root/scripts/check_abstract" --report "$work/pin_removed.txt" "$database" "$faulty")
status=$?
echo "$output"

if [ $status -eq 0 ]; then
  echo "case pin_removed: FAIL: check_abstract passed an abstract without scan_out[3]"
  exit 1
fi
if ! grep -q '^  FAIL  pins .*scan_out\[3\] missing' <<< "$output"; then
  echo "case pin_removed: FAIL: check_abstract failed without naming scan_out[3]"
  exit 1
fi
echo "case pin_removed: check_abstract failed as expected"

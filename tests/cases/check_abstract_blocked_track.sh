#!/usr/bin/env bash
# ----------------------------------------------------------------------
# check_abstract_blocked_track.sh : abstract with one reserved track shut
# ----------------------------------------------------------------------

set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
database=${1:-$root/build/flow/final.odb}
abstract=${2:-$root/views/huanuco_irt.lef}
work=${CASE_WORK:-$root/build/own_scripts/cases}
faulty=$work/blocked_track.lef
mkdir -p "$work"

for path in "$database" "$abstract"; do
  [ -f "$path" ] || { echo "case blocked_track: $path not found"; exit 1; }
done

# Copy with an M7 obstruction over the hundredth reserved track, one
# track in four from the west die edge at 0.016 um and 0.064 um pitch
track=$(awk 'BEGIN { printf "%.3f", 0.016 + 99 * 4 * 0.064 }')
awk -v track="$track" '
  { print }
  /^    LAYER M7 / && !done {
    printf "      RECT %.3f 0.000 %.3f 111.240 ;\n", track - 0.016, track + 0.016
    done = 1
  }
  END { if (!done) exit 1 }' "$abstract" > "$faulty" \
  || { echo "case blocked_track: no M7 obstructions in $abstract"; exit 1; }
echo "case blocked_track: M7 obstruction added over the reserved track at $track um"

output=$("$root/scripts/check_abstract" --report "$work/blocked_track.txt" "$database" "$faulty")
status=$?
echo "$output"

if [ $status -eq 0 ]; then
  echo "case blocked_track: FAIL: check_abstract passed a blocked reserved track"
  exit 1
fi
if ! grep -q "^  FAIL  tracks .*reserved M7 track at $track um is blocked" <<< "$output"; then
  echo "case blocked_track: FAIL: check_abstract failed without naming the track at $track um"
  exit 1
fi
echo "case blocked_track: check_abstract failed as expected"

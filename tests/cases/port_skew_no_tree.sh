#!/usr/bin/env bash
# ----------------------------------------------------------------------
# port_skew_no_tree.sh : port skew check on a database without a tree
# ----------------------------------------------------------------------

set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
placed_db=${1:-$root/build/flow/6_place.odb}
work=$root/build/own_scripts/cases
mkdir -p "$work"

[ -f "$placed_db" ] || { echo "case port_skew_no_tree: $placed_db not found"; exit 1; }

# The placed database has ideal clocks, so clk reaches every register
# straight from the port or through a clock gate
output=$("$root/scripts/port_skew" --report "$work/port_skew_no_tree.txt" "$placed_db")
status=$?
echo "$output"

if [ $status -eq 0 ]; then
  echo "case port_skew_no_tree: FAIL: port_skew passed a database without a clock tree"
  exit 1
fi
if ! grep -q '^port_skew: FAIL: no clock tree, [1-9][0-9]* of [0-9]* port registers' <<< "$output"; then
  echo "case port_skew_no_tree: FAIL: port_skew failed for another reason"
  exit 1
fi
if [ -f "$work/port_skew_no_tree.txt" ]; then
  echo "case port_skew_no_tree: FAIL: port_skew left a report for a failed check"
  exit 1
fi
echo "case port_skew_no_tree: port_skew failed as expected"

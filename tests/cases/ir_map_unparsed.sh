#!/usr/bin/env bash
# ----------------------------------------------------------------------
# ir_map_unparsed.sh : drop map on a voltage file with a broken line
# ----------------------------------------------------------------------

set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
work=$root/build/own_scripts/cases/ir_map_unparsed
rm -rf "$work"
mkdir -p "$work"

# Two small nets, with one voltage on VSS cut short
for net in VDD VSS; do
  {
    echo "Instance,Terminal,Layer,X location,Y location,Voltage"
    echo "u_cell_a,$net,M1,1.000,1.000,0.690000"
    echo "u_cell_b,$net,M1,12.000,5.000,0.685000"
  } > "$work/$net.voltage.csv"
done
echo "u_cell_c,VSS,M1,14.000,6.000,0.0o5" >> "$work/VSS.voltage.csv"

output=$("$root/scripts/ir_map" "$work" --supply 0.7 --report "$work/ir_map.txt")
status=$?
echo "$output"

if [ $status -eq 0 ]; then
  echo "case ir_map_unparsed: FAIL: ir_map passed a broken voltage file"
  exit 1
fi
if ! grep -q '^ir_map: FAIL: .*VSS.voltage.csv:4: unparsed line' <<< "$output"; then
  echo "case ir_map_unparsed: FAIL: ir_map failed for another reason"
  exit 1
fi
echo "case ir_map_unparsed: ir_map failed as expected"

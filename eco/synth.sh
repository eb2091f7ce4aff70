#!/bin/bash
# ----------------------------------------------------------------------
# synth.sh : ORFS synthesis of the patched source copy
# ----------------------------------------------------------------------

set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: eco/synth.sh BUILD_DIR SOURCE_DIR" >&2
  exit 2
fi

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
mkdir -p "$1"
build=$(cd "$1" && pwd)
if [ ! -f "$2/design.json" ]; then
  echo "synth.sh: no patched source copy in $2 (eco/apply.sh)" >&2
  exit 1
fi
src=$(cd "$2" && pwd)
work=$build/orfs
log=$build/1_synth.log
result=$work/results/asap7/huanuco_irt/base

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export IRT_ROOT=$root
export IRT_BUILD=$build
export TMPDIR=/tmp

# Same list as the base flow's Makefile
dont_use='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*'
threads=2

# ----------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------

# config.mk finds the RTL beside its own folder, so a copy under src reads
# the patched files. synth.sdc still sources the base constraints.
mkdir -p "$src/flow"
cp "$root/flow/config.mk" "$root/flow/synth.sdc" "$src/flow/"

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

rm -rf "$work" "$build/1_synth.v"
mkdir -p "$work"
start=$(date +%s)
status=0
(cd "$work" && make --no-print-directory -f "$FLOW_HOME/Makefile" \
    DESIGN_CONFIG="$src/flow/config.mk" WORK_HOME="$work" \
    NUM_CORES=$threads DONT_USE_CELLS="$dont_use" synth) > "$log" 2>&1 || status=$?

# A make that exits 0 can still hide an error of a tool it ran
if [ $status -ne 0 ] || grep -qE '^(ERROR|\[ERROR)|^[0-9.]*ERROR:' "$log" "$work"/logs/asap7/huanuco_irt/base/*.log; then
  tail -30 "$log" >&2
  echo "synth.sh: ORFS synthesis failed (status $status), log in $log" >&2
  exit 1
fi
if [ ! -s "$result/1_2_yosys.v" ]; then
  echo "synth.sh: $result/1_2_yosys.v not written" >&2
  exit 1
fi

cp "$result/1_2_yosys.v" "$build/1_synth.v"
cp "$work/reports/asap7/huanuco_irt/base/synth_stat.txt" "$build/1_synth_stat.txt"
echo "synth.sh: $build/1_synth.v in $(( $(date +%s) - start )) s"

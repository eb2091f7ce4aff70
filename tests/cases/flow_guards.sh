#!/usr/bin/env bash
# ----------------------------------------------------------------------
# flow_guards.sh : the flow's timing view copy and marker count on bad
# inputs
# ----------------------------------------------------------------------
# 1. timing_seq_view on a SEQ view whose clock gate arcs carry no SE
#    condition must fail, not hand back an unchanged copy.
# 2. router_markers on a missing router report must fail, not count zero.
# 3. router_markers on a report with one marker must count one.

set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
work=$root/build/own_scripts/cases/flow_guards
rm -rf "$work"
mkdir -p "$work"
: "${FLOW_HOME:?FLOW_HOME is not set}"
kit=$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
[ -f "$kit" ] || { echo "case flow_guards: FAIL: no kit view $kit"; exit 1; }

# A SEQ view with every clock gate condition taken out
sed 's/when : "(ENA) + (!ENA \* SE)";//' "$kit" > "$work/seq_no_condition.lib"

cat > "$work/report.rpt" <<'RPT'
violation type: Short
	srcs: net:VDD net:u_level_store/net1628
	bbox = (129.9100, 95.0630) - (129.9860, 95.0650) on Layer M6
RPT

cat > "$work/guards.tcl" <<TCL
set ::env(IRT_ROOT)  $root
set ::env(IRT_BUILD) $work/build
source $root/flow/setup.tcl
source $root/flow/markers.tcl
read_lef $FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef
odb::dbBlock_create [odb::dbChip_create [ord::get_db] [ord::get_db_tech] guards] guards
set results {}
lappend results [catch {timing_seq_view $work/seq_no_condition.lib} message]
puts "guard 1: \$message"
lappend results [catch {router_markers $work/missing.rpt} message]
puts "guard 2: \$message"
set count [llength [router_markers $work/report.rpt]]
puts "guard 3: \$count markers"
puts "results [join \$results { }] \$count"
TCL

output=$(openroad -no_init -no_splash -exit "$work/guards.tcl" 2>&1)
status=$?
echo "$output" | grep -e '^guard' -e '^results' -e 'Error'
if [ $status -ne 0 ]; then
  echo "case flow_guards: FAIL: the session stopped (status $status)"
  exit 1
fi
line=$(grep '^results' <<< "$output")
if [ "$line" != "results 1 1 1" ]; then
  echo "case flow_guards: FAIL: expected 'results 1 1 1', got '$line'"
  exit 1
fi
if ! grep -q '^guard 1: timing_seq_view: .* 0 clock gate conditions removed in 10 clock gate cells' <<< "$output"; then
  echo "case flow_guards: FAIL: timing_seq_view failed for another reason"
  exit 1
fi
if ! grep -q '^guard 2: router_markers: no router report' <<< "$output"; then
  echo "case flow_guards: FAIL: router_markers failed for another reason"
  exit 1
fi
echo "case flow_guards: both guards failed as expected and one marker was counted"

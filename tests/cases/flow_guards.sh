#!/usr/bin/env bash
# ----------------------------------------------------------------------
# flow_guards.sh : the flow's timing view copy and marker count on bad
# inputs
# ----------------------------------------------------------------------
# 1. timing_seq_view on a SEQ view whose clock gate arcs carry no SE
#    condition must fail, not hand back an unchanged copy.
# 2. router_markers on a missing router report must fail, not count zero.
# 3. router_markers on a report with one marker must count one.
# 4. tie_ends_in_pads on an M8 tie that ends inside a fill patch of its
#    own net must report that tie, and none once the tie covers the patch.
# 5. backend.mk's port skew test of the change order must fail on a
#    report without figures and call for a second round on one over.
# 6. pads_past_strap_ends on an M8 to M9 cut whose pad crosses the end
#    of its M9 strap must report it, and none once the cut lies inside.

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
source $root/flow/grid_check.tcl
read_lef $FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef
odb::dbBlock_create [odb::dbChip_create [ord::get_db] [ord::get_db_tech] guards] guards
set results {}
lappend results [catch {timing_seq_view $work/seq_no_condition.lib} message]
puts "guard 1: \$message"
lappend results [catch {router_markers $work/missing.rpt} message]
puts "guard 2: \$message"
set count [llength [router_markers $work/report.rpt]]
puts "guard 3: \$count markers"
set block [ord::get_db_block]
set m8 [[ord::get_db_tech] findLayer M8]
set vdd [odb::dbNet_create \$block VDD]
\$vdd setSpecial
\$vdd setSigType POWER
odb::dbNet_create \$block VSS
set swire [odb::dbSWire_create \$vdd ROUTED]
# a tie from 0 to 10 um and the run 13 patch 64 nm inside its east end
odb::dbSBox_create \$swire \$m8 0 138 10000 362 STRIPE
set patch [odb::dbSBox_create \$swire \$m8 9936 230 10124 270 DRCFILL]
set bad [llength [tie_ends_in_pads]]
odb::dbSBox_destroy \$patch
odb::dbSBox_create \$swire \$m8 9812 230 10000 270 DRCFILL
set good [llength [tie_ends_in_pads]]
puts "guard 4: \$bad tie ends in a pad, then \$good"
set m9 [[ord::get_db_tech] findLayer M9]
set vss [\$block findNet VSS]
\$vss setSpecial
\$vss setSigType GROUND
set vss_wire [odb::dbSWire_create \$vss ROUTED]
# a strap ending at 20 um and a cut centred on its end, as on run 14
odb::dbSBox_create \$vss_wire \$m9 20000 0 21800 20000 STRIPE
set cut [odb::dbSBox_create \$vss_wire [[ord::get_db_tech] findVia VIA89] 20900 20000 STRIPE]
set past [llength [pads_past_strap_ends]]
odb::dbSBox_destroy \$cut
odb::dbSBox_create \$vss_wire [[ord::get_db_tech] findVia VIA89] 20900 19900 STRIPE
set inside [llength [pads_past_strap_ends]]
puts "guard 6: \$past cut pads past a strap end, then \$inside"
puts "results [join \$results { }] \$count \$bad \$good \$past \$inside"
TCL

output=$(openroad -no_init -no_splash -exit "$work/guards.tcl" 2>&1)
status=$?
echo "$output" | grep -e '^guard' -e '^results' -e 'Error'
if [ $status -ne 0 ]; then
  echo "case flow_guards: FAIL: the session stopped (status $status)"
  exit 1
fi
line=$(grep '^results' <<< "$output")
if [ "$line" != "results 1 1 1 1 0 1 0" ]; then
  echo "case flow_guards: FAIL: expected 'results 1 1 1 1 0 1 0', got '$line'"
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

# 5. the port skew test, taken from backend.mk as make expands it
skewed=$(make --no-print-directory -s -C "$root" -f - print-skewed <<'MK'
include flow/backend.mk
print-skewed:
	$(info $(ECO_SKEWED))
	@:
MK
)
[ -n "$skewed" ] || { echo "case flow_guards: FAIL: no ECO_SKEWED in backend.mk"; exit 1; }
header="round limit_ps port_registers over_limit earliest_before_ps earliest late_after_ps latest skipped"
printf '%s\n' "$header" > "$work/skew_empty.txt"
printf '%s\n%s\n' "$header" "1 47.0 702 not_a_count 50.34 r 10.0 s 0" > "$work/skew_unparsed.txt"
printf '%s\n%s\n' "$header" "1 47.0 702 9 50.34 r 10.0 s 0" > "$work/skew_over.txt"
printf '%s\n%s\n' "$header" "1 47.0 702 0 31.20 r 10.0 s 0" > "$work/skew_within.txt"
codes=""
for case in empty unparsed over within; do
  bash -c "$skewed $work/skew_$case.txt" > /dev/null 2>&1
  codes="$codes $?"
done
echo "guard 5: port skew test exit codes$codes (empty, unparsed, over, within)"
if [ "$codes" != " 2 2 0 1" ]; then
  echo "case flow_guards: FAIL: expected exit codes 2 2 0 1"
  exit 1
fi
echo "case flow_guards: the guards failed as expected, one marker, one tie end in a pad and one cut pad past a strap end were counted, and the port skew test called for a second round only on a register over its limit"

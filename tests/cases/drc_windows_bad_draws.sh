#!/usr/bin/env bash
# ----------------------------------------------------------------------
# drc_windows_bad_draws.sh : the drc window count on bad draw folders
# ----------------------------------------------------------------------
# 1. A folder without window files must fail, not count zero windows.
# 2. A window file without vias must fail, not be placed anywhere.
# 3. A window file with one via at (15, 25) um on a 230 x 120 um die cut
#    into 23 x 12 windows must count one window.

set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
work=$root/build/own_scripts/cases/drc_windows
rm -rf "$work"
mkdir -p "$work/empty/drc" "$work/novia/drc" "$work/one/drc"
python=${PYTHON_EXE:-python3}

"$python" - "$work" <<'PY' || { echo "case drc_windows: FAIL: could not write the window files"; exit 1; }
import sys
import klayout.db as db
work = sys.argv[1]
def window(path, via):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, 230, 120))
    top.shapes(layout.layer(20, 0)).insert(db.DBox(10, 20, 20, 30))
    if via:
        top.shapes(layout.layer(25, 0)).insert(db.DBox(14.98, 24.98, 15.02, 25.02))
    layout.write(path)
window(f"{work}/novia/drc/window0.gds", False)
window(f"{work}/one/drc/window0.gds", True)
PY

failed=0
for case in empty novia; do
    if "$python" "$root/scripts/drc_windows.py" 23 12 "$work/$case" > "$work/$case.log" 2>&1; then
        echo "case drc_windows: FAIL: $case draw passed"; failed=1
    else
        echo "case drc_windows: $case draw refused: $(tail -1 "$work/$case.log")"
    fi
done
output=$("$python" "$root/scripts/drc_windows.py" 23 12 "$work/one" 2>&1)
echo "$output"
if ! grep -q '^covered 1 of 276 windows' <<<"$output"; then
    echo "case drc_windows: FAIL: one window not counted"; failed=1
fi
[ $failed -eq 0 ] && echo "case drc_windows: PASS" || exit 1

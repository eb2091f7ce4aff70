#!/bin/bash
# ----------------------------------------------------------------------
# apply.sh : patched source copy for alert reason bit 3
# ----------------------------------------------------------------------

set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: eco/apply.sh SOURCE_DIR" >&2
  exit 2
fi

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
patch_file=$root/eco/alert_refill_add.patch
target=$1
src=$target.new

# Fresh copy
# The copy is made beside the target and renamed once patched, so that a
# failed patch leaves no copy that make takes as up to date.
rm -rf "$src"
mkdir -p "$src/doc"
cp -r "$root/rtl" "$root/tb" "$root/models" "$root/design.json" "$src/"
cp "$root/doc/interface.rst" "$src/doc/"

# Patch
# patch applies a fuzzy hunk and says so only in its log, so the log is
# read as well as the exit status. --forward turns an already applied
# hunk into a reject instead of a question.
status=0
log=$(cd "$src" && patch -p1 --no-backup-if-mismatch --forward < "$patch_file" 2>&1) || status=$?
echo "$log"
if [ $status -ne 0 ]; then
  echo "apply.sh: patch failed with status $status" >&2
  exit 1
fi
if grep -qiE 'fuzz|reject|failed' <<< "$log"; then
  echo "apply.sh: patch applied with fuzz or rejects" >&2
  exit 1
fi
if [ -n "$(find "$src" -name '*.rej' -print -quit)" ]; then
  echo "apply.sh: reject files left in $src" >&2
  exit 1
fi

rm -rf "$target"
mv "$src" "$target"
echo "apply.sh: patched sources in $target"

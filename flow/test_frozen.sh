#!/usr/bin/env bash
# the freeze check on the project, and on a copy with one frozen file changed
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
status=0

"$here/check_frozen.sh" "$root" || status=1

copy=$(mktemp -d)
trap 'rm -rf "$copy"' EXIT
(cd "$root" && cut -d' ' -f3- "$here/vu.frozen.sha256" | xargs -I{} cp --parents {} "$copy")
echo "// changed" >> "$copy/tests/cases/vu/rtl/vu_core.sv"
if FROZEN_TEST_NAME=frozen.planted "$here/check_frozen.sh" "$copy" > "$copy/out.txt"; then
  echo "FAIL frozen.detects_change: a changed vu_core.sv passed the check"
  status=1
elif grep -q 'vu_core.sv' "$copy/out.txt"; then
  echo "PASS frozen.detects_change"
else
  echo "FAIL frozen.detects_change: the failure does not name vu_core.sv"
  status=1
fi
exit $status

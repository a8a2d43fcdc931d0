#!/usr/bin/env bash
# check_frozen.sh [ROOT]: compares the frozen vector unit with its checksum list
set -u
root=${1:-$(cd "$(dirname "$0")/.." && pwd)}
list=$(cd "$(dirname "$0")" && pwd)/vu.frozen.sha256
name=${FROZEN_TEST_NAME:-frozen.vu}

if [ ! -s "$list" ]; then
  echo "FAIL $name: $list is missing or empty"
  exit 1
fi
changed=$(cd "$root" && sha256sum --quiet -c "$list" 2>&1)
if [ $? -ne 0 ]; then
  echo "FAIL $name: $(echo "$changed" | tr '\n' ' ')"
  exit 1
fi
echo "PASS $name: $(wc -l < "$list") files unchanged"

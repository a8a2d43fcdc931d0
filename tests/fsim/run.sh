#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
scratch=$root/build/fsimtests
fsim=${FSIM:-$root/build/fsim/fsim}
lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$scratch"

# build when missing
if [ ! -x "$fsim" ] && [ -z "${FSIM:-}" ] && [ -f "$root/fsim/CMakeLists.txt" ]; then
  { cmake -S "$root/fsim" -B "$root/build/fsim" -DCMAKE_BUILD_TYPE=Release &&
    cmake --build "$root/build/fsim" -j3; } > "$scratch/build.log" 2>&1
fi
if [ ! -x "$fsim" ]; then
  echo "FAIL fsim_build: no binary at $fsim (see $scratch/build.log)"
fi

liberty=()
for pattern in 'asap7sc7p5t_SEQ_RVT_TT_nldm_*.lib' 'asap7sc7p5t_SIMPLE_RVT_TT_nldm_*.lib.gz' \
               'asap7sc7p5t_INVBUF_RVT_TT_nldm_*.lib.gz' 'fakeram7_64x21.lib'; do
  found=$(ls $lib/$pattern 2>/dev/null | head -1)
  if [ -z "$found" ]; then
    echo "FAIL liberty: no $pattern under $lib"
    exit 1
  fi
  liberty+=("$found")
done

status=0
python3 "$root/tests/fsim/run_tests.py" --fsim "$fsim" --liberty "${liberty[@]}" \
  --scratch "$scratch" --threads 3 "$@" || status=1
[ -x "$fsim" ] || status=1
exit $status

#!/usr/bin/env bash
# usage: chain_bench.sh NETLIST SETTINGS [FSIM_OUT_DIR] [options]
#   --out DIR            work folder (default build/bench/NAME)
#   --name NAME          prefix of the test names
#   --liberty FILE       Liberty file, repeatable (default: the ASAP7 TT set)
#   --macro-model FILE   Verilog model that replaces a macro stub, repeatable
#   --shift-order LIST   clocks whose shift edges come late, in order (clk_b or clk_a,clk_b);
#                        without it the flush is also run with each clock late in turn
#   --chains FILE        expected chains in chains.tsv form instead of the traced ones
#   --patterns N         RTL logic BIST patterns when no FSIM_OUT_DIR is given (default 8)
#   --no-flush, --no-rtl, --no-structure
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

if [ $# -lt 2 ]; then
  sed -n '2,12p' "$0" | sed 's/^# \{0,1\}//'
  exit 2
fi
netlist=$1
settings=$2
shift 2
fsim_out=""
if [ $# -gt 0 ] && [ "${1#--}" = "$1" ]; then
  fsim_out=$1
  shift
fi

name=$(basename "$netlist" .v)
out=""
liberty=()
macro_models=()
shift_order=""
expected_chains=""
patterns=8
flush=1
rtl=1
structure=1
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --name) name=$2; shift 2 ;;
    --liberty) liberty+=(--liberty "$2"); shift 2 ;;
    --macro-model) macro_models+=(--macro-model "$2"); shift 2 ;;
    --shift-order) shift_order=$2; shift 2 ;;
    --chains) expected_chains=$2; shift 2 ;;
    --patterns) patterns=$2; shift 2 ;;
    --no-flush) flush=0; shift ;;
    --no-rtl) rtl=0; shift ;;
    --no-structure) structure=0; shift ;;
    *) echo "FAIL $name.bench: unknown option $1"; exit 2 ;;
  esac
done
out=${out:-$root/build/bench/$name}
mkdir -p "$out"
cache=$root/build/bench/libcache
fakeram=$root/tests/cases/vu/sim/fakeram7_256x32.sv
if [ ${#macro_models[@]} -eq 0 ] && [ -f "$fakeram" ]; then
  macro_models=(--macro-model "$fakeram")
fi

status=0
fail() {
  echo "FAIL $name.$1: $2"
  status=1
}

for tool in python3 verilator tclsh; do
  command -v $tool >/dev/null || { fail bench "$tool is not on PATH"; exit 1; }
done
for file in "$netlist" "$settings"; do
  [ -f "$file" ] || { fail bench "$file not found"; exit 1; }
done

# own trace and structural check
python3 "$here/structural_check.py" --netlist "$netlist" --settings "$settings" "${liberty[@]}" \
  --cache "$cache" --chains-out "$out/trace.tsv" --summary-out "$out/summary.tsv" >"$out/structure.log" 2>&1
check=$?
if [ $check -ge 2 ] || [ ! -s "$out/summary.tsv" ]; then
  fail bench "the netlist could not be traced: $(tail -1 "$out/structure.log")"
  exit 1
fi
if [ $structure = 1 ]; then
  if [ $check = 0 ]; then
    echo "PASS $name.structure"
  else
    fail structure "$(grep -c '^VIOLATION' "$out/structure.log") violations, first: $(grep -m1 '^VIOLATION' "$out/structure.log")"
  fi
fi

# expected chains: own trace, or a given table
summary=$out/summary.tsv
chains=$out/trace.tsv
if [ -n "$expected_chains" ]; then
  chains=$expected_chains
  python3 - "$expected_chains" "$out/expected_summary.tsv" <<'EOF'
import sys
chains = {}
for line in open(sys.argv[1]).read().splitlines()[1:]:
    fields = line.split()
    if fields:
        flops, latches, parity = chains.get(int(fields[0]), (0, 0, 0))
        chains[int(fields[0])] = (flops + (fields[3] == "flop"), latches + (fields[3] == "latch"), parity ^ int(fields[6]))
with open(sys.argv[2], "w") as handle:
    handle.write("chain\tcomplete\tlength\tlatches\tparity\n")
    for chain, (flops, latches, parity) in sorted(chains.items()):
        handle.write(f"{chain}\t1\t{flops}\t{latches}\t{parity}\n")
EOF
  summary=$out/expected_summary.tsv
fi
longest=$(awk 'NR > 1 && $3 > m { m = $3 } END { print m + 0 }' "$summary")

# fault simulator results
bench_arguments=()
if [ -n "$fsim_out" ]; then
  for file in summary.txt chains.tsv signature.txt unload.txt; do
    [ -f "$fsim_out/$file" ] || { fail bench "$fsim_out/$file not found"; exit 1; }
  done
  patterns=$(awk '$1 == "patterns" { print $2 }' "$fsim_out/summary.txt")
  fsim_longest=$(awk '$1 == "longest_chain" { print $2 }' "$fsim_out/summary.txt")
  if [ -z "$patterns" ]; then
    fail bench "no patterns line in $fsim_out/summary.txt"
    exit 1
  fi
  if python3 "$here/compare_chains.py" "$chains" "$fsim_out/chains.tsv" >"$out/compare.log" 2>&1; then
    echo "PASS $name.trace_matches_fsim"
  else
    fail trace_matches_fsim "$(head -1 "$out/compare.log")"
  fi
  if [ "$fsim_longest" != "$longest" ]; then
    fail trace_matches_fsim "fault simulator's longest chain is $fsim_longest, the bench's $longest"
  fi
  bench_arguments+=(--unload "$fsim_out/unload.txt" --signature "$fsim_out/signature.txt")
fi

# models, wrapper and Verilator build
python3 "$here/gen_bench.py" --netlist "$netlist" --settings "$settings" "${liberty[@]}" "${macro_models[@]}" \
  --cache "$cache" --length "$longest" --patterns "$patterns" --out "$out/gen" >"$out/gen.log" 2>&1 || {
  fail bench "$(tail -1 "$out/gen.log")"
  exit 1
}
sources=("$out/gen/cells.v" "$netlist" "$root/tests/cases/lbist/lbist.sv" "$out/gen/bench_top.sv")
while read -r model; do sources+=("$model"); done <"$out/gen/sources.txt"
key=$(cat "${sources[@]}" "$here/bench.cpp" | md5sum | cut -d' ' -f1)
if [ ! -x "$out/obj/bench" ] || [ "$(cat "$out/obj/key" 2>/dev/null)" != "$key" ]; then
  rm -rf "$out/obj"
  verilator --cc --exe --build -j 4 --top-module bench_top --Mdir "$out/obj" -o bench \
    -Wno-fatal -Wno-lint -Wno-style -Wno-LATCH -Wno-COMBDLY -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
    --x-assign unique --x-initial unique -CFLAGS -O1 -CFLAGS -std=c++17 \
    "${sources[@]}" "$here/bench.cpp" >"$out/build.log" 2>&1 || {
    fail bench "Verilator build failed: $(grep -m1 -E '%Error|error:' "$out/build.log")"
    exit 1
  }
  echo "$key" >"$out/obj/key"
fi

run_arguments=(--config "$out/gen/bench.cfg" --summary "$summary" --chains "$chains" --prefix "$name." \
  +verilator+seed+7 +verilator+rand+reset+2)
[ -n "$shift_order" ] && run_arguments+=(--shift-order "$shift_order")
[ $flush = 1 ] && run_arguments+=(--flush)
[ $flush = 1 ] && [ -z "$shift_order" ] && run_arguments+=(--flush-each-late)
[ $rtl = 1 ] && run_arguments+=(--bist)
if [ $flush = 1 ] || [ $rtl = 1 ] || [ ${#bench_arguments[@]} -gt 0 ]; then
  "$out/obj/bench" "${run_arguments[@]}" "${bench_arguments[@]}" | tee "$out/bench.log"
  [ "${PIPESTATUS[0]}" = 0 ] || status=1
fi
exit $status

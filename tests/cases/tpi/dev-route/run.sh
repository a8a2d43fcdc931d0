#!/bin/sh
# Routes the inserted development block as the stock flow does, runs
# reorder -stage route on it with a hold margin that makes it edit, and
# compares signoff's routing group on the stock and the edited database.
root=$(cd "$(dirname "$0")/../../../.." && pwd)
here=$root/tests/cases/tpi/dev-route
fixture=$root/tests/cases/tpi/dev-edit
work=${TPI_ROUTE_WORK:-$root/build/dev-route}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
# TPI_HOME may point the runs at another copy of the tool
tpi=${TPI_HOME:-$root}/bin/hahndorf-tpi
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$work"
failed=0

pass() { echo "PASS $1"; }
fail() { echo "FAIL $1: $2"; failed=1; }

session() {
  openroad -exit -no_init -no_splash -threads 3 "$@"
}

# signoff's routing group on a database, from a configuration written here
routing_check() {
  cat > "$work/$2.toml" <<CONFIG
name = "dev_route"
kind = "block"
kit = "asap7"
design = "${work#"$root"/}/design.json"

[files]
odb = "${1#"$root"/}"
CONFIG
  (cd "$root" && signoff run "${work#"$root"/}/$2.toml" --only routing --out "build/signoff/$(basename "$work")-$2") \
    > "$work/$2.signoff.log" 2>&1
  python3 - "$root/build/signoff/$(basename "$work")-$2/report.json" > "$work/$2.items" <<'PYTHON'
import json, sys
routing = json.load(open(sys.argv[1]))["checks"]["routing"]
if routing["status"] not in ("pass", "fail"):
    sys.exit(1)
for item in routing["items"]:
    print(item["name"], item["status"], item["text"], sep="\t")
print("router_violations", routing["figures"]["router_violations"]["value"], sep="\t")
PYTHON
}

# items that fail on the second database and pass on the first, and a rise
# in the router's violation count
new_failures() {
  awk -F '\t' 'FNR == NR { status[$1] = $2; next }
    $1 == "router_violations" { if ($2 > status[$1] + 0) print "router violations " $2 " against " status[$1] + 0; next }
    $2 == "fail" && status[$1] != "fail" { print $1 ": " $3 }' "$1" "$2"
}

layers() {
  ODB=$1 session "$here/layers.tcl" 2>&1 | grep '^layers: '
}

for tool in openroad python3 signoff; do
  command -v $tool > /dev/null || { fail route_tools "$tool is not on PATH"; exit 1; }
done
rm -rf "$work/out" "$work/reorder" "$work"/*.rpt "$work"/*.items "$work"/*.odb

# placed and inserted block
if python3 "$fixture/gen_fixture.py" --flops 20 --chains 4 --top edt "$work/edt.v" &&
   NETLIST=$work/edt.v TOP=edt ODB=$work/edt.odb NETLIST_OUT=$work/edt_placed.v UTIL=65 \
   session "$fixture/place.tcl" > "$work/place.log" 2>&1; then
  pass route_place
else
  fail route_place "placement failed, see $work/place.log"
  exit 1
fi

slow=$(ls "$platform"/lib/NLDM/*RVT_SS*.lib* | grep -v -e SRAM -e FAKE | tr '\n' ' ')
fast=$(ls "$platform"/lib/NLDM/*RVT_FF*.lib* | grep -v -e SRAM -e FAKE -e 250407 | tr '\n' ' ')
cat > "$work/edt.settings" <<SETTINGS
set design edt
set odb $work/edt.odb
set verilog $work/edt_placed.v
set lef {$platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef}
set liberty_slow {$slow}
set liberty_fast {$fast}
set sdc_func $fixture/func.sdc
set sdc_shift $fixture/shift.sdc
set sdc_capture $fixture/capture.sdc
set out_dir $work/out
set chains 4
set scan_clock core_clk
set capture_order {core_clk mem_clk cfg_clk}
set tpff_ratio 10
set threads 3
SETTINGS

if "$tpi" insert -settings "$work/edt.settings" > "$work/insert.log" 2>&1 &&
   [ -f "$work/out/edt.odb" ] && [ -f "$work/out/edt.scandef" ]; then
  pass route_insert
else
  fail route_insert "$(grep hahndorf-tpi: "$work/insert.log" | head -1)"
  exit 1
fi

# stock clock tree and routing
if ODB=$work/out/edt.odb SDC=$fixture/func.sdc ODB_OUT=$work/edt_cts.odb NETLIST_OUT=$work/edt_cts.v \
   session "$root/tests/cases/tpi/dev-order/cts.tcl" > "$work/cts.log" 2>&1; then
  pass route_cts
else
  fail route_cts "clock tree synthesis failed, see $work/cts.log"
  exit 1
fi

if ODB=$work/edt_cts.odb SDC=$fixture/func.sdc ODB_OUT=$work/edt_route.odb NETLIST_OUT=$work/edt_route.v \
   DRC=$work/stock_route.rpt session "$here/route.tcl" > "$work/route.log" 2>&1 &&
   [ -f "$work/edt_route.odb" ] && [ -f "$work/stock_route.rpt" ]; then
  pass route_stock
  echo "# stock route: $(grep -c 'violation type' "$work/stock_route.rpt") violations in the router's report"
else
  fail route_stock "stock routing failed, see $work/route.log"
  exit 1
fi

# A 60 ps hold margin leaves scan inputs short on this block, so the
# reorder swaps and adds delay cells, and the ECO route has nets to route.
sed -e "s|^set odb .*|set odb $work/edt_route.odb|" -e "s|^set verilog .*|set verilog $work/edt_route.v|" \
  -e "s|^set out_dir .*|set out_dir $work/reorder|" "$work/edt.settings" > "$work/edt_route.settings"
echo "set scandef $work/out/edt.scandef" >> "$work/edt_route.settings"
result=$work/reorder/edt.route
if "$tpi" reorder -stage route -settings "$work/edt_route.settings" -set hold_margin_ps 60 \
     > "$work/reorder.log" 2>&1 && [ -f "$result.odb" ] && [ -f "$result.report" ]; then
  pass route_reorder
else
  fail route_reorder "$(grep hahndorf-tpi: "$work/reorder.log" | head -1)"
  exit 1
fi

row=$(awk -F '\t' '/^== / { on = ($0 == "== edits ==") } on && $1 == "eco_route" { print $2 "\t" $3 }' "$result.report")
nets=$(echo "$row" | awk -F '\t' '{ print $1 + 0 }')
reported=$(echo "$row" | awk -F '\t' '$2 ~ /routing violations/ { print $2 + 0 }')
echo "# ECO route: $row"
if [ "$(echo "$row" | grep -c .)" != 1 ]; then
  fail route_edits "the report has no single eco_route row"
elif [ "$nets" -eq 0 ]; then
  fail route_edits "reorder touched no net, so the ECO route did not run"
else
  pass route_edits
fi

printf '{"top": "edt", "files": ["%s"], "inc": [], "platform": "asap7",\n "clocks": [{"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0}]}\n' \
  "${work#"$root"/}/edt.v" > "$work/design.json"

# signoff's routing group on both results, fillers in place
if routing_check "$work/edt_route.odb" stock && routing_check "$result.odb" eco; then
  sed 's/^/# stock: /' "$work/stock.items"
  sed 's/^/# eco: /' "$work/eco.items"
  added=$(new_failures "$work/stock.items" "$work/eco.items")
  if [ -z "$added" ]; then
    pass route_no_new_violations
  else
    fail route_no_new_violations "$(echo "$added" | tr '\n' ';')"
  fi
else
  fail route_no_new_violations "signoff's routing group did not run, see $work/stock.signoff.log and $work/eco.signoff.log"
fi

stock_layers=$(layers "$work/edt_route.odb")
eco_layers=$(layers "$result.odb")
if [ -n "$stock_layers" ] && [ "$stock_layers" = "$eco_layers" ]; then
  pass route_layers_kept
else
  fail route_layers_kept "block routing $eco_layers after the reorder, $stock_layers before"
fi

# the tool's own count from the router's last report
stock_final=$(grep -c 'violation type' "$work/stock_route.rpt")
if [ -z "$reported" ]; then
  fail route_reported_violations "the eco_route row gives no violation count: $row"
elif [ "$reported" -gt "$stock_final" ]; then
  fail route_reported_violations "the ECO route reports $reported violations, the stock route left $stock_final"
else
  pass route_reported_violations
fi

# an open planted on the result must show up as a new failure
if ODB=$result.odb ODB_OUT=$work/planted.odb session "$here/plant.tcl" > "$work/plant.log" 2>&1 &&
   routing_check "$work/planted.odb" planted; then
  if new_failures "$work/eco.items" "$work/planted.items" | grep -q '^opens: '; then
    pass route_check_sees_open
  else
    fail route_check_sees_open "no new open after one net lost its wire, see $work/planted.items"
  fi
else
  fail route_check_sees_open "planting or signoff failed, see $work/plant.log and $work/planted.signoff.log"
fi

exit $failed

#!/bin/sh
# input checks of the selection files, each seen to fail on one bad input
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../../.." && pwd)
work=$root/build/tpisel/selftest
block=$root/build/tpisel/dev
mkdir -p "$work"
[ -f "$block/tpidev.odb" ] || "$here/build.sh" "$block" > /dev/null 2>&1
p=$FLOW_HOME/platforms/asap7
lib=$p/lib/NLDM
slow="$(ls $lib/*_RVT_SS_nldm_2[12]* | tr '\n' ' ') $lib/fakeram7_256x32.lib"
fast="$(ls $lib/*_RVT_FF_nldm_2[12]* | tr '\n' ' ') $lib/fakeram7_256x32.lib"
cat > "$work/good.settings" <<S
set design tpidev
set odb $block/tpidev.odb
set verilog $block/tpidev_placed.v
set lef {$p/lef/asap7_tech_1x_201209.lef $p/lef/asap7sc7p5t_28_R_1x_220121a.lef $p/lef/fakeram7_256x32.lef}
set liberty_slow {$slow}
set liberty_fast {$fast}
set sdc_func $here/func.sdc
set sdc_shift $here/shift.sdc
set sdc_capture $here/capture.sdc
set out_dir $work/out
set chains 2
set scan_clock core_clk
set capture_order {core_clk mem_clk cfg_clk}
set held {mode_sel 1}
S

# bad inputs
sed 's/^set chains 2$/set chains 2\nset colour blue/' "$work/good.settings" > "$work/unknown_key.settings"
grep -v 'mem_clk' "$here/capture.sdc" > "$work/capture_no_mem.sdc"
grep -v 'mem_clk' "$here/func.sdc" | sed 's/-group {core_clk}/-group {core_clk}/' > "$work/func_no_mem.sdc"
first=$(grep -m1 -o 'NAND2xp5_ASAP7_75t_R [^ ]*' "$block/tpidev_placed.v" | cut -d' ' -f2)
sed "0,/NAND2xp5_ASAP7_75t_R $first/s//NOR2xp33_ASAP7_75t_R $first/" "$block/tpidev_placed.v" > "$work/changed.v"
zcat $lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz | sed '0,/function : "(!A \* !B)";/s//function : "(!A * * !B)";/' > "$work/broken_simple.lib"
broken_slow=$(echo "$slow" | sed "s|$lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz|$work/broken_simple.lib|")
printf 'VERSION 5.8 ;\nDESIGN tpidev ;\nSCANCHAINS 1 ;\n- chain0_seg0\n  + START PIN scan_in[0]\n  + FLOATING no_such_flop ( IN SI ) ( OUT QN )\n  + STOP PIN scan_out[0] ;\nEND SCANCHAINS\nEND DESIGN\n' > "$work/bad.scandef"

failed=0
run() {
  name=$1; expect=$2; shift 2
  line=$(CASE=$name EXPECT="$expect" SETTINGS=$work/good.settings TPI_HOME=$root/tpi "$@" \
    openroad -exit -no_init -no_splash "$here/check_case.tcl" 2>&1 | grep -E '^(PASS|FAIL) ')
  [ -n "$line" ] || line="FAIL $name: no result line"
  echo "$line"
  case "$line" in PASS*) ;; *) failed=1 ;; esac
}
run good_input_passes "" env
run unknown_key "colour" env SETTINGS=$work/unknown_key.settings
run missing_file "nothing.odb" env OVERRIDES="odb $work/nothing.odb"
run netlist_differs "$first" env OVERRIDES="verilog $work/changed.v"
run too_many_chains "148 scan flops 149 chains" env OVERRIDES="chains 149"
run missing_scan_port "scan_in[2]" env OVERRIDES="chains 3"
run clock_missing_in_mode "mem_clk capture" env OVERRIDES="sdc_capture $work/capture_no_mem.sdc"
run unclocked_register "unclocked" env OVERRIDES="sdc_func $work/func_no_mem.sdc"
run broken_function "cannot parse function pin" env OVERRIDES="liberty_slow {$broken_slow}"
run scandef_mismatch "chain0_seg0 no_such_flop" env OVERRIDES="scandef $work/bad.scandef"
exit $failed

#!/bin/sh
# the development block at scale, for run-time measurements of selection
set -e
here=$(cd "$(dirname "$0")" && pwd)
out=${1:-$here/../../../../build/tpisel/scale}
mkdir -p "$out"
out=$(cd "$out" && pwd)
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
for f in SIMPLE AO OA INVBUF; do
  zcat $lib/asap7sc7p5t_${f}_RVT_SS_nldm_*.lib.gz > "$out/${f}_ss.lib"
done
cp $lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib "$out/SEQ_ss.lib"
cat > "$out/synth.ys" <<YS
read_liberty -lib $out/SEQ_ss.lib
read_verilog $here/scale.v
chparam -set LANES ${LANES:-40} tpiscale
synth -flatten -top tpiscale
dfflibmap -liberty $out/SEQ_ss.lib -dont_use *x4* -dont_use *ASRH*
abc -liberty $out/SIMPLE_ss.lib -liberty $out/AO_ss.lib -liberty $out/OA_ss.lib -liberty $out/INVBUF_ss.lib -dont_use *x1p* -dont_use *xp33*
hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
opt_clean -purge

setundef -zero
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
YS
yosys -q -s "$out/synth.ys" > "$out/synth.log"
sed -i 's/^module tpiscale(/module tpidev(/' "$out/synth.v"
tclsh "$here/scanify.tcl" "$out/synth.v" "$out/tpidev.v" 4
sed -i 's/^module tpidev(/module tpiscale(/' "$out/tpidev.v"
TPIDEV_OUT="$out" TPIDEV_TOP=tpiscale TPIDEV_SIZE=${SIZE:-200} openroad -exit -no_init -threads 4 "$here/place.tcl" > "$out/place.log" 2>&1 || { tail -20 "$out/place.log"; exit 1; }

# env: PLATFORM VERILOG ODB VERILOG_OUT LAYOUT (spread or compact) FLAVOURS (R, L, SL)
set platform $env(PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $env(FLAVOURS) { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
foreach group {SIMPLE INVBUF} {
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_2*.lib.gz]
}
read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_2*.lib]
read_verilog $env(VERILOG)
link_design sizing

set compact [expr {$env(LAYOUT) eq "compact"}]
set die [expr {$compact ? 44.0 : 70.0}]
initialize_floorplan -die_area [list 0 0 $die $die] -core_area [list 2 2 [expr {$die - 2}] [expr {$die - 2}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Each cluster starts at random spots in a 12 um box of its own and the
# detailed placer legalises it. Spread, the sites of one TP-FF lie about
# 50 um apart and its control nets are long; compact, the boxes touch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set low 4.0
set middle [expr {($die - 12.0) / 2}]
set high [expr {$die - 16.0}]
set boxes [dict create \
  k0 [list $low $low] k1 [list $high $low] k2 [list $low $high] k3 [list $high $high] \
  k4 [list $low $middle] k5 [list $high $middle] o0 [list $middle $low] o1 [list $middle $high] \
  b [list $middle $middle]]
expr {srand(7)}
foreach inst [$block getInsts] {
  set prefix [lindex [split [$inst getName] _] 0]
  if {![dict exists $boxes $prefix]} { error "no box for [$inst getName]" }
  lassign [dict get $boxes $prefix] x y
  $inst setLocation [expr {int(($x + 12.0 * rand()) * $dbu)}] [expr {int(($y + 12.0 * rand()) * $dbu)}]
  $inst setPlacementStatus PLACED
}
# scan outputs at the bottom edge, so that a scan-out buffer that follows
# its tail upwards carries a longer wire
for {set i 0} {$i < 4} {incr i} {
  place_pin -pin_name "scan_out\[$i\]" -layer M5 -location [list [expr {10.0 + 8.0 * $i}] 0.5] -pin_size {0.072 0.8}
}
place_pins -hor_layers M4 -ver_layers M5
detailed_placement
check_placement -verbose

write_db $env(ODB)
write_verilog $env(VERILOG_OUT)

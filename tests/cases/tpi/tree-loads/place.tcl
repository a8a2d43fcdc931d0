# env: PLATFORM VERILOG ODB
set platform $env(PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach group {SIMPLE INVBUF AO OA} {
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_2*.lib.gz]
}
read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_2*.lib]
read_verilog $env(VERILOG)
link_design trees

set die 56
initialize_floorplan -die_area [list 0 0 $die $die] -core_area [list 2 2 [expr {$die - 2}] [expr {$die - 2}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# clusters in 14 um boxes at the corners, the complement inverter in the middle
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set boxes [dict create k0 {4 4} k1 {38 4} k2 {4 38} k3 {38 38} x {21 21}]
expr {srand(7)}
foreach inst [$block getInsts] {
  set prefix [lindex [split [$inst getName] _] 0]
  if {![dict exists $boxes $prefix]} { error "no box for [$inst getName]" }
  lassign [dict get $boxes $prefix] x y
  $inst setLocation [expr {int(($x + 14.0 * rand()) * $dbu)}] [expr {int(($y + 14.0 * rand()) * $dbu)}]
  $inst setPlacementStatus PLACED
}
place_pins -hor_layers M4 -ver_layers M5
detailed_placement

# test-control trees
# As in the stock flow's resize step, the two nets are timed as ordinary
# nets, each port gets a buffer, and repair_design splits the rest by fanout.
create_clock -name clk_a -period 500 [get_ports clk_a]
create_clock -name clk_b -period 700 [get_ports clk_b]
source $platform/setRC.tcl
foreach port {scan_en test_mode} {
  set net [[$block findBTerm $port] getNet]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}
set_max_fanout 16 [current_design]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

write_db $env(ODB)

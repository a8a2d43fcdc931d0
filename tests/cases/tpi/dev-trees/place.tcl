# env: PLATFORM VERILOG TOP ODB
set platform $env(PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach group {SIMPLE INVBUF AO OA} {
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_2*.lib.gz]
}
read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_2*.lib]
read_verilog $env(VERILOG)
link_design $env(TOP)

set die 70
initialize_floorplan -die_area [list 0 0 $die $die] -core_area [list 2 2 [expr {$die - 2}] [expr {$die - 2}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Each cluster goes into a 12 um box at a corner or an edge, and every tree
# driver to a fixed spot: the roots in the middle, a branch in each quadrant
# and the inverter pair above the middle. The detailed placer legalises them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set low 4.0
set middle [expr {($die - 12.0) / 2}]
set high [expr {$die - 16.0}]
set boxes [dict create \
  k0 [list $low $low] k1 [list $high $low] k2 [list $low $high] k3 [list $high $high] \
  k4 [list $low $middle] k5 [list $high $middle] o0 [list $middle $low] o1 [list $middle $high] \
  x [list $middle $middle] tm [list $middle $middle]]
set spots [dict create \
  se_root {33 33} tm_root {36 36} se_i0 {33 42} se_i1 {36 42} \
  se_b0 {20 20} se_b1 {50 20} se_b2 {20 50} se_b3 {50 50} \
  tm_b0 {22 22} tm_b1 {48 22} tm_b2 {22 48} tm_b3 {48 48}]
expr {srand(11)}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $spots $name]} {
    lassign [dict get $spots $name] x y
  } elseif {[regexp {^tm_use([0-3])$} $name -> j]} {
    lassign [dict get $boxes k$j] x y
    set x [expr {$x + 6.0}]
    set y [expr {$y + 6.0}]
  } else {
    set prefix [lindex [split $name _] 0]
    if {![dict exists $boxes $prefix]} { regsub {[0-9]+$} $prefix {} prefix }
    if {![dict exists $boxes $prefix]} { error "no box for $name" }
    lassign [dict get $boxes $prefix] x y
    set x [expr {$x + 12.0 * rand()}]
    set y [expr {$y + 12.0 * rand()}]
  }
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
}
place_pins -hor_layers M4 -ver_layers M5
detailed_placement
check_placement -verbose

write_db $env(ODB)

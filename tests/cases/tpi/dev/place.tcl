set out $::env(TPIDEV_OUT)
set p $::env(FLOW_HOME)/platforms/asap7
read_lef $p/lef/asap7_tech_1x_201209.lef
read_lef $p/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $p/lef/fakeram7_256x32.lef
foreach f [glob $out/*_ss.lib] { read_liberty $f }
read_liberty $p/lib/NLDM/fakeram7_256x32.lib
read_verilog $out/tpidev.v
set top [expr {[info exists ::env(TPIDEV_TOP)] ? $::env(TPIDEV_TOP) : "tpidev"}]
set size [expr {[info exists ::env(TPIDEV_SIZE)] ? $::env(TPIDEV_SIZE) : 60}]
link_design $top
initialize_floorplan -die_area [list 0 0 $size $size] -core_area [list 2 2 [expr {$size - 2}] [expr {$size - 2}]] -site asap7sc7p5t
source $p/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
set ram [[ord::get_db_block] findInst u_ram]
if {$ram ne "NULL"} {
  $ram setLocation [ord::microns_to_dbu 4] [ord::microns_to_dbu 4]
  $ram setPlacementStatus FIRM
}
cut_rows
global_placement -density 0.5
detailed_placement
set block [ord::get_db_block]
# the second synchroniser stage is kept as it is
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} { continue }
  set data [[$inst findITerm D] getNet]
  if {$data ne "NULL" && [$data getName] eq "sync1"} { $inst setDoNotTouch 1 }
}
write_db $out/tpidev.odb
write_verilog $out/tpidev_placed.v

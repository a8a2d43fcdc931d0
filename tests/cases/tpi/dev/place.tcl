set out $::env(TPIDEV_OUT)
set p $::env(FLOW_HOME)/platforms/asap7
read_lef $p/lef/asap7_tech_1x_201209.lef
read_lef $p/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $p/lef/fakeram7_256x32.lef
foreach f [glob $out/*_ss.lib] { read_liberty $f }
read_liberty $p/lib/NLDM/fakeram7_256x32.lib
read_verilog $out/tpidev.v
link_design tpidev
initialize_floorplan -die_area {0 0 60 60} -core_area {2 2 58 58} -site asap7sc7p5t
source $p/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
set ram [[ord::get_db_block] findInst u_ram]
$ram setLocation [ord::microns_to_dbu 4] [ord::microns_to_dbu 4]
$ram setPlacementStatus FIRM
cut_rows
global_placement -density 0.5
detailed_placement
set block [ord::get_db_block]
foreach inst [$block getInsts] { if {[string match "*sync1*" [$inst getName]] && [string match "SDF*" [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 } }
write_db $out/tpidev.odb
write_verilog $out/tpidev_placed.v

# usage: openroad -exit -no_init place.tcl  (env: NETLIST TOP ODB UTIL)
set platform $env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach lib [glob $platform/lib/NLDM/*RVT_SS*.lib*] {
  if {[string match *SRAM* $lib] || [string match *FAKE* $lib]} { continue }
  read_liberty $lib
}
read_verilog $env(NETLIST)
link_design $env(TOP)

initialize_floorplan -utilization $env(UTIL) -aspect_ratio 1 -core_space 2 \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R

# one dont_touch net and one dont_touch cell in the logic
set inverters [get_cells -filter "ref_name == INVx1_ASAP7_75t_R"]
set_dont_touch [get_nets -of_objects [get_pins -of_objects [lindex $inverters 0] -filter "direction == output"]]
set_dont_touch [lindex [get_cells -filter "ref_name == NAND2xp5_ASAP7_75t_R"] 0]
global_placement -skip_io -density 0.7
place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.7
detailed_placement
check_placement
write_db $env(ODB)
write_verilog $env(NETLIST_OUT)

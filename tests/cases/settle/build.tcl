# env: FLOW_HOME, ODB
set platform $env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach group {SIMPLE INVBUF} {
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_2*.lib.gz]
}
read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_2*.lib]
read_verilog [file join [file dirname [info script]] block.v]
link_design block

# floorplan and placement
initialize_floorplan -utilization 20 -aspect_ratio 1 -core_space 2 -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
global_placement -skip_io -density 0.4
detailed_placement

# clock tree
foreach clock {core_clk mem_clk cfg_clk} {
  create_clock -name $clock -period 24000 [get_ports $clock]
}
source $platform/setRC.tcl
clock_tree_synthesis -buf_list BUFx4_ASAP7_75t_R -root_buf BUFx4_ASAP7_75t_R
detailed_placement
check_placement

write_db $env(ODB)

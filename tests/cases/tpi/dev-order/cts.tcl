# usage: openroad -exit -no_init cts.tcl  (env: ODB SDC ODB_OUT NETLIST_OUT)
set platform $env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach lib [glob $platform/lib/NLDM/*RVT_SS*.lib*] {
  if {[string match *SRAM* $lib] || [string match *FAKE* $lib]} { continue }
  read_liberty $lib
}
read_db $env(ODB)
read_sdc $env(SDC)
source $platform/setRC.tcl

# small clusters, so that every clock has several leaves to order
clock_tree_synthesis -buf_list BUFx4_ASAP7_75t_R -root_buf BUFx4_ASAP7_75t_R \
  -sink_clustering_enable -sink_clustering_size 5 -sink_clustering_max_diameter 20
detailed_placement
check_placement

write_db $env(ODB_OUT)
write_verilog $env(NETLIST_OUT)

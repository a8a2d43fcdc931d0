# usage: openroad -exit -no_init route.tcl  (env: ODB SDC ODB_OUT NETLIST_OUT DRC)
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

# layers and adjustment as the platform sets them at floorplan
set env(MIN_ROUTING_LAYER) M2
set env(MIN_CLK_ROUTING_LAYER) M4
set env(MAX_ROUTING_LAYER) M7
source $platform/fastroute.tcl

pin_access
global_route -congestion_iterations 30 -allow_congestion
detailed_route -output_drc $env(DRC) -verbose 1
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R}
check_placement

write_db $env(ODB_OUT)
write_verilog $env(NETLIST_OUT)

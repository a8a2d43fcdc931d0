# env: PLATFORM ODB SDC ODB_OUT VERILOG_OUT
set platform $env(PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach group {SIMPLE INVBUF} {
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_2*.lib.gz]
}
read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_2*.lib]
read_db $env(ODB)
read_sdc $env(SDC)
source $platform/setRC.tcl

# small clusters, so that each clock has several leaves
clock_tree_synthesis -buf_list BUFx4_ASAP7_75t_R -root_buf BUFx4_ASAP7_75t_R \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 15
detailed_placement
check_placement

write_db $env(ODB_OUT)
write_verilog $env(VERILOG_OUT)

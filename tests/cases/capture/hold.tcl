# hold slack of the two capture flops under one SDC, one line each
set lib $::env(PLATFORM_DIR)/lib/NLDM
read_liberty $lib/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib
read_liberty $lib/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
read_verilog [file join [file dirname [info script]] protocol.v]
link_design protocol
read_sdc $::env(CAPTURE_SDC)
foreach pin {capture_b/D capture_a/D} {
  set path [find_timing_paths -to [get_pins $pin] -path_delay min]
  if {$path eq ""} {
    puts "slack $pin none"
  } else {
    puts [format "slack %s %.1f %s" $pin [get_property $path slack] [get_full_name [get_property $path startpoint]]]
  }
}

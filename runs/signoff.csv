name,figure,value
vu,cell_area_um2,7138.63
vu,core_area_um2,15305.2
vu,die_area_um2,16344.1
vu,excepted_endpoints,20059
vu,exceptions,19
vu,hold_slack_ns,-0.054268
vu,max_delays_ns,1.5
vu,period_ns,1.5
vu,power_mw,16.0494
vu,setup_slack_ns,-3.23995
vu,synth_cells,44373
vu,timed_endpoints,40748
vu,wire_length_um,465661

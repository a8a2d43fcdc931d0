include = "signoff/vu_reduced.limits.toml"
name = "vu_reduced"
design = "signoff/vu_reduced.json"
# mem_clk is core_clk divided by two outside the block and rises with it
related_clocks = [["core_clk", "mem_clk"]]

[vars]
run = "build/flow/vu-reduced/results/asap7/vu_reduced/base"

[files]
synth = "$run/1_2_yosys.v"
odb = "$run/6_final.odb"
gds = "$run/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/vu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/vu_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/vu_capture.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tests/cases/vu/sim/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan replacement and the chains are added in the flow after synthesis"

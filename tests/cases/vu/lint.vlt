`verilator_config
// scan chains are stitched in the flow, so scan_in has no load in the RTL
lint_off -rule UNUSEDSIGNAL -file "*rtl/vu.sv" -match "*'scan_in'*"
// the scoreboard reads only the index fields of an instruction
lint_off -rule UNUSEDSIGNAL -file "*rtl/vu_core.sv" -match "*'consumer'*"
// opcode list is shared with the bench
lint_off -rule UNUSEDPARAM -file "*rtl/vu_pkg.sv" -match "*OP_*"
// cell models of one library share a file
lint_off -rule DECLFILENAME -file "*sim/asap7_cells.sv"

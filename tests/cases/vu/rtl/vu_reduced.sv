module vu_reduced
  import vu_pkg::*;
#(
  parameter int LANES = 2,
  parameter int NCHAINS = 4
) (
  input  logic                       core_clk,
  input  logic                       mem_clk,
  input  logic                       cfg_clk,
  input  logic                       rst_core,
  input  logic                       rst_mem,
  input  logic                       rst_cfg,

  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [NCHAINS-1:0]         scan_in,
  output logic [NCHAINS-1:0]         scan_out,

  input  logic                       in_valid,
  output logic                       in_ready,
  input  logic [4:0]                 in_op,
  input  logic [RIDX-1:0]            in_vd,
  input  logic [RIDX-1:0]            in_vs1,
  input  logic [RIDX-1:0]            in_vs2,
  input  logic [MIDX-1:0]            in_vm,
  input  logic                       in_masked,
  input  logic                       in_scalar_en,
  input  logic [EW-1:0]              in_scalar,
  input  logic [7:0]                 in_tag,

  output logic                       out_valid,
  input  logic                       out_ready,
  output logic [7:0]                 out_tag,
  output logic [EW-1:0]              out_data,
  output logic [$clog2(LANES)-1:0]   out_index,
  output logic                       core_idle,

  input  logic                       mp_valid,
  output logic                       mp_ready,
  input  logic                       mp_write,
  input  logic [RIDX-1:0]            mp_reg,
  input  logic [LANES-1:0]           mp_wmask,
  input  logic [LANES*EW-1:0]        mp_wdata,
  output logic                       mp_rvalid,
  output logic [LANES*EW-1:0]        mp_rdata,

  input  logic                       cfg_valid,
  output logic                       cfg_ready,
  input  logic                       cfg_write,
  input  logic [5:0]                 cfg_addr,
  input  logic [EW-1:0]              cfg_wdata,
  output logic                       cfg_rvalid,
  output logic [EW-1:0]              cfg_rdata
);

  vu #(.LANES(LANES), .KEYS(2), .BOUNDS(2), .WBD(2), .NCHAINS(NCHAINS)) u_vu (.*);

endmodule

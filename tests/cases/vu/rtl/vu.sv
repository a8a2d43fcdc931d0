module vu
  import vu_pkg::*;
#(
  parameter int LANES = 12,
  parameter int KEYS = 6,
  parameter int BOUNDS = 6,
  parameter int WBD = 4,
  parameter int NCHAINS = 32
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

  // chains are stitched in the flow
  assign scan_out = '0;

  instr_t in_instr;

  assign in_instr = '{op: in_op, vd: in_vd, vs1: in_vs1, vs2: in_vs2, vm: in_vm, masked: in_masked,
                      scalar_en: in_scalar_en, scalar: in_scalar, tag: in_tag};

  logic bank_req, bank_write, bank_ack, bank_busy;
  logic [RIDX-1:0] bank_register;
  logic [LANES-1:0] bank_wmask;
  logic [LANES-1:0][EW-1:0] bank_wdata, bank_rdata, port_wdata, port_rdata;
  logic [EW-1:0] scramble_key;

  logic cfg_req, cfg_status, core_ack;
  logic [1:0] cfg_status_addr;
  logic [KEYS-1:0][EW-1:0] cfg_keys;
  logic [BOUNDS-1:0][EW-1:0] cfg_bounds;
  logic [EW-1:0] cfg_scramble, snapshot;

  assign port_wdata = mp_wdata;
  assign mp_rdata = port_rdata;

  vu_core #(.LANES(LANES), .KEYS(KEYS), .BOUNDS(BOUNDS), .WBD(WBD)) u_core (
    .core_clk, .rst_core, .scan_en,
    .in_valid, .in_ready, .in_instr,
    .out_valid, .out_ready, .out_tag, .out_data, .out_index, .core_idle,
    .bank_req, .bank_write, .bank_register, .bank_wmask, .bank_wdata, .bank_ack, .bank_busy, .bank_rdata,
    .cfg_req, .cfg_status, .cfg_status_addr, .cfg_keys, .cfg_bounds, .cfg_scramble,
    .core_ack, .snapshot, .scramble_key
  );

  vu_mem #(.LANES(LANES)) u_mem (
    .mem_clk, .rst_mem, .test_mode, .scan_en,
    .bank_req, .bank_write, .bank_register, .bank_wmask, .bank_wdata, .bank_ack, .bank_busy, .bank_rdata,
    .scramble_key,
    .mp_valid, .mp_ready, .mp_write, .mp_reg, .mp_wmask, .mp_wdata(port_wdata), .mp_rvalid, .mp_rdata(port_rdata)
  );

  vu_cfg #(.LANES(LANES), .KEYS(KEYS), .BOUNDS(BOUNDS), .WBD(WBD)) u_cfg (
    .cfg_clk, .rst_cfg, .scan_en,
    .cfg_valid, .cfg_ready, .cfg_write, .cfg_addr, .cfg_wdata, .cfg_rvalid, .cfg_rdata,
    .cfg_req, .cfg_status, .cfg_status_addr, .keys(cfg_keys), .bounds(cfg_bounds), .scramble(cfg_scramble),
    .core_ack, .snapshot
  );

endmodule

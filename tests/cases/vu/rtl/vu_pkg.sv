package vu_pkg;

  localparam int EW = 32;
  localparam int RIDX = 8;
  localparam int NMASK = 8;
  localparam int MIDX = 3;

  typedef struct packed {
    logic [4:0]      op;
    logic [RIDX-1:0] vd;
    logic [RIDX-1:0] vs1;
    logic [RIDX-1:0] vs2;
    logic [MIDX-1:0] vm;
    logic            masked;
    logic            scalar_en;
    logic [EW-1:0]   scalar;
    logic [7:0]      tag;
  } instr_t;

  // vector results
  localparam logic [4:0] OP_VADD   = 5'd0;
  localparam logic [4:0] OP_VSUB   = 5'd1;
  localparam logic [4:0] OP_VAND   = 5'd2;
  localparam logic [4:0] OP_VOR    = 5'd3;
  localparam logic [4:0] OP_VXOR   = 5'd4;
  localparam logic [4:0] OP_VMIN   = 5'd5;
  localparam logic [4:0] OP_VMAX   = 5'd6;
  localparam logic [4:0] OP_VMINU  = 5'd7;
  localparam logic [4:0] OP_VMAXU  = 5'd8;
  localparam logic [4:0] OP_VMERGE = 5'd9;
  localparam logic [4:0] OP_VKEY   = 5'd10;
  localparam logic [4:0] OP_VBKT   = 5'd11;

  // mask results
  localparam logic [4:0] OP_MSEQ   = 5'd12;
  localparam logic [4:0] OP_MSNE   = 5'd13;
  localparam logic [4:0] OP_MSLT   = 5'd14;
  localparam logic [4:0] OP_MSLTU  = 5'd15;
  localparam logic [4:0] OP_MSLE   = 5'd16;
  localparam logic [4:0] OP_MSLEU  = 5'd17;
  localparam logic [4:0] OP_MKEY   = 5'd18;
  localparam logic [4:0] OP_MAND   = 5'd19;
  localparam logic [4:0] OP_MOR    = 5'd20;
  localparam logic [4:0] OP_MXOR   = 5'd21;
  localparam logic [4:0] OP_MANDN  = 5'd22;

  // scalar results
  localparam logic [4:0] OP_RMIN   = 5'd23;
  localparam logic [4:0] OP_RMAX   = 5'd24;
  localparam logic [4:0] OP_RMINU  = 5'd25;
  localparam logic [4:0] OP_RMAXU  = 5'd26;
  localparam logic [4:0] OP_MPOP   = 5'd27;
  localparam logic [4:0] OP_MFIRST = 5'd28;

  function automatic logic writes_vector(input logic [4:0] op);
    return op <= OP_VBKT;
  endfunction

  function automatic logic writes_mask(input logic [4:0] op);
    return op >= OP_MSEQ && op <= OP_MANDN;
  endfunction

  function automatic logic writes_scalar(input logic [4:0] op);
    return op >= OP_RMIN && op <= OP_MFIRST;
  endfunction

  function automatic logic reads_a(input logic [4:0] op);
    return op <= OP_MKEY || (op >= OP_RMIN && op <= OP_RMAXU);
  endfunction

  function automatic logic reads_b(input logic [4:0] op, input logic scalar_en);
    return !scalar_en && (op <= OP_VMERGE || (op >= OP_MSEQ && op <= OP_MSLEU));
  endfunction

  function automatic logic reads_mask1(input logic [4:0] op);
    return (op >= OP_MAND && op <= OP_MANDN) || op == OP_MPOP || op == OP_MFIRST;
  endfunction

  function automatic logic reads_mask2(input logic [4:0] op);
    return op >= OP_MAND && op <= OP_MANDN;
  endfunction

  // bank row of a register in one lane
  function automatic logic [RIDX-1:0] bank_row(input logic [RIDX-1:0] register, input logic [7:0] key,
                                               input int lane);
    logic [7:0] salt;
    salt = 8'(lane * 37 + 11);
    return register ^ key ^ salt;
  endfunction

  // scrambling word of a bank row in one lane
  function automatic logic [EW-1:0] keystream(input logic [RIDX-1:0] row, input logic [31:0] key,
                                              input int lane);
    logic [7:0] salt;
    salt = 8'(lane * 37 + 11);
    return key ^ {row, ~row, row[3:0], row[7:4], row ^ salt};
  endfunction

endpackage

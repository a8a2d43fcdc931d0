module vu_core
  import vu_pkg::*;
#(
  parameter int LANES = 12,
  parameter int KEYS = 6,
  parameter int BOUNDS = 6,
  parameter int WBD = 4
) (
  input  logic                      core_clk,
  input  logic                      rst_core,
  input  logic                      scan_en,

  input  logic                      in_valid,
  output logic                      in_ready,
  input  instr_t                    in_instr,

  output logic                      out_valid,
  input  logic                      out_ready,
  output logic [7:0]                out_tag,
  output logic [EW-1:0]             out_data,
  output logic [$clog2(LANES)-1:0]  out_index,
  output logic                      core_idle,

  output logic                      bank_req,
  output logic                      bank_write,
  output logic [RIDX-1:0]           bank_register,
  output logic [LANES-1:0]          bank_wmask,
  output logic [LANES-1:0][EW-1:0]  bank_wdata,
  input  logic                      bank_ack,
  input  logic                      bank_busy,
  input  logic [LANES-1:0][EW-1:0]  bank_rdata,

  input  logic                      cfg_req,
  input  logic                      cfg_status,
  input  logic [1:0]                cfg_status_addr,
  input  logic [KEYS-1:0][EW-1:0]   cfg_keys,
  input  logic [BOUNDS-1:0][EW-1:0] cfg_bounds,
  input  logic [EW-1:0]             cfg_scramble,
  output logic                      core_ack,
  output logic [EW-1:0]             snapshot,
  output logic [EW-1:0]             scramble_key
);

  localparam int LIDX = $clog2(LANES);
  localparam int IQD = 2;
  localparam int WIDX = $clog2(WBD + 1);
  localparam logic [1:0] KIND_A = 2'd0;
  localparam logic [1:0] KIND_B = 2'd1;
  localparam logic [1:0] KIND_DRAIN = 2'd2;

  // instruction queue
  instr_t iq [IQD];
  logic [1:0] iq_count;
  instr_t head;
  logic push, pop;

  assign head = iq[0];
  assign in_ready = !rst_core && iq_count < 2'(IQD);
  assign push = in_valid && in_ready;

  always_ff @(posedge core_clk) begin
    if (rst_core) iq_count <= '0;
    else iq_count <= iq_count + push - pop;
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < IQD; i++) begin
      if (pop && i + 1 < IQD) iq[i] <= iq[i+1];
      if (push && int'(iq_count) - int'(pop) == i) iq[i] <= in_instr;
    end
  end

  // pipeline stage registers
  logic f_valid, f_need_a, f_need_b;
  instr_t f;
  logic x_valid;
  logic [4:0] x_op;
  logic [RIDX-1:0] x_vd;
  logic [7:0] x_tag;
  logic w_valid;
  logic [4:0] w_op;
  logic [RIDX-1:0] w_vd;
  logic [7:0] w_tag;
  logic [LANES-1:0] w_lmask;
  logic [LANES-1:0][EW-1:0] w_vector;
  logic [LANES-1:0] w_mask;
  logic [EW-1:0] w_scalar;
  logic [LIDX-1:0] w_index;

  logic f_to_x, x_to_w, w_retire, stall_hazard;
  logic [WIDX-1:0] wb_count;

  // scoreboard
  function automatic logic conflict(input instr_t consumer, input logic valid, input logic [4:0] op,
                                    input logic [RIDX-1:0] destination);
    logic hit;
    hit = 1'b0;
    if (valid && writes_vector(op)) begin
      if (reads_a(consumer.op) && consumer.vs1 == destination) hit = 1'b1;
      if (reads_b(consumer.op, consumer.scalar_en) && consumer.vs2 == destination) hit = 1'b1;
    end
    if (valid && writes_mask(op)) begin
      if (consumer.masked && consumer.vm == destination[MIDX-1:0]) hit = 1'b1;
      if (reads_mask1(consumer.op) && consumer.vs1[MIDX-1:0] == destination[MIDX-1:0]) hit = 1'b1;
      if (reads_mask2(consumer.op) && consumer.vs2[MIDX-1:0] == destination[MIDX-1:0]) hit = 1'b1;
    end
    return hit;
  endfunction

  logic hazard;
  assign hazard = conflict(head, f_valid, f.op, f.vd) || conflict(head, x_valid, x_op, x_vd) ||
                  conflict(head, w_valid, w_op, w_vd);
  assign pop = iq_count != 0 && !hazard && (!f_valid || f_to_x);
  assign stall_hazard = iq_count != 0 && hazard && (!f_valid || f_to_x);

  // bank channel, one request at a time under a four-phase handshake
  logic [1:0] kind;
  logic ack_event, channel_idle;
  logic [WBD-1:0][RIDX-1:0] wb_register;
  logic [WBD-1:0][LANES-1:0] wb_lmask;
  logic [WBD-1:0][LANES-1:0][EW-1:0] wb_data;

  assign ack_event = bank_req && bank_ack;
  assign channel_idle = !bank_req && !bank_ack && !bank_busy;
  assign bank_wmask = wb_lmask[0];
  assign bank_wdata = wb_data[0];

  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      bank_req <= 1'b0;
      bank_write <= 1'b0;
      kind <= KIND_A;
    end else if (ack_event) begin
      bank_req <= 1'b0;
    end else if (channel_idle) begin
      if (f_valid && f_need_a) begin
        bank_req <= 1'b1;
        bank_write <= 1'b0;
        kind <= KIND_A;
        bank_register <= f.vs1;
      end else if (f_valid && f_need_b) begin
        bank_req <= 1'b1;
        bank_write <= 1'b0;
        kind <= KIND_B;
        bank_register <= f.vs2;
      end else if (wb_count != 0) begin
        bank_req <= 1'b1;
        bank_write <= 1'b1;
        kind <= KIND_DRAIN;
        bank_register <= wb_register[0];
      end
    end
  end

  // read bypass from the write buffer, youngest entry per lane
  logic [LANES-1:0][EW-1:0] merged;
  logic bypassed;

  always_comb begin
    merged = bank_rdata;
    bypassed = 1'b0;
    for (int e = 0; e < WBD; e++)
      for (int l = 0; l < LANES; l++)
        if (WIDX'(e) < wb_count && wb_register[e] == bank_register && wb_lmask[e][l]) begin
          merged[l] = wb_data[e][l];
          bypassed = 1'b1;
        end
  end

  // fetch stage
  logic load_a, load_b, clock_a, clock_b;
  logic [LANES-1:0][EW-1:0] a_fetch, b_fetch;

  assign load_a = ack_event && kind == KIND_A;
  assign load_b = ack_event && kind == KIND_B;

  ICGx1_ASAP7_75t_R u_icg_fetch_a (.CLK(core_clk), .ENA(load_a), .SE(scan_en), .GCLK(clock_a));
  ICGx1_ASAP7_75t_R u_icg_fetch_b (.CLK(core_clk), .ENA(load_b), .SE(scan_en), .GCLK(clock_b));

  always_ff @(posedge clock_a) a_fetch <= merged;
  always_ff @(posedge clock_b) b_fetch <= merged;

  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      f_valid <= 1'b0;
      f_need_a <= 1'b0;
      f_need_b <= 1'b0;
    end else if (pop) begin
      f_valid <= 1'b1;
      f <= head;
      f_need_a <= reads_a(head.op);
      f_need_b <= reads_b(head.op, head.scalar_en);
    end else begin
      if (f_to_x) f_valid <= 1'b0;
      if (load_a) f_need_a <= 1'b0;
      if (load_b) f_need_b <= 1'b0;
    end
  end

  // predicates and mask operands
  logic [LANES-1:0] mask_file [NMASK];
  logic [LANES-1:0] predicate_half;

  // half-cycle predicate read, so the mask file read overlaps the fetch
  always_ff @(negedge core_clk)
    predicate_half <= f.masked ? mask_file[f.vm] : '1;

  assign f_to_x = f_valid && !f_need_a && !f_need_b && (!x_valid || x_to_w);

  // execute stage
  logic clock_x;
  logic [LANES-1:0][EW-1:0] a_exec, b_exec;
  logic [LANES-1:0] p_exec, m1_exec, m2_exec;

  ICGx1_ASAP7_75t_R u_icg_execute (.CLK(core_clk), .ENA(f_to_x), .SE(scan_en), .GCLK(clock_x));

  always_ff @(posedge clock_x) begin
    a_exec <= a_fetch;
    b_exec <= f.scalar_en ? {LANES{f.scalar}} : b_fetch;
  end

  always_ff @(posedge core_clk) begin
    if (rst_core) x_valid <= 1'b0;
    else if (f_to_x) x_valid <= 1'b1;
    else if (x_to_w) x_valid <= 1'b0;

    if (f_to_x) begin
      x_op <= f.op;
      x_vd <= f.vd;
      x_tag <= f.tag;
      p_exec <= predicate_half;
      m1_exec <= mask_file[f.vs1[MIDX-1:0]];
      m2_exec <= mask_file[f.vs2[MIDX-1:0]];
    end
  end

  logic [KEYS-1:0][EW-1:0] keys;
  logic [BOUNDS-1:0][EW-1:0] bounds;
  logic [LANES-1:0][EW-1:0] x_vector;
  logic [LANES-1:0] lane_mask, x_mask;
  logic [EW-1:0] reduce_value, x_scalar;
  logic [LIDX-1:0] reduce_index, x_index;

  for (genvar l = 0; l < LANES; l++) begin : lane
    vu_lane #(.KEYS(KEYS), .BOUNDS(BOUNDS)) u_lane (
      .op(x_op), .a(a_exec[l]), .b(b_exec[l]), .select_a(p_exec[l]), .keys(keys), .bounds(bounds),
      .vector_result(x_vector[l]), .mask_result(lane_mask[l])
    );
  end

  vu_reduce #(.LANES(LANES)) u_reduce (
    .op(x_op), .a(a_exec), .active(p_exec), .value(reduce_value), .index(reduce_index)
  );

  always_comb begin
    case (x_op)
      OP_MAND:  x_mask = m1_exec & m2_exec;
      OP_MOR:   x_mask = m1_exec | m2_exec;
      OP_MXOR:  x_mask = m1_exec ^ m2_exec;
      OP_MANDN: x_mask = m1_exec & ~m2_exec;
      default:  x_mask = lane_mask;
    endcase
    x_mask = x_mask & p_exec;
  end

  // population count and find-first of a predicated mask
  logic [LANES-1:0] selected;
  logic [EW-1:0] population, first;

  always_comb begin
    selected = m1_exec & p_exec;
    population = '0;
    first = '1;
    for (int l = LANES - 1; l >= 0; l--) begin
      population = population + EW'(selected[l]);
      if (selected[l]) first = EW'(l);
    end
  end

  always_comb begin
    x_index = '0;
    case (x_op)
      OP_MPOP:   x_scalar = population;
      OP_MFIRST: x_scalar = first;
      default: begin
        x_scalar = reduce_value;
        x_index = reduce_index;
      end
    endcase
  end

  // result stage
  assign x_to_w = x_valid && (!w_valid || w_retire);

  always_comb begin
    w_retire = w_valid;
    if (writes_vector(w_op)) w_retire = w_valid && wb_count < WIDX'(WBD);
    if (writes_scalar(w_op)) w_retire = w_valid && out_ready;
  end

  always_ff @(posedge core_clk) begin
    if (rst_core) w_valid <= 1'b0;
    else if (x_to_w) w_valid <= 1'b1;
    else if (w_retire) w_valid <= 1'b0;

    if (x_to_w) begin
      w_op <= x_op;
      w_vd <= x_vd;
      w_tag <= x_tag;
      w_lmask <= x_op == OP_VMERGE ? '1 : p_exec;
      w_vector <= x_vector;
      w_mask <= x_mask;
      w_scalar <= x_scalar;
      w_index <= x_index;
    end
  end

  assign out_valid = w_valid && writes_scalar(w_op) && !rst_core;
  assign out_tag = w_tag;
  assign out_data = w_scalar;
  assign out_index = w_index;

  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      for (int m = 0; m < NMASK; m++) mask_file[m] <= '0;
    end else if (w_retire && writes_mask(w_op)) begin
      mask_file[w_vd[MIDX-1:0]] <= w_mask;
    end
  end

  // write buffer, entry 0 oldest
  logic enqueue, dequeue;
  logic [WBD-1:0] wb_load, clock_wb;

  assign enqueue = w_retire && writes_vector(w_op) && |w_lmask;
  assign dequeue = ack_event && kind == KIND_DRAIN;

  always_ff @(posedge core_clk) begin
    if (rst_core) wb_count <= '0;
    else wb_count <= wb_count + WIDX'(enqueue) - WIDX'(dequeue);
  end

  for (genvar e = 0; e < WBD; e++) begin : wb
    logic take_new;
    logic [RIDX-1:0] next_register;
    logic [LANES-1:0] next_lmask;
    logic [LANES-1:0][EW-1:0] next_data;

    assign take_new = enqueue && (dequeue ? WIDX'(e + 1) == wb_count : WIDX'(e) == wb_count);
    assign wb_load[e] = take_new || (dequeue && WIDX'(e + 1) < wb_count);

    if (e + 1 < WBD) begin : shift
      assign next_register = take_new ? w_vd : wb_register[e+1];
      assign next_lmask = take_new ? w_lmask : wb_lmask[e+1];
      assign next_data = take_new ? w_vector : wb_data[e+1];
    end else begin : tail
      assign next_register = w_vd;
      assign next_lmask = w_lmask;
      assign next_data = w_vector;
    end

    ICGx1_ASAP7_75t_R u_icg_entry (.CLK(core_clk), .ENA(wb_load[e]), .SE(scan_en), .GCLK(clock_wb[e]));

    logic [RIDX-1:0] register_q;
    logic [LANES-1:0] lmask_q;
    logic [LANES-1:0][EW-1:0] data_q;

    always_ff @(posedge clock_wb[e]) begin
      register_q <= next_register;
      lmask_q <= next_lmask;
      data_q <= next_data;
    end

    assign wb_register[e] = register_q;
    assign wb_lmask[e] = lmask_q;
    assign wb_data[e] = data_q;
  end

  assign core_idle = iq_count == 0 && !f_valid && !x_valid && !w_valid && wb_count == 0 && channel_idle;

  // configuration crossing from cfg_clk, data held stable by the cfg side while the request is high
  logic sync_req_meta, sync_req, ack_q, capture, clock_shadow;

  // The handshake has no core reset. Restarting it under rst_core would
  // capture an open request again at a time unrelated to cfg_clk, after the
  // cfg side may have taken the acknowledge or cleared its table.
  always_ff @(posedge core_clk) begin
    sync_req_meta <= cfg_req;
    sync_req <= sync_req_meta;
    if (capture) ack_q <= 1'b1;
    else if (!sync_req) ack_q <= 1'b0;
  end

  assign capture = sync_req && !ack_q;

  (* dont_touch = 1 *)
  BUFx2_ASAP7_75t_R u_keep_ack (.A(ack_q), .Y(core_ack));

  ICGx1_ASAP7_75t_R u_icg_shadow (.CLK(core_clk), .ENA(capture && !cfg_status), .SE(scan_en), .GCLK(clock_shadow));

  always_ff @(posedge clock_shadow) begin
    keys <= cfg_keys;
    bounds <= cfg_bounds;
    scramble_key <= cfg_scramble;
  end

  // activity counters
  logic [EW-1:0] retired, stalls, bypasses;

  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      retired <= '0;
      stalls <= '0;
      bypasses <= '0;
    end else begin
      if (w_retire) retired <= retired + 1'b1;
      if (stall_hazard) stalls <= stalls + 1'b1;
      if (ack_event && !bank_write && bypassed) bypasses <= bypasses + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (capture && cfg_status) begin
      case (cfg_status_addr)
        2'd0: snapshot <= retired;
        2'd1: snapshot <= stalls;
        2'd2: snapshot <= bypasses;
        default: snapshot <= EW'({bank_req, w_valid, x_valid, f_valid, 2'(iq_count), 4'(wb_count)});
      endcase
    end
  end

endmodule

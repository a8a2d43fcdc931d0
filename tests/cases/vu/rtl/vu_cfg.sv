module vu_cfg
  import vu_pkg::*;
#(
  parameter int LANES = 12,
  parameter int KEYS = 6,
  parameter int BOUNDS = 6,
  parameter int WBD = 4,
  parameter logic [7:0] REVISION = 8'h01
) (
  input  logic                      cfg_clk,
  input  logic                      rst_cfg,
  input  logic                      scan_en,

  input  logic                      cfg_valid,
  output logic                      cfg_ready,
  input  logic                      cfg_write,
  input  logic [5:0]                cfg_addr,
  input  logic [EW-1:0]             cfg_wdata,
  output logic                      cfg_rvalid,
  output logic [EW-1:0]             cfg_rdata,

  output logic                      cfg_req,
  output logic                      cfg_status,
  output logic [1:0]                cfg_status_addr,
  output logic [KEYS-1:0][EW-1:0]   keys,
  output logic [BOUNDS-1:0][EW-1:0] bounds,
  output logic [EW-1:0]             scramble,
  input  logic                      core_ack,
  input  logic [EW-1:0]             snapshot
);

  localparam logic [5:0] ADDR_BOUND = 6'h08;
  localparam logic [5:0] ADDR_SCRAMBLE = 6'h10;
  localparam logic [5:0] ADDR_COMMIT = 6'h11;
  localparam logic [5:0] ADDR_ID = 6'h12;
  localparam logic [5:0] ADDR_STATUS = 6'h20;

  typedef enum logic [1:0] {IDLE, WAIT, SAMPLE, RELEASE} state_t;

  state_t state;
  logic sync_ack_meta, sync_ack, request, accept, rvalid;
  logic [EW-1:0] status_sample;

  always_ff @(posedge cfg_clk) begin
    if (rst_cfg) begin
      sync_ack_meta <= 1'b0;
      sync_ack <= 1'b0;
    end else begin
      sync_ack_meta <= core_ack;
      sync_ack <= sync_ack_meta;
    end
  end

  assign cfg_ready = !rst_cfg && state == IDLE && !sync_ack;
  assign accept = cfg_valid && cfg_ready;

  // staging table, held while a commit crosses
  logic write_table, table_clock;

  assign write_table = accept && cfg_write && cfg_addr <= ADDR_SCRAMBLE;

  ICGx1_ASAP7_75t_R u_icg_table (.CLK(cfg_clk), .ENA(write_table || rst_cfg), .SE(scan_en), .GCLK(table_clock));

  always_ff @(posedge table_clock) begin
    for (int k = 0; k < KEYS; k++)
      if (rst_cfg) keys[k] <= '0;
      else if (cfg_addr == 6'(k)) keys[k] <= cfg_wdata;
    for (int k = 0; k < BOUNDS; k++)
      if (rst_cfg) bounds[k] <= '0;
      else if (cfg_addr == ADDR_BOUND + 6'(k)) bounds[k] <= cfg_wdata;
    if (rst_cfg) scramble <= '0;
    else if (cfg_addr == ADDR_SCRAMBLE) scramble <= cfg_wdata;
  end

  // revision field, tie cells kept for a metal-only change
  logic [7:0] revision;

  for (genvar i = 0; i < 8; i++) begin : rev
    if (REVISION[i]) begin : one
      (* dont_touch = 1 *)
      TIEHIx1_ASAP7_75t_R u_keep_tie (.H(revision[i]));
    end else begin : zero
      (* dont_touch = 1 *)
      TIELOx1_ASAP7_75t_R u_keep_tie (.L(revision[i]));
    end
  end

  logic [EW-1:0] local_data;

  always_comb begin
    local_data = '0;
    for (int k = 0; k < KEYS; k++)
      if (cfg_addr == 6'(k)) local_data = keys[k];
    for (int k = 0; k < BOUNDS; k++)
      if (cfg_addr == ADDR_BOUND + 6'(k)) local_data = bounds[k];
    if (cfg_addr == ADDR_SCRAMBLE) local_data = scramble;
    if (cfg_addr == ADDR_ID) local_data = {revision, 8'(LANES), 4'(KEYS), 4'(BOUNDS), 8'(WBD)};
  end

  // handshake towards the core
  always_ff @(posedge cfg_clk) begin
    if (rst_cfg) begin
      state <= IDLE;
      request <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      rvalid <= 1'b0;
      case (state)
        IDLE:
          if (accept) begin
            if (cfg_write && cfg_addr == ADDR_COMMIT) begin
              request <= 1'b1;
              cfg_status <= 1'b0;
              state <= WAIT;
            end else if (!cfg_write && cfg_addr[5:2] == ADDR_STATUS[5:2]) begin
              request <= 1'b1;
              cfg_status <= 1'b1;
              cfg_status_addr <= cfg_addr[1:0];
              state <= WAIT;
            end else if (!cfg_write) begin
              rvalid <= 1'b1;
              cfg_rdata <= local_data;
            end
          end
        WAIT:
          if (sync_ack) begin
            if (cfg_status) begin
              state <= SAMPLE;
            end else begin
              request <= 1'b0;
              state <= RELEASE;
            end
          end
        SAMPLE: begin
          rvalid <= 1'b1;
          cfg_rdata <= status_sample;
          request <= 1'b0;
          state <= RELEASE;
        end
        RELEASE:
          if (!sync_ack) state <= IDLE;
      endcase
    end
  end

  // status sampled on the falling edge, half a cycle after the synchronised
  // acknowledge, while the core holds its snapshot
  always_ff @(negedge cfg_clk)
    if (state == SAMPLE) status_sample <= snapshot;

  (* dont_touch = 1 *)
  BUFx2_ASAP7_75t_R u_keep_req (.A(request), .Y(cfg_req));

  assign cfg_rvalid = rvalid && !rst_cfg;

endmodule

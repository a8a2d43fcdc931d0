module vu_mem
  import vu_pkg::*;
#(
  parameter int LANES = 12
) (
  input  logic                     mem_clk,
  input  logic                     rst_mem,
  input  logic                     test_mode,
  input  logic                     scan_en,

  input  logic                     bank_req,
  input  logic                     bank_write,
  input  logic [RIDX-1:0]          bank_register,
  input  logic [LANES-1:0]         bank_wmask,
  input  logic [LANES-1:0][EW-1:0] bank_wdata,
  output logic                     bank_ack,
  output logic                     bank_busy,
  output logic [LANES-1:0][EW-1:0] bank_rdata,
  input  logic [EW-1:0]            scramble_key,

  input  logic                     mp_valid,
  output logic                     mp_ready,
  input  logic                     mp_write,
  input  logic [RIDX-1:0]          mp_reg,
  input  logic [LANES-1:0]         mp_wmask,
  input  logic [LANES-1:0][EW-1:0] mp_wdata,
  output logic                     mp_rvalid,
  output logic [LANES-1:0][EW-1:0] mp_rdata
);

  // arbitration, alternating when both sides wait
  logic core_pending, grant_core, grant_port, last_core;

  assign core_pending = bank_req && !bank_ack && !bank_busy;
  assign mp_ready = !rst_mem && (!core_pending || last_core);
  assign grant_port = mp_valid && mp_ready;
  assign grant_core = !rst_mem && core_pending && !grant_port;

  logic m1_valid, m1_core, m1_write;

  // request stage
  logic m0_valid, m0_core, m0_write, m0_clock;
  logic [RIDX-1:0] m0_reg;
  logic [LANES-1:0] m0_wmask;
  logic [LANES-1:0][EW-1:0] m0_wdata;

  always_ff @(posedge mem_clk) begin
    if (rst_mem) begin
      m0_valid <= 1'b0;
      last_core <= 1'b0;
      bank_busy <= 1'b0;
    end else begin
      m0_valid <= grant_core || grant_port;
      if (grant_core) begin
        last_core <= 1'b1;
        bank_busy <= 1'b1;
      end else if (grant_port) begin
        last_core <= 1'b0;
      end
      if (m1_valid && m1_core) bank_busy <= 1'b0;
    end

    if (grant_core) begin
      m0_core <= 1'b1;
      m0_write <= bank_write;
      m0_reg <= bank_register;
      m0_wmask <= bank_wmask;
    end else if (grant_port) begin
      m0_core <= 1'b0;
      m0_write <= mp_write;
      m0_reg <= mp_reg;
      m0_wmask <= mp_wmask;
    end
  end

  ICGx1_ASAP7_75t_R u_icg_request (.CLK(mem_clk), .ENA(grant_core || grant_port), .SE(scan_en), .GCLK(m0_clock));

  always_ff @(posedge m0_clock)
    m0_wdata <= grant_core ? bank_wdata : mp_wdata;

  // banks, launched on the falling edge for half a cycle of setup and hold at the macro
  logic [RIDX-1:0] m1_reg;
  logic [LANES-1:0][EW-1:0] read_data;

  for (genvar l = 0; l < LANES; l++) begin : bank
    logic ce, we;
    logic [RIDX-1:0] row;
    logic [EW-1:0] wd, rd;

    always_ff @(negedge mem_clk) begin
      ce <= m0_valid && (!m0_write || m0_wmask[l]);
      we <= m0_valid && m0_write && m0_wmask[l];
      row <= bank_row(m0_reg, scramble_key[7:0], l);
      wd <= m0_wdata[l] ^ keystream(bank_row(m0_reg, scramble_key[7:0], l), scramble_key, l);
    end

    fakeram7_256x32 u_ram (
      .clk(mem_clk), .ce_in(ce), .we_in(we), .addr_in(row), .wd_in(wd), .rd_out(rd)
    );

    assign read_data[l] = rd & {EW{!test_mode}};
  end

  // response stage
  logic respond, response_clock, port_response;

  always_ff @(posedge mem_clk) begin
    if (rst_mem) begin
      m1_valid <= 1'b0;
      bank_ack <= 1'b0;
      port_response <= 1'b0;
    end else begin
      m1_valid <= m0_valid;
      if (m1_valid && m1_core) bank_ack <= 1'b1;
      else if (!bank_req) bank_ack <= 1'b0;
      port_response <= m1_valid && !m1_core && !m1_write;
    end
    m1_core <= m0_core;
    m1_write <= m0_write;
    m1_reg <= m0_reg;
  end

  assign respond = m1_valid && !m1_write;

  ICGx1_ASAP7_75t_R u_icg_response (.CLK(mem_clk), .ENA(respond), .SE(scan_en), .GCLK(response_clock));

  always_ff @(posedge response_clock)
    for (int l = 0; l < LANES; l++)
      bank_rdata[l] <= read_data[l] ^ keystream(bank_row(m1_reg, scramble_key[7:0], l), scramble_key, l);

  assign mp_rvalid = port_response && !rst_mem;
  assign mp_rdata = bank_rdata;

endmodule

module tpidev (
  input  wire        core_clk,
  input  wire        mem_clk,
  input  wire        cfg_clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [1:0]  scan_in,
  output wire [1:0]  scan_out,
  input  wire [15:0] din,
  input  wire        cfg_in,
  input  wire        mode_sel,
  output wire        hit,
  output wire [7:0]  dout
);
  reg [15:0] a, b;
  reg [15:0] mask;
  reg        eq_q, match_q;
  reg [7:0]  acc;
  reg [7:0]  neg_q;
  reg [7:0]  addr;
  reg [31:0] wdata;
  reg [31:0] rdata_q;
  reg        we;
  reg        cfg_q, sync1, sync2;
  reg [7:0]  gated_q;
  wire [31:0] rd_raw;
  wire       gclk;

  always @(posedge core_clk) begin
    if (rst) begin
      a <= 0; b <= 0; mask <= 0; eq_q <= 0; match_q <= 0; acc <= 0;
    end else begin
      a <= {a[14:0], din[0]} ^ din;
      b <= b + {8'd0, din[7:0]};
      mask <= din ^ {mask[0], mask[15:1]};
      eq_q <= (a == b);
      match_q <= &((a & mask) | ~mask) & sync2;
      acc <= acc + (mode_sel ? a[7:0] : b[7:0]) + {7'd0, eq_q};
    end
  end

  // half-cycle path into falling-edge flops
  always @(negedge core_clk) neg_q <= acc ^ {8{match_q}};

  always @(posedge mem_clk) begin
    addr <= acc;
    wdata <= {a, b} ^ {16'd0, mask};
    we <= eq_q | match_q;
    rdata_q <= rd_raw & {32{~test_mode}};
  end

  always @(posedge cfg_clk) cfg_q <= cfg_in;
  always @(posedge core_clk) begin
    sync1 <= cfg_q;
    sync2 <= sync1;
  end

  ICGx1_ASAP7_75t_R u_icg (.CLK(core_clk), .ENA(&acc[3:0]), .SE(scan_en), .GCLK(gclk));
  always @(posedge gclk) gated_q <= gated_q + neg_q;

  fakeram7_256x32 u_ram (.clk(mem_clk), .rd_out(rd_raw), .we_in(we), .ce_in(1'b1),
                         .addr_in(addr), .wd_in(wdata));

  assign hit = eq_q;
  assign dout = rdata_q[7:0] ^ rdata_q[15:8] ^ rdata_q[23:16] ^ rdata_q[31:24] ^ gated_q;
endmodule

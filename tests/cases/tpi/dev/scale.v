module tpiscale #(parameter LANES = 40) (
  input  wire        core_clk,
  input  wire        mem_clk,
  input  wire        cfg_clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out,
  input  wire [31:0] din,
  input  wire [4:0]  sel,
  input  wire        cfg_in,
  output wire [31:0] dout,
  output wire        any_hit
);
  reg [31:0] key [0:LANES-1];
  reg [31:0] val [0:LANES-1];
  reg [31:0] msk [0:LANES-1];
  reg [LANES-1:0] hit;
  reg [31:0] acc;
  reg [31:0] neg_acc;
  reg [31:0] mem_q;
  reg        cfg_q, sync1, sync2;
  integer i;

  always @(posedge core_clk) begin
    if (rst) begin
      acc <= 0;
    end else begin
      for (i = 0; i < LANES; i = i + 1) begin
        key[i] <= (sel == i[4:0]) ? din : key[i] + {31'd0, hit[i]};
        val[i] <= val[i] ^ {din[15:0], key[i][31:16]};
        msk[i] <= {msk[i][30:0], msk[i][31] ^ din[i % 32]};
        hit[i] <= (((key[i] ^ val[i]) & msk[i]) == 32'd0) & sync2;
      end
      acc <= acc + (|hit ? val[sel] : key[sel]);
    end
  end

  always @(negedge core_clk) neg_acc <= acc ^ {hit[31:0]};
  always @(posedge mem_clk) mem_q <= neg_acc + (test_mode ? 32'd0 : din);
  always @(posedge cfg_clk) cfg_q <= cfg_in;
  always @(posedge core_clk) begin
    sync1 <= cfg_q;
    sync2 <= sync1;
  end

  assign dout = mem_q;
  assign any_hit = |hit;
endmodule

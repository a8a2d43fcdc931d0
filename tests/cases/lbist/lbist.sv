module lbist #(
  parameter int unsigned CHAINS = 4,
  parameter int unsigned LENGTH = 8,
  parameter int unsigned PATTERNS = 32768,
  parameter int unsigned CLOCKS = 3,
  // nibble k holds the index of the k-th clock to pulse in a capture
  parameter logic [31:0] CAPTURE_ORDER = 32'h0000_0210,
  parameter int unsigned HELD_WIDTH = 1,
  parameter logic [HELD_WIDTH-1:0] HELD_VALUE = '0
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  start,
  output logic [CLOCKS-1:0]     block_clk,
  output logic                  scan_en,
  output logic                  test_mode,
  output logic [HELD_WIDTH-1:0] held,
  output logic [CHAINS-1:0]     scan_in,
  input  logic [CHAINS-1:0]     scan_out,
  output logic                  busy,
  output logic                  done,
  output logic [31:0]           signature
);

  localparam logic [31:0] POLYNOMIAL = 32'h8020_0003;
  localparam logic [31:0] SEED = 32'h0000_0001;
  localparam int unsigned PATTERN_BITS = $clog2(PATTERNS + 1) + 1;
  localparam int unsigned SHIFT_BITS = $clog2(LENGTH + 1) + 1;

  typedef enum logic [3:0] {
    IDLE, SHIFT_SETUP, SHIFT_HIGH, SHIFT_LOW, CAPTURE_SETUP, CAPTURE_HIGH, CAPTURE_LOW, CAPTURE_END, FINISH
  } state_t;

  state_t                  state;
  logic [31:0]             prpg;
  logic [31:0]             misr;
  logic [PATTERN_BITS-1:0] pattern;
  logic [SHIFT_BITS-1:0]   shift;
  logic [2:0]              pulse;
  logic [31:0]             compacted;
  logic [3:0]              pulse_clock;

  if (CLOCKS > 8 || CLOCKS == 0) begin : gen_clocks_check
    $error("lbist: CLOCKS must be 1 to 8");
  end
  if (LENGTH == 0 || CHAINS == 0) begin : gen_size_check
    $error("lbist: LENGTH and CHAINS must be positive");
  end

  assign test_mode = 1'b1;
  assign held = HELD_VALUE;
  assign busy = state != IDLE && state != FINISH;
  assign done = state == FINISH;
  assign signature = misr;

  // phase shifter
  always_comb
    for (int unsigned i = 0; i < CHAINS; i++)
      scan_in[i] = prpg[i % 32] ^ prpg[(i + 7) % 32] ^ prpg[(i + 19) % 32];

  // compactor input
  always_comb begin
    compacted = '0;
    for (int unsigned i = 0; i < CHAINS; i++)
      compacted[i % 32] = compacted[i % 32] ^ scan_out[i];
  end

  assign pulse_clock = CAPTURE_ORDER[4 * pulse +: 4];

  // Every clock output is a register that changes only on the controller clock, and the
  // generator steps one controller cycle after the clocks fall, so scan_in is stable
  // across both edges of a shift cycle and rising-edge and falling-edge heads load the
  // same bit.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      block_clk <= '0;
      scan_en <= 1'b0;
      prpg <= SEED;
      misr <= '0;
      pattern <= '0;
      shift <= '0;
      pulse <= '0;
    end else begin
      case (state)
        IDLE, FINISH:
          if (start) begin
            state <= SHIFT_SETUP;
            scan_en <= 1'b1;
            prpg <= SEED;
            misr <= '0;
            pattern <= '0;
            shift <= '0;
          end

        SHIFT_SETUP: begin
          state <= SHIFT_HIGH;
          block_clk <= '1;
          // chains hold unknown values during the first load
          if (pattern != 0)
            misr <= {1'b0, misr[31:1]} ^ (misr[0] ? POLYNOMIAL : 32'h0) ^ compacted;
        end

        SHIFT_HIGH: begin
          state <= SHIFT_LOW;
          block_clk <= '0;
        end

        SHIFT_LOW: begin
          prpg <= {1'b0, prpg[31:1]} ^ (prpg[0] ? POLYNOMIAL : 32'h0);
          if (shift == SHIFT_BITS'(LENGTH - 1)) begin
            shift <= '0;
            if (pattern == PATTERN_BITS'(PATTERNS)) begin
              state <= FINISH;
              scan_en <= 1'b0;
            end else begin
              state <= CAPTURE_SETUP;
              scan_en <= 1'b0;
            end
          end else begin
            shift <= shift + 1'b1;
            state <= SHIFT_SETUP;
          end
        end

        CAPTURE_SETUP: begin
          state <= CAPTURE_HIGH;
          pulse <= '0;
        end

        CAPTURE_HIGH: begin
          state <= CAPTURE_LOW;
          for (int unsigned k = 0; k < CLOCKS; k++)
            if (pulse_clock == 4'(k))
              block_clk[k] <= 1'b1;
        end

        CAPTURE_LOW: begin
          block_clk <= '0;
          if (pulse == 3'(CLOCKS - 1)) begin
            state <= CAPTURE_END;
            pattern <= pattern + 1'b1;
          end else begin
            pulse <= pulse + 1'b1;
            state <= CAPTURE_HIGH;
          end
        end

        // scan_en rises a cycle after the last clock falls, so the falling-edge flops
        // of the last clock in the order still capture D
        CAPTURE_END: begin
          state <= SHIFT_SETUP;
          scan_en <= 1'b1;
        end

        default: ;
      endcase
    end
  end

endmodule

module vu_lane
  import vu_pkg::*;
#(
  parameter int KEYS = 6,
  parameter int BOUNDS = 6
) (
  input  logic [4:0]             op,
  input  logic [EW-1:0]          a,
  input  logic [EW-1:0]          b,
  input  logic                   select_a,
  input  logic [KEYS-1:0][EW-1:0]   keys,
  input  logic [BOUNDS-1:0][EW-1:0] bounds,
  output logic [EW-1:0]          vector_result,
  output logic                   mask_result
);

  localparam int KIDX = KEYS > 1 ? $clog2(KEYS) : 1;
  localparam int BCNT = $clog2(BOUNDS + 1);

  logic equal, less, less_unsigned;
  logic [KEYS-1:0] key_hit;
  logic [KIDX-1:0] key_index;
  logic [BCNT-1:0] bucket;

  assign equal = a == b;
  assign less = $signed(a) < $signed(b);
  assign less_unsigned = a < b;

  // key table match, lowest key wins
  always_comb begin
    key_index = '0;
    for (int k = KEYS - 1; k >= 0; k--) begin
      key_hit[k] = a == keys[k];
      if (key_hit[k]) key_index = KIDX'(k);
    end
  end

  // bucket is the number of bounds at or below the element
  always_comb begin
    bucket = '0;
    for (int k = 0; k < BOUNDS; k++)
      bucket = bucket + BCNT'(a >= bounds[k]);
  end

  always_comb begin
    case (op)
      OP_VADD:   vector_result = a + b;
      OP_VSUB:   vector_result = a - b;
      OP_VAND:   vector_result = a & b;
      OP_VOR:    vector_result = a | b;
      OP_VXOR:   vector_result = a ^ b;
      OP_VMIN:   vector_result = less ? a : b;
      OP_VMAX:   vector_result = less ? b : a;
      OP_VMINU:  vector_result = less_unsigned ? a : b;
      OP_VMAXU:  vector_result = less_unsigned ? b : a;
      OP_VMERGE: vector_result = select_a ? a : b;
      OP_VKEY:   vector_result = {|key_hit, (EW - 1 - KIDX)'(0), key_index};
      OP_VBKT:   vector_result = EW'(bucket);
      default:   vector_result = '0;
    endcase
  end

  always_comb begin
    case (op)
      OP_MSEQ:  mask_result = equal;
      OP_MSNE:  mask_result = !equal;
      OP_MSLT:  mask_result = less;
      OP_MSLTU: mask_result = less_unsigned;
      OP_MSLE:  mask_result = less || equal;
      OP_MSLEU: mask_result = less_unsigned || equal;
      OP_MKEY:  mask_result = |key_hit;
      default:  mask_result = 1'b0;
    endcase
  end

endmodule

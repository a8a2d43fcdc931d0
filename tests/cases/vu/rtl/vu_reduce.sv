module vu_reduce
  import vu_pkg::*;
#(
  parameter int LANES = 12
) (
  input  logic [4:0]              op,
  input  logic [LANES-1:0][EW-1:0] a,
  input  logic [LANES-1:0]        active,
  output logic [EW-1:0]           value,
  output logic [$clog2(LANES)-1:0] index
);

  localparam int LIDX = $clog2(LANES);
  localparam int SPAN = 1 << LIDX;

  // every reduction runs as an unsigned minimum over a transformed key, and
  // the extra top bit keeps inactive lanes above every active one
  logic [EW-1:0] flip;
  logic [SPAN-1:0][EW:0] key;
  logic [SPAN-1:0][LIDX-1:0] position;

  always_comb begin
    flip = '0;
    if (op == OP_RMIN || op == OP_RMAX) flip[EW-1] = 1'b1;
    if (op == OP_RMAX || op == OP_RMAXU) flip = ~flip;

    for (int l = 0; l < SPAN; l++) begin
      position[l] = LIDX'(l);
      if (l < LANES && active[l]) key[l] = {1'b0, a[l] ^ flip};
      else key[l] = {1'b1, {EW{1'b1}}};
    end

    // pairwise tree, the lower lane wins a tie
    for (int width = SPAN / 2; width >= 1; width = width / 2)
      for (int i = 0; i < width; i++)
        if (key[2*i+1] < key[2*i]) begin
          key[i] = key[2*i+1];
          position[i] = position[2*i+1];
        end else begin
          key[i] = key[2*i];
          position[i] = position[2*i];
        end

    value = key[0][EW-1:0] ^ flip;
    index = position[0];
  end

endmodule

// Square root steps

module square_root_steps #(
  parameter int ROOT_BITS = 11,
  parameter int FIRST     = 0,
  parameter int COUNT     = 1
) (
  input  logic [2*ROOT_BITS-1:0] radicand,
  input  logic [ROOT_BITS-1:0]   root_in,
  input  logic [ROOT_BITS:0]     remainder_in,
  output logic [ROOT_BITS-1:0]   root_out,
  output logic [ROOT_BITS:0]     remainder_out
);

  logic [ROOT_BITS-1:0] root      [COUNT+1];
  logic [ROOT_BITS:0]   remainder [COUNT+1];

  assign root[0]      = root_in;
  assign remainder[0] = remainder_in;

  // Step K holds K root bits and a remainder of at most K + 1 bits, so its subtraction is
  // only K + 3 bits wide. The slices keep the upper bits constant for synthesis to prune.
  for (genvar i = 0; i < COUNT; i++) begin : step
    localparam int K = FIRST + i;
    localparam int W = K + 3;

    logic [W-1:0] partial;
    logic [W-1:0] trial;
    logic [W:0]   difference;
    logic         fits;
    logic [W-1:0] kept;

    // bring down the next bit pair
    assign partial = W'({remainder[i], radicand[2*(ROOT_BITS-1-K) +: 2]});

    // subtract 4 * root + 1
    assign trial      = W'({root[i], 2'b01});
    assign difference = {1'b0, partial} - {1'b0, trial};
    assign fits       = ~difference[W];
    assign kept       = fits ? difference[W-1:0] : partial;

    assign root[i+1]      = {root[i][ROOT_BITS-2:0], fits};
    assign remainder[i+1] = (ROOT_BITS+1)'(kept[K+1:0]);
  end

  assign root_out      = root[COUNT];
  assign remainder_out = remainder[COUNT];

endmodule

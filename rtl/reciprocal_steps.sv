// Radix-4 division steps

module reciprocal_steps #(
  parameter int DIVISOR_BITS = 11,
  parameter int COUNT        = 2
) (
  input  logic [DIVISOR_BITS-1:0] divisor,
  input  logic [DIVISOR_BITS+1:0] divisor_triple,
  input  logic [DIVISOR_BITS-1:0] remainder_in,
  output logic [DIVISOR_BITS-1:0] remainder_out,
  output logic [2*COUNT-1:0]      digits
);

  localparam int W = DIVISOR_BITS + 2;

  logic [DIVISOR_BITS-1:0] remainder [COUNT+1];

  assign remainder[0] = remainder_in;

  // The remainder may equal the divisor when the divisor is the smallest normalised value.
  // Every digit is then 3 and the all-ones quotient rounds up to the exact reciprocal.
  for (genvar i = 0; i < COUNT; i++) begin : step
    logic [W-1:0] partial;
    logic [W:0]   less_single;
    logic [W:0]   less_double;
    logic [W:0]   less_triple;
    logic [1:0]   digit;
    logic [DIVISOR_BITS-1:0] kept;

    // shift in two zero dividend bits
    assign partial = {remainder[i], 2'b00};

    // try three multiples of the divisor at once
    assign less_single = {1'b0, partial} - (W+1)'(divisor);
    assign less_double = {1'b0, partial} - (W+1)'({divisor, 1'b0});
    assign less_triple = {1'b0, partial} - (W+1)'(divisor_triple);

    // take the largest multiple that fits
    assign digit = !less_triple[W] ? 2'd3 :
                   !less_double[W] ? 2'd2 :
                   !less_single[W] ? 2'd1 :
                                     2'd0;

    assign kept = !less_triple[W] ? less_triple[DIVISOR_BITS-1:0] :
                  !less_double[W] ? less_double[DIVISOR_BITS-1:0] :
                  !less_single[W] ? less_single[DIVISOR_BITS-1:0] :
                                    partial[DIVISOR_BITS-1:0];

    assign remainder[i+1]             = kept;
    assign digits[2*(COUNT-1-i) +: 2] = digit;
  end

  assign remainder_out = remainder[COUNT];

endmodule

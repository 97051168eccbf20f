// SRAM macro model for the lane proof

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [63:0] memory [0:511];
  logic [63:0] dout;

  // The kit model merges A_DIN under A_BM and muxes in the BIST port. The wrapper ties A_BM
  // high and A_BIST_EN low, so the model keeps only the full-word path and checks the ties.
  always_comb begin
    assert (A_BM == '1);
    assert (!A_BIST_EN);
  end

  // write, read or write-through as in the kit model
  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      memory[A_ADDR] <= A_DIN;
      if (A_REN) begin
        dout <= A_DIN;
      end
    end else if (A_MEN && A_REN) begin
      dout <= memory[A_ADDR];
    end
  end

  assign A_DOUT = dout;

endmodule

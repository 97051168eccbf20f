// Single-port 512x64 memory

module sram_512x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        read_done;
  logic        macro_clk;
  logic [63:0] macro_dout;

  // mark the cycle after a read
  always_ff @(posedge clk) begin
    read_done <= enable & ~write;
  end

  // The macro and its landing register share one gated clock, so they sit on one leaf
  // buffer. The landing register captures at every gated edge without a load-enable mux;
  // A_DOUT holds between reads, so a capture at an access edge keeps the last read word.
  clock_gate u_gate (
    .clk       (clk),
    .enable    (enable | read_done),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // capture landing word
  always_ff @(posedge macro_clk) begin
    rdata <= macro_dout;
  end

endmodule

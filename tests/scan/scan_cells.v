// Sequential cell models for Verilator

// The kit's sequential models clock through the delayed_* nets of their $setuphold checks,
// which stay undriven because specify blocks are ignored in this simulator, so the cells never
// switch. These modules take the place of the kit's cells of the same names.

// Scan flops
module sg13g2_sdfrbpq_1 (
  output reg Q,
  input      CLK,
  input      D,
  input      RESET_B,
  input      SCD,
  input      SCE
);
  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) Q <= 1'b0;
    else Q <= SCE ? SCD : D;
  end
endmodule

module sg13g2_sdfrbpq_2 (
  output reg Q,
  input      CLK,
  input      D,
  input      RESET_B,
  input      SCD,
  input      SCE
);
  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) Q <= 1'b0;
    else Q <= SCE ? SCD : D;
  end
endmodule

module sg13g2_sdfrbp_1 (
  output reg Q,
  output     Q_N,
  input      CLK,
  input      D,
  input      RESET_B,
  input      SCD,
  input      SCE
);
  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) Q <= 1'b0;
    else Q <= SCE ? SCD : D;
  end
  assign Q_N = ~Q;
endmodule

module sg13g2_sdfrbp_2 (
  output reg Q,
  output     Q_N,
  input      CLK,
  input      D,
  input      RESET_B,
  input      SCD,
  input      SCE
);
  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) Q <= 1'b0;
    else Q <= SCE ? SCD : D;
  end
  assign Q_N = ~Q;
endmodule

// Lockup latch
module sg13g2_dllrq_1 (
  output reg Q,
  input      D,
  input      GATE_N,
  input      RESET_B
);
  always @* begin
    if (!RESET_B) Q = 1'b0;
    else if (!GATE_N) Q = D;
  end
endmodule

// Clock gate with test enable
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);
  reg enable_latched;

  // hold the enable while the clock is high
  always @* begin
    if (!CLK) enable_latched = GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;
endmodule

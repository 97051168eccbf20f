// Steering and blend

module steer_blend #(
  parameter int EIGEN_BITS = 12
) (
  input  logic                         clk,
  input  logic                         unit_clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         in_valid,
  input  logic signed [14:0]           in_dog,
  input  logic signed [12:0]           in_basis0,
  input  logic signed [12:0]           in_basis1,
  input  logic signed [12:0]           in_basis2,
  input  logic [11:0]                  in_centre,
  input  logic signed [EIGEN_BITS-1:0] in_cos2,
  input  logic signed [EIGEN_BITS-1:0] in_sin2,
  input  logic [EIGEN_BITS-1:0]        in_coherence,
  input  logic                         bypass,
  input  logic [11:0]                  threshold,
  output logic                         gain_load,
  output logic                         out_valid,
  output logic                         out_sharpen,
  output logic signed [15:0]           out_detail,
  output logic [11:0]                  out_centre,
  output logic                         active
);

  localparam int E      = EIGEN_BITS;
  localparam int STAGES = 9;
  localparam int SPLIT  = E / 2;
  localparam int THIRD  = E / 3;

  // track valid per stage
  logic [STAGES:1]       valid;
  logic [STAGES:1]       sharpen;
  logic [STAGES:2]       load;
  logic [STAGES:2]       isolated_clk;
  logic [STAGES:1][11:0] centre;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-1:1], in_valid};
    end
  end

  assign out_valid = valid[STAGES];
  assign active    = |valid;

  // compare left-justified coherence
  logic [11:0] coherence12;
  logic        sharpen_next;

  assign coherence12  = 12'(in_coherence) << (12 - E);
  assign sharpen_next = ~bypass & (coherence12 >= threshold);

  // register inputs and compare
  logic                  stage1_clk;
  logic signed [14:0]    dog1;
  logic signed [12:0]    basis0_1;
  logic signed [12:0]    basis1_1;
  logic signed [12:0]    basis2_1;
  logic signed [E-1:0]   cos2_1;
  logic signed [E-1:0]   sin2_1;
  logic        [E-1:0]   coherence1;

  clock_gate u_gate_stage1 (
    .clk       (unit_clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    dog1       <= in_dog;
    basis0_1   <= in_basis0;
    basis1_1   <= in_basis1;
    basis2_1   <= in_basis2;
    cos2_1     <= in_cos2;
    sin2_1     <= in_sin2;
    coherence1 <= in_coherence;
    centre[1]  <= in_centre;
    sharpen[1] <= sharpen_next;
  end

  // carry centre and sharpen on valid
  for (genvar stage = 2; stage <= STAGES; stage++) begin : g_plain
    logic plain_clk;

    clock_gate u_gate_plain (
      .clk       (unit_clk),
      .enable    (valid[stage-1]),
      .scan_en   (scan_en),
      .gated_clk (plain_clk)
    );

    always_ff @(posedge plain_clk) begin
      centre[stage]  <= centre[stage-1];
      sharpen[stage] <= sharpen[stage-1];
    end
  end

  // Load the multiplier inputs and every register after them only on valid and sharpen.
  // A flat or bypassed frame then leaves them still.
  for (genvar stage = 2; stage <= STAGES; stage++) begin : g_isolated
    assign load[stage] = valid[stage-1] & sharpen[stage-1];

    clock_gate u_gate_isolated (
      .clk       (unit_clk),
      .enable    (load[stage]),
      .scan_en   (scan_en),
      .gated_clk (isolated_clk[stage])
    );
  end

  // load steering multiplier inputs
  logic signed [14:0]  dog2;
  logic signed [12:0]  basis0_2;
  logic signed [12:0]  basis1_2;
  logic signed [12:0]  basis2_2;
  logic signed [E-1:0] cos2_2;
  logic signed [E-1:0] sin2_2;
  logic        [E-1:0] coherence2;

  always_ff @(posedge isolated_clk[2]) begin
    dog2       <= dog1;
    basis0_2   <= basis0_1;
    basis1_2   <= basis1_1;
    basis2_2   <= basis2_1;
    cos2_2     <= cos2_1;
    sin2_2     <= sin2_1;
    coherence2 <= coherence1;
  end

  // Split the angle into a signed high part and an unsigned low part, and add the two
  // partial products in the next stage, to keep each stage within the cycle.
  logic signed [E-SPLIT+12:0] cos_high;
  logic signed [SPLIT+13:0]   cos_low;
  logic signed [E-SPLIT+12:0] sin_high;
  logic signed [SPLIT+13:0]   sin_low;
  logic signed [14:0]         dog3;
  logic signed [12:0]         basis0_3;
  logic        [E-1:0]        coherence3;

  always_ff @(posedge isolated_clk[3]) begin
    cos_high   <= $signed(cos2_2[E-1:SPLIT]) * basis1_2;
    cos_low    <= $signed({1'b0, cos2_2[SPLIT-1:0]}) * basis1_2;
    sin_high   <= $signed(sin2_2[E-1:SPLIT]) * basis2_2;
    sin_low    <= $signed({1'b0, sin2_2[SPLIT-1:0]}) * basis2_2;
    dog3       <= dog2;
    basis0_3   <= basis0_2;
    coherence3 <= coherence2;
  end

  // add the partial products
  logic signed [E+12:0] cos_product;
  logic signed [E+12:0] sin_product;
  logic signed [14:0]   dog4;
  logic signed [12:0]   basis0_4;
  logic        [E-1:0]  coherence4;

  always_ff @(posedge isolated_clk[4]) begin
    cos_product <= ((E+13)'(cos_high) <<< SPLIT) + (E+13)'(cos_low);
    sin_product <= ((E+13)'(sin_high) <<< SPLIT) + (E+13)'(sin_low);
    dog4        <= dog3;
    basis0_4    <= basis0_3;
    coherence4  <= coherence3;
  end

  // round and sum the steered term
  logic signed [E+12:0] cos_round;
  logic signed [E+12:0] sin_round;
  logic signed [18:0]   steered_wide;

  assign cos_round    = (cos_product + (E+13)'(1 <<< (E - 2))) >>> (E - 1);
  assign sin_round    = (sin_product + (E+13)'(1 <<< (E - 2))) >>> (E - 1);
  assign steered_wide = 19'(basis0_4) + 19'(cos_round) + 19'(sin_round);

  function automatic logic signed [15:0] saturate16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -19'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  logic signed [15:0]  steered;
  logic signed [14:0]  dog5;
  logic        [E-1:0] coherence5;

  always_ff @(posedge isolated_clk[5]) begin
    steered    <= saturate16(steered_wide);
    dog5       <= dog4;
    coherence5 <= coherence4;
  end

  // load blend multiplier inputs
  logic signed [16:0]  difference;
  logic signed [14:0]  dog6;
  logic        [E-1:0] coherence6;

  always_ff @(posedge isolated_clk[6]) begin
    difference <= 17'(steered) - 17'(dog5);
    dog6       <= dog5;
    coherence6 <= coherence5;
  end

  // multiply by coherence in three parts
  logic signed [E-2*THIRD+17:0] blend_high;
  logic signed [THIRD+17:0]     blend_middle;
  logic signed [THIRD+17:0]     blend_low;
  logic signed [14:0]           dog7;

  always_ff @(posedge isolated_clk[7]) begin
    blend_high   <= $signed({1'b0, coherence6[E-1:2*THIRD]}) * difference;
    blend_middle <= $signed({1'b0, coherence6[2*THIRD-1:THIRD]}) * difference;
    blend_low    <= $signed({1'b0, coherence6[THIRD-1:0]}) * difference;
    dog7         <= dog6;
  end

  // add the partial products
  logic signed [E+17:0] blend_product;
  logic signed [14:0]   dog8;

  always_ff @(posedge isolated_clk[8]) begin
    blend_product <= ((E+18)'(blend_high) <<< (2 * THIRD)) + ((E+18)'(blend_middle) <<< THIRD) +
                     (E+18)'(blend_low);
    dog8          <= dog7;
  end

  // add the blend to DoG
  logic signed [E+17:0] blend_round;
  logic signed [18:0]   detail_wide;

  assign blend_round = (blend_product + (E+18)'(1 <<< (E - 1))) >>> E;
  assign detail_wide = 19'(dog8) + 19'(blend_round);

  always_ff @(posedge isolated_clk[9]) begin
    out_detail <= saturate16(detail_wide);
  end

  assign gain_load   = load[STAGES];
  assign out_sharpen = sharpen[STAGES];
  assign out_centre  = centre[STAGES];

endmodule

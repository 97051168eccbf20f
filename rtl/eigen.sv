// Tensor eigen unit

module eigen #(
  parameter int EIGEN_BITS = 12
) (
  input  logic                         clk,
  input  logic                         unit_clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         in_valid,
  input  logic [18:0]                  tensor_a,
  input  logic signed [19:0]           tensor_b,
  input  logic [18:0]                  tensor_c,
  input  logic [15:0]                  noise_floor,
  output logic                         out_valid,
  output logic signed [EIGEN_BITS-1:0] cos2,
  output logic signed [EIGEN_BITS-1:0] sin2,
  output logic [EIGEN_BITS-1:0]        coherence,
  output logic [19:0]                  trace
);

  localparam int E             = EIGEN_BITS;
  localparam int STAGES        = 16;
  localparam int ROOT_BITS     = E + 1;
  localparam int EXTRA_BITS    = (E % 2 == 0) ? 2 : 1;
  localparam int QUOTIENT_BITS = E + 2 + EXTRA_BITS;
  localparam int DIVIDE_STEPS  = QUOTIENT_BITS / 2;
  localparam int INVERSE_BITS  = E + 2;
  localparam int PRODUCT_SPLIT = INVERSE_BITS / 2;
  localparam int HIGH_BITS     = INVERSE_BITS - PRODUCT_SPLIT;
  localparam int LIMIT         = 2 ** (E - 1) - 1;

  // Root bits known after each stage. Later steps are wider, so they get fewer per stage.
  function automatic int root_done(int stage);
    case (stage)
      4:       return 2;
      5:       return E / 2;
      6:       return E - 3;
      7:       return E - 1;
      8:       return E + 1;
      default: return 0;
    endcase
  endfunction

  // Radix-4 steps in the n-th of four division stages
  function automatic int divide_count(int n);
    return (DIVIDE_STEPS + 3 - n) / 4;
  endfunction

  // count leading zeros of a 21-bit value
  function automatic logic [4:0] leading_zeros(logic [20:0] value);
    leading_zeros = 5'd21;
    for (int i = 0; i <= 20; i++) begin
      if (value[i]) begin
        leading_zeros = 5'(20 - i);
      end
    end
  endfunction

  // clamp to plus or minus (1 - 2^-(E-1))
  function automatic logic signed [E+2:0] saturate(logic signed [E+2:0] value);
    logic signed [E+2:0] limit;
    limit = (E+3)'(LIMIT);
    if (value > limit) begin
      return limit;
    end else if (value < -limit) begin
      return -limit;
    end
    return value;
  endfunction

  // Stage valids and gated clocks
  logic [STAGES:1]   valid;
  logic [STAGES-1:0] load;
  logic [STAGES:1]   stage_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= load;
    end
  end

  assign load = {valid[STAGES-1:1], in_valid};

  for (genvar k = 1; k <= STAGES; k++) begin : gate
    clock_gate u_gate (
      .clk       (unit_clk),
      .enable    (load[k-1]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[k])
    );
  end

  assign out_valid = valid[STAGES];

  // Stage 1: differences, magnitudes and sums
  logic signed [19:0] s1_difference;
  logic signed [19:0] s1_b;
  logic [20:0]        s1_magnitude;
  logic [20:0]        s1_total;
  logic [19:0]        s1_trace;

  logic [19:0] a_minus_c;
  logic [19:0] c_minus_a;
  logic [18:0] difference_magnitude;
  logic [19:0] b_magnitude;

  assign a_minus_c            = {1'b0, tensor_a} - {1'b0, tensor_c};
  assign c_minus_a            = {1'b0, tensor_c} - {1'b0, tensor_a};
  assign difference_magnitude = a_minus_c[19] ? c_minus_a[18:0] : a_minus_c[18:0];
  assign b_magnitude          = tensor_b[19] ? 20'(-tensor_b) : tensor_b;

  // The OR of |d| and |e| has the bit length of the larger one, which is all the
  // normalisation needs, so no magnitude compare is made.
  always_ff @(posedge stage_clk[1]) begin
    s1_difference <= a_minus_c;
    s1_b          <= tensor_b;
    s1_magnitude  <= {2'b00, difference_magnitude} | {b_magnitude, 1'b0};
    s1_trace      <= {1'b0, tensor_a} + {1'b0, tensor_c};
    s1_total      <= {2'b00, tensor_a} + {2'b00, tensor_c} + {5'b00000, noise_floor};
  end

  // Stage 2: normalise by the leading one
  logic signed [E+1:0] s2_scaled_d;
  logic signed [E+1:0] s2_scaled_e;
  logic [E:0]          s2_scaled_total;
  logic signed [5:0]   s2_shift_difference;
  logic                s2_flat;
  logic                s2_total_zero;

  logic [4:0]         zeros;
  logic [4:0]         total_zeros;
  logic signed [21:0] shifted_d;
  logic signed [21:0] shifted_e;
  logic [20:0]        shifted_total;

  // Shift the leading one of max(|d|, |e|) to bit 20 and keep E + 2 bits from the top.
  // The dropped bits are resolved by the rounding in the next stage.
  assign zeros         = leading_zeros(s1_magnitude);
  assign total_zeros   = leading_zeros(s1_total);
  assign shifted_d     = 22'(s1_difference) <<< zeros;
  assign shifted_e     = 22'($signed({s1_b, 1'b0})) <<< zeros;
  assign shifted_total = s1_total << total_zeros;

  always_ff @(posedge stage_clk[2]) begin
    s2_scaled_d         <= shifted_d[21 -: E+2];
    s2_scaled_e         <= shifted_e[21 -: E+2];
    s2_scaled_total     <= shifted_total[20 -: E+1];
    s2_shift_difference <= $signed({1'b0, zeros}) - $signed({1'b0, total_zeros});
    s2_flat             <= s1_magnitude == '0;
    s2_total_zero       <= s1_total == '0;
  end

  // Stage 3: round, square and triple the divisor
  logic signed [E+1:0] s3_dn;
  logic signed [E+1:0] s3_en;
  logic [2*E-1:0]      s3_square_d;
  logic [2*E-1:0]      s3_square_e;
  logic [E:0]          s3_correction_d;
  logic [E:0]          s3_correction_e;
  logic [E:0]          s3_total;
  logic [E+2:0]        s3_total_triple;

  logic signed [E+2:0] rounded_d;
  logic signed [E+2:0] rounded_e;
  logic [E+1:0]        folded_d;
  logic [E+1:0]        folded_e;
  logic [E+1:0]        rounded_total;
  logic [E:0]          total_normalised;

  // The scaled value y rounds to dn = (y + 1) >>> 1. The square does not wait for that carry:
  // with u = y ^ sign, |dn| = (u + 1) >> 1, so |dn|^2 = v^2 + u[0] * (2v + 1) for v = u >> 1.
  assign rounded_d        = {s2_scaled_d[E+1], s2_scaled_d} + 1'b1;
  assign rounded_e        = {s2_scaled_e[E+1], s2_scaled_e} + 1'b1;
  assign folded_d         = s2_scaled_d ^ {(E+2){s2_scaled_d[E+1]}};
  assign folded_e         = s2_scaled_e ^ {(E+2){s2_scaled_e[E+1]}};
  assign rounded_total    = {1'b0, s2_scaled_total} + 1'b1;
  assign total_normalised = rounded_total[E+1:1];

  always_ff @(posedge stage_clk[3]) begin
    s3_dn           <= rounded_d[E+2:1];
    s3_en           <= rounded_e[E+2:1];
    s3_square_d     <= folded_d[E:1] * folded_d[E:1];
    s3_square_e     <= folded_e[E:1] * folded_e[E:1];
    s3_correction_d <= folded_d[0] ? {folded_d[E:1], 1'b1} : '0;
    s3_correction_e <= folded_e[0] ? {folded_e[E:1], 1'b1} : '0;
    s3_total        <= total_normalised;
    s3_total_triple <= (E+3)'({total_normalised, 1'b0}) + (E+3)'(total_normalised);
  end

  // Stages 4 to 8: square root of dn^2 + en^2
  logic [2*ROOT_BITS-1:0] radicand_pipe  [3:8];
  logic [ROOT_BITS-1:0]   root_pipe      [3:8];
  logic [ROOT_BITS:0]     remainder_pipe [3:8];

  assign radicand_pipe[3]  = (2*ROOT_BITS)'(s3_square_d) + (2*ROOT_BITS)'(s3_square_e) +
                             (2*ROOT_BITS)'(s3_correction_d) + (2*ROOT_BITS)'(s3_correction_e);
  assign root_pipe[3]      = '0;
  assign remainder_pipe[3] = '0;

  for (genvar k = 4; k <= 8; k++) begin : root_stage
    logic [2*ROOT_BITS-1:0] radicand;
    logic [ROOT_BITS-1:0]   root;
    logic [ROOT_BITS:0]     remainder;
    logic [ROOT_BITS-1:0]   next_root;
    logic [ROOT_BITS:0]     next_remainder;

    square_root_steps #(
      .ROOT_BITS (ROOT_BITS),
      .FIRST     (root_done(k - 1)),
      .COUNT     (root_done(k) - root_done(k - 1))
    ) u_steps (
      .radicand      (radicand_pipe[k-1]),
      .root_in       (root_pipe[k-1]),
      .remainder_in  (remainder_pipe[k-1]),
      .root_out      (next_root),
      .remainder_out (next_remainder)
    );

    always_ff @(posedge stage_clk[k]) begin
      radicand  <= radicand_pipe[k-1];
      root      <= next_root;
      remainder <= next_remainder;
    end

    assign radicand_pipe[k]  = radicand;
    assign root_pipe[k]      = root;
    assign remainder_pipe[k] = remainder;
  end

  // Stage 9: round the root and triple it
  logic [E:0]   s9_root;
  logic [E+2:0] s9_root_triple;

  logic       round_up;
  logic [E:0] rounded_root;

  assign round_up     = remainder_pipe[8] > (ROOT_BITS+1)'(root_pipe[8]);
  assign rounded_root = root_pipe[8] + (E+1)'(round_up);

  always_ff @(posedge stage_clk[9]) begin
    s9_root        <= rounded_root;
    s9_root_triple <= (E+3)'({rounded_root, 1'b0}) + (E+3)'(rounded_root);
  end

  // Stages 4 to 7 and 10 to 13: reciprocals of the total and of the root.
  // Each divider forms floor(2^(2E+1+EXTRA_BITS) / divisor), an even number of quotient bits,
  // from the remainder 2^(E-1). rdiv(2^(2E+1), divisor) is that quotient shifted right by
  // EXTRA_BITS plus the next lower bit, which the multipliers add as one more partial product.
  logic [E:0]               total_divisor_pipe   [3:7];
  logic [E+2:0]             total_triple_pipe    [3:7];
  logic [E:0]               total_remainder_pipe [3:7];
  logic [QUOTIENT_BITS-1:0] total_quotient_pipe  [3:7];
  logic [E:0]               root_divisor_pipe    [9:13];
  logic [E+2:0]             root_triple_pipe     [9:13];
  logic [E:0]               root_remainder_pipe  [9:13];
  logic [QUOTIENT_BITS-1:0] root_quotient_pipe   [9:13];

  assign total_divisor_pipe[3]   = s3_total;
  assign total_triple_pipe[3]    = s3_total_triple;
  assign total_remainder_pipe[3] = (E+1)'(2 ** (E - 1));
  assign total_quotient_pipe[3]  = '0;
  assign root_divisor_pipe[9]    = s9_root;
  assign root_triple_pipe[9]     = s9_root_triple;
  assign root_remainder_pipe[9]  = (E+1)'(2 ** (E - 1));
  assign root_quotient_pipe[9]   = '0;

  for (genvar n = 0; n < 4; n++) begin : divide_stage
    localparam int COUNT = divide_count(n);

    logic [E:0]               total_divisor;
    logic [E+2:0]             total_triple;
    logic [E:0]               total_remainder;
    logic [QUOTIENT_BITS-1:0] total_quotient;
    logic [E:0]               total_next;
    logic [2*COUNT-1:0]       total_digits;
    logic [E:0]               root_divisor;
    logic [E+2:0]             root_triple;
    logic [E:0]               root_remainder;
    logic [QUOTIENT_BITS-1:0] root_quotient;
    logic [E:0]               root_next;
    logic [2*COUNT-1:0]       root_digits;

    reciprocal_steps #(
      .DIVISOR_BITS (E + 1),
      .COUNT        (COUNT)
    ) u_total_steps (
      .divisor        (total_divisor_pipe[n+3]),
      .divisor_triple (total_triple_pipe[n+3]),
      .remainder_in   (total_remainder_pipe[n+3]),
      .remainder_out  (total_next),
      .digits         (total_digits)
    );

    reciprocal_steps #(
      .DIVISOR_BITS (E + 1),
      .COUNT        (COUNT)
    ) u_root_steps (
      .divisor        (root_divisor_pipe[n+9]),
      .divisor_triple (root_triple_pipe[n+9]),
      .remainder_in   (root_remainder_pipe[n+9]),
      .remainder_out  (root_next),
      .digits         (root_digits)
    );

    always_ff @(posedge stage_clk[n+4]) begin
      total_divisor   <= total_divisor_pipe[n+3];
      total_triple    <= total_triple_pipe[n+3];
      total_remainder <= total_next;
      total_quotient  <= QUOTIENT_BITS'({total_quotient_pipe[n+3], total_digits});
    end

    always_ff @(posedge stage_clk[n+10]) begin
      root_divisor   <= root_divisor_pipe[n+9];
      root_triple    <= root_triple_pipe[n+9];
      root_remainder <= root_next;
      root_quotient  <= QUOTIENT_BITS'({root_quotient_pipe[n+9], root_digits});
    end

    assign total_divisor_pipe[n+4]   = total_divisor;
    assign total_triple_pipe[n+4]    = total_triple;
    assign total_remainder_pipe[n+4] = total_remainder;
    assign total_quotient_pipe[n+4]  = total_quotient;
    assign root_divisor_pipe[n+10]   = root_divisor;
    assign root_triple_pipe[n+10]    = root_triple;
    assign root_remainder_pipe[n+10] = root_remainder;
    assign root_quotient_pipe[n+10]  = root_quotient;
  end

  // Delay lines to the stages that use them
  logic [19:0]              trace_pipe          [1:STAGES];
  logic signed [E+1:0]      dn_pipe             [3:13];
  logic signed [E+1:0]      en_pipe             [3:13];
  logic [QUOTIENT_BITS-1:0] total_quotient_late [7:9];
  logic signed [5:0]        shift_pipe          [2:11];
  logic                     total_zero_pipe     [2:11];
  logic                     flat_pipe           [2:15];

  assign trace_pipe[1]          = s1_trace;
  assign dn_pipe[3]             = s3_dn;
  assign en_pipe[3]             = s3_en;
  assign total_quotient_late[7] = total_quotient_pipe[7];
  assign shift_pipe[2]          = s2_shift_difference;
  assign total_zero_pipe[2]     = s2_total_zero;
  assign flat_pipe[2]           = s2_flat;

  for (genvar k = 2; k <= STAGES; k++) begin : delay
    logic [19:0] trace_delayed;

    always_ff @(posedge stage_clk[k]) begin
      trace_delayed <= trace_pipe[k-1];
    end

    assign trace_pipe[k] = trace_delayed;

    if (k >= 3 && k <= 15) begin : flat_stage
      logic flat_delayed;

      always_ff @(posedge stage_clk[k]) begin
        flat_delayed <= flat_pipe[k-1];
      end

      assign flat_pipe[k] = flat_delayed;
    end

    if (k >= 3 && k <= 11) begin : shift_stage
      logic signed [5:0] shift_delayed;
      logic              total_zero_delayed;

      always_ff @(posedge stage_clk[k]) begin
        shift_delayed      <= shift_pipe[k-1];
        total_zero_delayed <= total_zero_pipe[k-1];
      end

      assign shift_pipe[k]      = shift_delayed;
      assign total_zero_pipe[k] = total_zero_delayed;
    end

    if (k >= 4 && k <= 13) begin : orientation_stage
      logic signed [E+1:0] dn_delayed;
      logic signed [E+1:0] en_delayed;

      always_ff @(posedge stage_clk[k]) begin
        dn_delayed <= dn_pipe[k-1];
        en_delayed <= en_pipe[k-1];
      end

      assign dn_pipe[k] = dn_delayed;
      assign en_pipe[k] = en_delayed;
    end

    if (k >= 8 && k <= 9) begin : quotient_stage
      logic [QUOTIENT_BITS-1:0] quotient_delayed;

      always_ff @(posedge stage_clk[k]) begin
        quotient_delayed <= total_quotient_late[k-1];
      end

      assign total_quotient_late[k] = quotient_delayed;
    end
  end

  // Stage 10: coherence product halves
  logic [E+HIGH_BITS:0]       s10_coherence_high;
  logic [E+PRODUCT_SPLIT+1:0] s10_coherence_low;

  logic [INVERSE_BITS-1:0] total_inverse;
  logic                    total_round;

  assign total_inverse = total_quotient_late[9][QUOTIENT_BITS-1:EXTRA_BITS];
  assign total_round   = total_quotient_late[9][EXTRA_BITS-1];

  always_ff @(posedge stage_clk[10]) begin
    s10_coherence_high <= s9_root * total_inverse[INVERSE_BITS-1:PRODUCT_SPLIT];
    s10_coherence_low  <= s9_root * total_inverse[PRODUCT_SPLIT-1:0] +
                          (E+PRODUCT_SPLIT+2)'(total_round ? s9_root : '0);
  end

  // Stage 11: coherence product
  logic [2*E+3:0] s11_coherence_product;

  always_ff @(posedge stage_clk[11]) begin
    s11_coherence_product <= (2*E+4)'({s10_coherence_high, {PRODUCT_SPLIT{1'b0}}}) +
                             (2*E+4)'(s10_coherence_low);
  end

  // Stage 12: scale the coherence back by both normalisations and saturate
  logic [E-1:0] s12_coherence;

  logic [E+3:0] coherence_scaled;
  logic [E+3:0] coherence_rounded;

  // drop E bits and the shift difference, then round
  assign coherence_scaled  = s11_coherence_product[2*E+3:E] >> shift_pipe[11][4:0];
  assign coherence_rounded = (coherence_scaled + 1'b1) >> 1;

  // A negative shift difference means the root exceeds the total, which saturates.
  always_ff @(posedge stage_clk[12]) begin
    if (flat_pipe[11] || total_zero_pipe[11]) begin
      s12_coherence <= '0;
    end else if (shift_pipe[11] < 0 || coherence_rounded > (E+4)'(2 ** E - 1)) begin
      s12_coherence <= '1;
    end else begin
      s12_coherence <= coherence_rounded[E-1:0];
    end
  end

  logic [E-1:0] coherence_pipe [12:STAGES];

  assign coherence_pipe[12] = s12_coherence;

  for (genvar k = 13; k <= STAGES; k++) begin : coherence_delay
    logic [E-1:0] coherence_delayed;

    always_ff @(posedge stage_clk[k]) begin
      coherence_delayed <= coherence_pipe[k-1];
    end

    assign coherence_pipe[k] = coherence_delayed;
  end

  // Stage 14: orientation product halves
  logic signed [E+HIGH_BITS+2:0]     s14_cos_high;
  logic signed [E+PRODUCT_SPLIT+3:0] s14_cos_low;
  logic signed [E+HIGH_BITS+2:0]     s14_sin_high;
  logic signed [E+PRODUCT_SPLIT+3:0] s14_sin_low;

  logic signed [HIGH_BITS:0]     root_inverse_high;
  logic signed [PRODUCT_SPLIT:0] root_inverse_low;
  logic signed [E+1:0]           cos_round_term;
  logic signed [E+1:0]           sin_round_term;

  logic [QUOTIENT_BITS-1:0] quotient;

  assign quotient          = root_quotient_pipe[13];
  assign root_inverse_high = $signed({1'b0, quotient[QUOTIENT_BITS-1:EXTRA_BITS+PRODUCT_SPLIT]});
  assign root_inverse_low  = $signed({1'b0, quotient[EXTRA_BITS+PRODUCT_SPLIT-1:EXTRA_BITS]});
  assign cos_round_term    = quotient[EXTRA_BITS-1] ? dn_pipe[13] : '0;
  assign sin_round_term    = quotient[EXTRA_BITS-1] ? en_pipe[13] : '0;

  always_ff @(posedge stage_clk[14]) begin
    s14_cos_high <= dn_pipe[13] * root_inverse_high;
    s14_cos_low  <= dn_pipe[13] * root_inverse_low + (E+PRODUCT_SPLIT+4)'(cos_round_term);
    s14_sin_high <= en_pipe[13] * root_inverse_high;
    s14_sin_low  <= en_pipe[13] * root_inverse_low + (E+PRODUCT_SPLIT+4)'(sin_round_term);
  end

  // Stage 15: orientation products, rounded
  logic signed [E+2:0] s15_cos;
  logic signed [E+2:0] s15_sin;

  logic signed [2*E+5:0] half;
  logic signed [2*E+5:0] cos_product;
  logic signed [2*E+5:0] sin_product;

  assign half        = (2*E+6)'(2 ** (E + 1));
  assign cos_product = (2*E+6)'($signed({s14_cos_high, {PRODUCT_SPLIT{1'b0}}})) +
                       (2*E+6)'(s14_cos_low) + half;
  assign sin_product = (2*E+6)'($signed({s14_sin_high, {PRODUCT_SPLIT{1'b0}}})) +
                       (2*E+6)'(s14_sin_low) + half;

  always_ff @(posedge stage_clk[15]) begin
    s15_cos <= cos_product[2*E+4:E+2];
    s15_sin <= sin_product[2*E+4:E+2];
  end

  // Stage 16: saturate the orientation
  always_ff @(posedge stage_clk[16]) begin
    if (flat_pipe[15]) begin
      cos2 <= '0;
      sin2 <= '0;
    end else begin
      cos2 <= E'(saturate(s15_cos));
      sin2 <= E'(saturate(s15_sin));
    end
  end

  assign coherence = coherence_pipe[STAGES];
  assign trace     = trace_pipe[STAGES];

endmodule

// Tensor eigen unit

module eigen #(
  parameter int EIGEN_BITS = 12,
  parameter int LATENCY    = 22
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
  localparam int STAGES        = 22;
  localparam int ROOT_BITS     = E + 1;
  localparam int EXTRA_BITS    = (E % 2 == 0) ? 2 : 1;
  localparam int QUOTIENT_BITS = E + 2 + EXTRA_BITS;
  localparam int DIVIDE_STEPS  = QUOTIENT_BITS / 2;
  localparam int INVERSE_BITS  = E + 2;
  localparam int PART_BITS     = (INVERSE_BITS + 2) / 3;
  localparam int TOP_BITS      = INVERSE_BITS - 2 * PART_BITS;
  localparam int HALF          = E / 2;
  localparam int PRODUCT_BITS  = 2 * E + 6;
  localparam int LOW_BITS      = E + 4;
  localparam int LIMIT         = 2 ** (E - 1) - 1;

  // Root bits known after each of the seven root stages (none before the first). Later steps
  // are wider, so they get fewer per stage.
  function automatic int root_done(int n);
    int left;
    case (n)
      0:       left = 9;
      1:       left = 6;
      2:       left = 4;
      3:       left = 3;
      4:       left = 2;
      5:       left = 1;
      6:       left = 0;
      default: return 0;
    endcase
    return (ROOT_BITS > left) ? ROOT_BITS - left : 0;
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

  if (LATENCY != STAGES) begin : latency_check
    $error("eigen: LATENCY must be %0d", STAGES);
  end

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

  // Stage 3: round, split the squares and triple the divisor
  logic signed [E+1:0] s3_dn;
  logic signed [E+1:0] s3_en;
  logic [2*E-1:0]      s3_outer_d;
  logic [2*E-1:0]      s3_outer_e;
  logic [E:0]          s3_cross_d;
  logic [E:0]          s3_cross_e;
  logic [E+1:0]        s3_correction;
  logic [E:0]          s3_total;
  logic [E+2:0]        s3_total_triple;

  logic signed [E+2:0] rounded_d;
  logic signed [E+2:0] rounded_e;
  logic [E+1:0]        folded_d;
  logic [E+1:0]        folded_e;
  logic [E-HALF-1:0]   high_d;
  logic [HALF-1:0]     low_d;
  logic [E-HALF-1:0]   high_e;
  logic [HALF-1:0]     low_e;
  logic [E:0]          correction_d;
  logic [E:0]          correction_e;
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

  // Square v in halves: v^2 = high^2 * 2^(2 HALF) + low^2 + high * low * 2^(HALF+1).
  // The two squares do not overlap, so they are stored side by side.
  assign high_d = folded_d[E:HALF+1];
  assign low_d  = folded_d[HALF:1];
  assign high_e = folded_e[E:HALF+1];
  assign low_e  = folded_e[HALF:1];

  assign correction_d = folded_d[0] ? {folded_d[E:1], 1'b1} : '0;
  assign correction_e = folded_e[0] ? {folded_e[E:1], 1'b1} : '0;

  always_ff @(posedge stage_clk[3]) begin
    s3_dn           <= rounded_d[E+2:1];
    s3_en           <= rounded_e[E+2:1];
    s3_outer_d      <= {(2*(E-HALF))'(high_d * high_d), (2*HALF)'(low_d * low_d)};
    s3_outer_e      <= {(2*(E-HALF))'(high_e * high_e), (2*HALF)'(low_e * low_e)};
    s3_cross_d      <= (E+1)'(high_d * low_d);
    s3_cross_e      <= (E+1)'(high_e * low_e);
    s3_correction   <= (E+2)'(correction_d) + (E+2)'(correction_e);
    s3_total        <= total_normalised;
    s3_total_triple <= (E+3)'({total_normalised, 1'b0}) + (E+3)'(total_normalised);
  end

  // Stage 4: add the halves of both squares
  // The cross products and their sum take one stage each, because the squarer and the sum
  // in one cycle missed setup at the slow corner on extracted routes.
  logic [2*ROOT_BITS-1:0] s4_outer;
  logic [E:0]             s4_cross;

  always_ff @(posedge stage_clk[4]) begin
    s4_outer <= (2*ROOT_BITS)'(s3_outer_d) + (2*ROOT_BITS)'(s3_outer_e) + (2*ROOT_BITS)'(s3_correction);
    s4_cross <= s3_cross_d + s3_cross_e;
  end

  // Stage 5: sum of squares
  logic [2*ROOT_BITS-1:0] s5_radicand;

  always_ff @(posedge stage_clk[5]) begin
    s5_radicand <= s4_outer + ((2*ROOT_BITS)'(s4_cross) << (HALF + 1));
  end

  // Stages 6 to 12: square root of dn^2 + en^2
  logic [2*ROOT_BITS-1:0] radicand_pipe  [5:12];
  logic [ROOT_BITS-1:0]   root_pipe      [5:12];
  logic [ROOT_BITS:0]     remainder_pipe [5:12];

  logic                   s12_round_up;

  assign radicand_pipe[5]  = s5_radicand;
  assign root_pipe[5]      = '0;
  assign remainder_pipe[5] = '0;

  for (genvar k = 6; k <= 12; k++) begin : root_stage
    logic [2*ROOT_BITS-1:0] radicand;
    logic [ROOT_BITS-1:0]   root;
    logic [ROOT_BITS:0]     remainder;
    logic [ROOT_BITS-1:0]   next_root;
    logic [ROOT_BITS:0]     next_remainder;

    square_root_steps #(
      .ROOT_BITS (ROOT_BITS),
      .FIRST     (root_done(k - 7)),
      .COUNT     (root_done(k - 6) - root_done(k - 7))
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

    // decide the root rounding in the last root stage
    if (k == 12) begin : round
      always_ff @(posedge stage_clk[k]) begin
        s12_round_up <= next_remainder > (ROOT_BITS+1)'(next_root);
      end
    end
  end

  // Stages 4 to 12: reciprocal of the total.
  // Each divider forms floor(2^(2E+1+EXTRA_BITS) / divisor), an even number of quotient bits,
  // from the remainder 2^(E-1). rdiv(2^(2E+1), divisor) is that quotient shifted right by
  // EXTRA_BITS plus the next lower bit, which the multipliers add as one more partial product.
  logic [E:0]               total_divisor_pipe   [3:12];
  logic [E+2:0]             total_triple_pipe    [3:12];
  logic [E:0]               total_remainder_pipe [3:12];
  logic [QUOTIENT_BITS-1:0] total_quotient_pipe  [3:12];

  assign total_divisor_pipe[3]   = s3_total;
  assign total_triple_pipe[3]    = s3_total_triple;
  assign total_remainder_pipe[3] = (E+1)'(2 ** (E - 1));
  assign total_quotient_pipe[3]  = '0;

  for (genvar n = 0; n < 9; n++) begin : total_stage
    logic [E:0]               divisor;
    logic [E+2:0]             triple;
    logic [E:0]               remainder;
    logic [QUOTIENT_BITS-1:0] quotient;

    if (n < DIVIDE_STEPS) begin : step
      logic [E:0] next_remainder;
      logic [1:0] digit;

      reciprocal_steps #(
        .DIVISOR_BITS (E + 1),
        .COUNT        (1)
      ) u_steps (
        .divisor        (total_divisor_pipe[n+3]),
        .divisor_triple (total_triple_pipe[n+3]),
        .remainder_in   (total_remainder_pipe[n+3]),
        .remainder_out  (next_remainder),
        .digits         (digit)
      );

      always_ff @(posedge stage_clk[n+4]) begin
        remainder <= next_remainder;
        quotient  <= QUOTIENT_BITS'({total_quotient_pipe[n+3], digit});
      end
    end else begin : hold
      always_ff @(posedge stage_clk[n+4]) begin
        remainder <= total_remainder_pipe[n+3];
        quotient  <= total_quotient_pipe[n+3];
      end
    end

    always_ff @(posedge stage_clk[n+4]) begin
      divisor <= total_divisor_pipe[n+3];
      triple  <= total_triple_pipe[n+3];
    end

    assign total_divisor_pipe[n+4]   = divisor;
    assign total_triple_pipe[n+4]    = triple;
    assign total_remainder_pipe[n+4] = remainder;
    assign total_quotient_pipe[n+4]  = quotient;
  end

  // Stage 13: round the root and take the first reciprocal digit
  logic [E:0]               s13_root;
  logic [E+2:0]             s13_root_triple;
  logic [E:0]               s13_remainder;
  logic [QUOTIENT_BITS-1:0] s13_quotient;

  logic [E:0]   root_floor;
  logic         round_up;
  logic [E+3:0] first_single;
  logic [E+3:0] first_double;
  logic [E+3:0] first_triple;
  logic [1:0]   first_digit;
  logic [E:0]   first_kept;

  assign root_floor = root_pipe[12];
  assign round_up   = s12_round_up;

  // The first partial remainder is the constant 2^(E+1). Subtract each multiple of the
  // rounded root as one sum with the rounding bit, so that no increment sits in front.
  assign first_single = (E+4)'(2 ** (E + 1)) - (E+4)'(round_up) - (E+4)'(root_floor);
  assign first_double = (E+4)'(2 ** (E + 1)) - (E+4)'({round_up, 1'b0}) - (E+4)'({root_floor, 1'b0});
  assign first_triple = (E+4)'(2 ** (E + 1)) - (E+4)'({round_up, round_up}) -
                        (E+4)'(root_floor) - (E+4)'({root_floor, 1'b0});

  assign first_digit = !first_triple[E+3] ? 2'd3 :
                       !first_double[E+3] ? 2'd2 :
                       !first_single[E+3] ? 2'd1 :
                                            2'd0;

  assign first_kept = !first_triple[E+3] ? first_triple[E:0] :
                      !first_double[E+3] ? first_double[E:0] :
                      !first_single[E+3] ? first_single[E:0] :
                                           (E+1)'(2 ** (E + 1));

  always_ff @(posedge stage_clk[13]) begin
    s13_root        <= root_floor + (E+1)'(round_up);
    s13_root_triple <= (E+3)'(root_floor) + (E+3)'({root_floor, 1'b0}) + (E+3)'({round_up, round_up});
    s13_remainder   <= first_kept;
    s13_quotient    <= QUOTIENT_BITS'(first_digit);
  end

  // Stages 14 to 20: the other digits of the root reciprocal
  logic [E:0]               root_divisor_pipe   [13:20];
  logic [E+2:0]             root_triple_pipe    [13:20];
  logic [E:0]               root_remainder_pipe [13:20];
  logic [QUOTIENT_BITS-1:0] root_quotient_pipe  [13:20];

  assign root_divisor_pipe[13]   = s13_root;
  assign root_triple_pipe[13]    = s13_root_triple;
  assign root_remainder_pipe[13] = s13_remainder;
  assign root_quotient_pipe[13]  = s13_quotient;

  for (genvar n = 0; n < 7; n++) begin : root_divide_stage
    logic [E:0]               divisor;
    logic [E+2:0]             triple;
    logic [E:0]               remainder;
    logic [QUOTIENT_BITS-1:0] quotient;

    if (n + 1 < DIVIDE_STEPS) begin : step
      logic [E:0] next_remainder;
      logic [1:0] digit;

      reciprocal_steps #(
        .DIVISOR_BITS (E + 1),
        .COUNT        (1)
      ) u_steps (
        .divisor        (root_divisor_pipe[n+13]),
        .divisor_triple (root_triple_pipe[n+13]),
        .remainder_in   (root_remainder_pipe[n+13]),
        .remainder_out  (next_remainder),
        .digits         (digit)
      );

      always_ff @(posedge stage_clk[n+14]) begin
        remainder <= next_remainder;
        quotient  <= QUOTIENT_BITS'({root_quotient_pipe[n+13], digit});
      end
    end else begin : hold
      always_ff @(posedge stage_clk[n+14]) begin
        remainder <= root_remainder_pipe[n+13];
        quotient  <= root_quotient_pipe[n+13];
      end
    end

    always_ff @(posedge stage_clk[n+14]) begin
      divisor <= root_divisor_pipe[n+13];
      triple  <= root_triple_pipe[n+13];
    end

    assign root_divisor_pipe[n+14]   = divisor;
    assign root_triple_pipe[n+14]    = triple;
    assign root_remainder_pipe[n+14] = remainder;
    assign root_quotient_pipe[n+14]  = quotient;
  end

  // Delay lines to the stages that use them
  logic [19:0]              trace_pipe          [1:STAGES];
  logic signed [E+1:0]      dn_pipe             [3:21];
  logic signed [E+1:0]      en_pipe             [3:21];
  logic [QUOTIENT_BITS-1:0] total_quotient_late [12:13];
  logic signed [5:0]        shift_pipe          [2:15];
  logic                     total_zero_pipe     [2:15];
  logic                     flat_pipe           [2:21];

  assign trace_pipe[1]           = s1_trace;
  assign dn_pipe[3]              = s3_dn;
  assign en_pipe[3]              = s3_en;
  assign total_quotient_late[12] = total_quotient_pipe[12];
  assign shift_pipe[2]           = s2_shift_difference;
  assign total_zero_pipe[2]      = s2_total_zero;
  assign flat_pipe[2]            = s2_flat;

  for (genvar k = 2; k <= STAGES; k++) begin : delay
    logic [19:0] trace_delayed;

    always_ff @(posedge stage_clk[k]) begin
      trace_delayed <= trace_pipe[k-1];
    end

    assign trace_pipe[k] = trace_delayed;

    if (k >= 3 && k <= 21) begin : flat_stage
      logic flat_delayed;

      always_ff @(posedge stage_clk[k]) begin
        flat_delayed <= flat_pipe[k-1];
      end

      assign flat_pipe[k] = flat_delayed;
    end

    if (k >= 3 && k <= 15) begin : shift_stage
      logic signed [5:0] shift_delayed;
      logic              total_zero_delayed;

      always_ff @(posedge stage_clk[k]) begin
        shift_delayed      <= shift_pipe[k-1];
        total_zero_delayed <= total_zero_pipe[k-1];
      end

      assign shift_pipe[k]      = shift_delayed;
      assign total_zero_pipe[k] = total_zero_delayed;
    end

    if (k >= 4 && k <= 21) begin : orientation_stage
      logic signed [E+1:0] dn_delayed;
      logic signed [E+1:0] en_delayed;

      always_ff @(posedge stage_clk[k]) begin
        dn_delayed <= dn_pipe[k-1];
        en_delayed <= en_pipe[k-1];
      end

      assign dn_pipe[k] = dn_delayed;
      assign en_pipe[k] = en_delayed;
    end

    if (k == 13) begin : quotient_stage
      logic [QUOTIENT_BITS-1:0] quotient_delayed;

      always_ff @(posedge stage_clk[k]) begin
        quotient_delayed <= total_quotient_late[k-1];
      end

      assign total_quotient_late[k] = quotient_delayed;
    end
  end

  // Stage 14: coherence product in three parts
  logic [E+PART_BITS+1:0] s14_coherence_low;
  logic [E+PART_BITS:0]   s14_coherence_middle;
  logic [E+TOP_BITS:0]    s14_coherence_high;

  logic [INVERSE_BITS-1:0] total_inverse;
  logic                    total_round;
  logic [E:0]              rounded_root;

  assign total_inverse = total_quotient_late[13][QUOTIENT_BITS-1:EXTRA_BITS];
  assign total_round   = total_quotient_late[13][EXTRA_BITS-1];
  assign rounded_root  = root_divisor_pipe[13];

  always_ff @(posedge stage_clk[14]) begin
    s14_coherence_low    <= rounded_root * total_inverse[PART_BITS-1:0] +
                            (E+PART_BITS+2)'(total_round ? rounded_root : '0);
    s14_coherence_middle <= rounded_root * total_inverse[2*PART_BITS-1:PART_BITS];
    s14_coherence_high   <= rounded_root * total_inverse[INVERSE_BITS-1:2*PART_BITS];
  end

  // Stage 15: coherence product
  logic [2*E+3:0] s15_coherence_product;

  always_ff @(posedge stage_clk[15]) begin
    s15_coherence_product <= ((2*E+4)'(s14_coherence_high) << (2 * PART_BITS)) +
                             ((2*E+4)'(s14_coherence_middle) << PART_BITS) +
                             (2*E+4)'(s14_coherence_low);
  end

  // Stage 16: scale the coherence back by both normalisations and saturate
  logic [E-1:0] s16_coherence;

  logic [E+3:0] coherence_scaled;
  logic [E+3:0] coherence_rounded;

  // drop E bits and the shift difference, then round
  assign coherence_scaled  = s15_coherence_product[2*E+3:E] >> shift_pipe[15][4:0];
  assign coherence_rounded = (coherence_scaled + 1'b1) >> 1;

  // A negative shift difference means the root exceeds the total, which saturates.
  always_ff @(posedge stage_clk[16]) begin
    if (flat_pipe[15] || total_zero_pipe[15]) begin
      s16_coherence <= '0;
    end else if (shift_pipe[15] < 0 || coherence_rounded > (E+4)'(2 ** E - 1)) begin
      s16_coherence <= '1;
    end else begin
      s16_coherence <= coherence_rounded[E-1:0];
    end
  end

  logic [E-1:0] coherence_pipe [16:STAGES];

  assign coherence_pipe[16] = s16_coherence;

  for (genvar k = 17; k <= STAGES; k++) begin : coherence_delay
    logic [E-1:0] coherence_delayed;

    always_ff @(posedge stage_clk[k]) begin
      coherence_delayed <= coherence_pipe[k-1];
    end

    assign coherence_pipe[k] = coherence_delayed;
  end

  // Stages 14 to 21: orientation products, two stages behind the divider.
  // Every digit but the last is taken in as it is formed: product = 4 product + digit * dn.
  // The multiple of dn that a digit selects is registered a stage ahead of its sum, because
  // the digit's fan-out and the add in one cycle missed setup at the slow corner. Only the low
  // LOW_BITS are added. The upper bits are chosen from their value plus or minus one, so the
  // carry chain stays short.
  logic signed [PRODUCT_BITS-1:0] cos_pipe        [14:21];
  logic signed [PRODUCT_BITS-1:0] sin_pipe        [14:21];
  logic signed [E+3:0]            cos_triple_pipe [13:19];
  logic signed [E+3:0]            sin_triple_pipe [13:19];

  assign cos_pipe[14] = '0;
  assign sin_pipe[14] = '0;

  logic signed [E+3:0] s13_cos_triple;
  logic signed [E+3:0] s13_sin_triple;

  always_ff @(posedge stage_clk[13]) begin
    s13_cos_triple <= (E+4)'(dn_pipe[12]) + ((E+4)'(dn_pipe[12]) <<< 1);
    s13_sin_triple <= (E+4)'(en_pipe[12]) + ((E+4)'(en_pipe[12]) <<< 1);
  end

  assign cos_triple_pipe[13] = s13_cos_triple;
  assign sin_triple_pipe[13] = s13_sin_triple;

  // add a multiple into the low bits and pick the upper bits
  function automatic logic signed [PRODUCT_BITS-1:0] accumulate(
    logic signed [PRODUCT_BITS-1:0] product,
    logic signed [E+3:0]            multiple
  );
    logic [PRODUCT_BITS-1:0]          shifted;
    logic [LOW_BITS:0]                low;
    logic [PRODUCT_BITS-LOW_BITS-1:0] upper;
    shifted = product <<< 2;
    low     = {1'b0, shifted[LOW_BITS-1:0]} + {1'b0, LOW_BITS'(multiple)};
    upper   = shifted[PRODUCT_BITS-1:LOW_BITS];
    if (low[LOW_BITS] && !multiple[E+3]) begin
      upper = upper + 1'b1;
    end else if (!low[LOW_BITS] && multiple[E+3]) begin
      upper = upper - 1'b1;
    end
    return {upper, low[LOW_BITS-1:0]};
  endfunction

  for (genvar n = 0; n < 7; n++) begin : orientation_product
    logic signed [PRODUCT_BITS-1:0] cos_sum;
    logic signed [PRODUCT_BITS-1:0] sin_sum;

    if (n + 1 < DIVIDE_STEPS) begin : take
      logic [1:0]          digit;
      logic signed [E+3:0] cos_multiple;
      logic signed [E+3:0] sin_multiple;
      logic signed [E+3:0] cos_multiple_q;
      logic signed [E+3:0] sin_multiple_q;

      assign digit = root_quotient_pipe[n+13][1:0];

      always_comb begin
        case (digit)
          2'd0: begin
            cos_multiple = '0;
            sin_multiple = '0;
          end
          2'd1: begin
            cos_multiple = (E+4)'(dn_pipe[n+13]);
            sin_multiple = (E+4)'(en_pipe[n+13]);
          end
          2'd2: begin
            cos_multiple = (E+4)'(dn_pipe[n+13]) <<< 1;
            sin_multiple = (E+4)'(en_pipe[n+13]) <<< 1;
          end
          default: begin
            cos_multiple = cos_triple_pipe[n+13];
            sin_multiple = sin_triple_pipe[n+13];
          end
        endcase
      end

      always_ff @(posedge stage_clk[n+14]) begin
        cos_multiple_q <= cos_multiple;
        sin_multiple_q <= sin_multiple;
      end

      always_ff @(posedge stage_clk[n+15]) begin
        cos_sum <= accumulate(cos_pipe[n+14], cos_multiple_q);
        sin_sum <= accumulate(sin_pipe[n+14], sin_multiple_q);
      end
    end else begin : hold
      always_ff @(posedge stage_clk[n+15]) begin
        cos_sum <= cos_pipe[n+14];
        sin_sum <= sin_pipe[n+14];
      end
    end

    if (n < 6) begin : triple_delay
      logic signed [E+3:0] cos_triple;
      logic signed [E+3:0] sin_triple;

      always_ff @(posedge stage_clk[n+14]) begin
        cos_triple <= cos_triple_pipe[n+13];
        sin_triple <= sin_triple_pipe[n+13];
      end

      assign cos_triple_pipe[n+14] = cos_triple;
      assign sin_triple_pipe[n+14] = sin_triple;
    end

    assign cos_pipe[n+15] = cos_sum;
    assign sin_pipe[n+15] = sin_sum;
  end

  // Stage 22: last digit, rounding and saturation.
  // The inverse is the quotient without its EXTRA_BITS low bits, and the next bit rounds it,
  // so the last digit d adds (d >> 1) dn for two extra bits and ((d >> 1) + d[0]) dn for one.
  logic [1:0]                     last_digit;
  logic signed [PRODUCT_BITS-1:0] half;
  logic signed [PRODUCT_BITS-1:0] cos_last;
  logic signed [PRODUCT_BITS-1:0] sin_last;
  logic signed [PRODUCT_BITS-1:0] cos_product;
  logic signed [PRODUCT_BITS-1:0] sin_product;

  always_ff @(posedge stage_clk[21]) begin
    last_digit <= root_quotient_pipe[20][1:0];
  end

  assign half       = PRODUCT_BITS'(2 ** (E + 1));

  if (EXTRA_BITS == 2) begin : two_extra
    assign cos_last = last_digit[1] ? PRODUCT_BITS'(dn_pipe[21]) + half : half;
    assign sin_last = last_digit[1] ? PRODUCT_BITS'(en_pipe[21]) + half : half;
  end else begin : one_extra
    assign cos_last = (last_digit == 2'd3) ? (PRODUCT_BITS'(dn_pipe[21]) <<< 1) + half :
                      (last_digit != 2'd0) ? PRODUCT_BITS'(dn_pipe[21]) + half :
                                             half;
    assign sin_last = (last_digit == 2'd3) ? (PRODUCT_BITS'(en_pipe[21]) <<< 1) + half :
                      (last_digit != 2'd0) ? PRODUCT_BITS'(en_pipe[21]) + half :
                                             half;
  end

  assign cos_product = (cos_pipe[21] <<< (2 - EXTRA_BITS)) + cos_last;
  assign sin_product = (sin_pipe[21] <<< (2 - EXTRA_BITS)) + sin_last;

  always_ff @(posedge stage_clk[22]) begin
    if (flat_pipe[21]) begin
      cos2 <= '0;
      sin2 <= '0;
    end else begin
      cos2 <= E'(saturate(cos_product[2*E+4:E+2]));
      sin2 <= E'(saturate(sin_product[2*E+4:E+2]));
    end
  end

  assign coherence = coherence_pipe[STAGES];
  assign trace     = trace_pipe[STAGES];

endmodule

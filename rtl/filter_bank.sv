// Filter bank and matched delay

module filter_bank #(
  parameter int DELAY_STAGES = 19
) (
  input  logic               clk,
  input  logic               unit_clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic [15:0]        in_wide,
  input  logic [13:0]        in_narrow,
  input  logic signed [15:0] in_first_derivative,
  input  logic signed [14:0] in_second_derivative,
  input  logic [11:0]        in_centre,
  output logic               out_valid,
  output logic signed [14:0] out_dog,
  output logic signed [12:0] out_basis0,
  output logic signed [12:0] out_basis1,
  output logic signed [12:0] out_basis2,
  output logic [11:0]        out_centre,
  output logic               active
);

  localparam int WORD_BITS = 66;

  logic tap_clk;
  logic sum_clk;
  logic result_clk;
  logic sum_valid;
  logic result_valid;

  // Shift the horizontal taps (tap k holds column x-k). The first column of a line fills
  // every tap to clamp the window at the left edge.
  logic [4:1][15:0] wide_tap;
  logic [3:1][13:0] narrow_tap;
  logic [4:1][15:0] first_derivative_tap;
  logic [4:1][14:0] second_derivative_tap;
  logic [2:1][11:0] centre_tap;

  clock_gate u_gate_tap (
    .clk       (unit_clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    wide_tap[1]              <= in_wide;
    narrow_tap[1]            <= in_narrow;
    first_derivative_tap[1]  <= in_first_derivative;
    second_derivative_tap[1] <= in_second_derivative;
    centre_tap[1]            <= in_centre;
    for (int k = 2; k <= 4; k++) begin
      wide_tap[k]              <= in_first ? in_wide : wide_tap[k-1];
      first_derivative_tap[k]  <= in_first ? in_first_derivative : first_derivative_tap[k-1];
      second_derivative_tap[k] <= in_first ? in_second_derivative : second_derivative_tap[k-1];
    end
    for (int k = 2; k <= 3; k++) begin
      narrow_tap[k] <= in_first ? in_narrow : narrow_tap[k-1];
    end
    centre_tap[2] <= in_first ? in_centre : centre_tap[1];
  end

  // name columns c-2 (0) to c+2 (4)
  logic signed [20:0] wide0;
  logic signed [20:0] wide1;
  logic signed [20:0] wide2;
  logic signed [20:0] wide3;
  logic signed [20:0] wide4;
  logic signed [20:0] narrow1;
  logic signed [20:0] narrow2;
  logic signed [20:0] narrow3;
  logic signed [20:0] first0;
  logic signed [20:0] first1;
  logic signed [20:0] first3;
  logic signed [20:0] first4;
  logic signed [20:0] second0;
  logic signed [20:0] second1;
  logic signed [20:0] second2;
  logic signed [20:0] second3;
  logic signed [20:0] second4;

  assign wide0   = 21'(wide_tap[4]);
  assign wide1   = 21'(wide_tap[3]);
  assign wide2   = 21'(wide_tap[2]);
  assign wide3   = 21'(wide_tap[1]);
  assign wide4   = 21'(in_wide);
  assign narrow1 = 21'(narrow_tap[3]);
  assign narrow2 = 21'(narrow_tap[2]);
  assign narrow3 = 21'(narrow_tap[1]);
  assign first0  = 21'($signed(first_derivative_tap[4]));
  assign first1  = 21'($signed(first_derivative_tap[3]));
  assign first3  = 21'($signed(first_derivative_tap[1]));
  assign first4  = 21'(in_first_derivative);
  assign second0 = 21'($signed(second_derivative_tap[4]));
  assign second1 = 21'($signed(second_derivative_tap[3]));
  assign second2 = 21'($signed(second_derivative_tap[2]));
  assign second3 = 21'($signed(second_derivative_tap[1]));
  assign second4 = 21'(in_second_derivative);

  // sum the horizontal passes
  logic        [19:0] wide_sum;
  logic        [15:0] narrow_sum;
  logic signed [17:0] gxx;
  logic signed [17:0] gyy;
  logic signed [17:0] gxy;
  logic        [11:0] sum_centre;

  clock_gate u_gate_sum (
    .clk       (unit_clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    wide_sum   <= 20'(wide0 + (wide1 <<< 2) + (wide2 <<< 2) + (wide2 <<< 1) + (wide3 <<< 2) + wide4);
    narrow_sum <= 16'(narrow1 + (narrow2 <<< 1) + narrow3);
    gxx        <= 18'(wide0 - (wide2 <<< 1) + wide4);
    gyy        <= 18'(second0 + (second1 <<< 2) + (second2 <<< 2) + (second2 <<< 1) + (second3 <<< 2) + second4);
    gxy        <= 18'(first4 - first0 + ((first3 - first1) <<< 1));
    sum_centre <= centre_tap[2];
  end

  // round DoG and negated basis
  logic signed [22:0] dog_round;
  logic signed [22:0] basis0_round;
  logic signed [22:0] basis1_round;
  logic signed [22:0] basis2_round;

  assign dog_round    = (23'(narrow_sum) <<< 4) - 23'(wide_sum) + 23'sd32;
  assign basis0_round = 23'sd64 - 23'(gxx) - 23'(gyy);
  assign basis1_round = 23'sd64 - 23'(gxx) + 23'(gyy);
  assign basis2_round = 23'sd32 - 23'(gxy);

  // Keep DoG in 15 bits and the basis in 13 bits. With 12-bit pixels DoG stays within
  // +-16380 and the basis within +-2048, so the 16-bit saturation never acts and the
  // narrower words give the same results here and in the steering multipliers.
  logic signed [14:0] dog;
  logic signed [12:0] basis0;
  logic signed [12:0] basis1;
  logic signed [12:0] basis2;
  logic        [11:0] centre;

  clock_gate u_gate_result (
    .clk       (unit_clk),
    .enable    (sum_valid),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    dog    <= 15'(dog_round >>> 6);
    basis0 <= 13'(basis0_round >>> 7);
    basis1 <= 13'(basis1_round >>> 7);
    basis2 <= 13'(basis2_round >>> 6);
    centre <= sum_centre;
  end

  // track valid per stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid    <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      sum_valid    <= in_valid;
      result_valid <= sum_valid;
    end
  end

  // Delay the results to meet the eigen result. Every stage loads on its own incoming
  // valid to keep the alignment across gaps in the stream.
  logic [DELAY_STAGES:0][WORD_BITS-1:0] delay_word;
  logic [DELAY_STAGES:0]                delay_valid;

  assign delay_word[0]  = {dog, basis0, basis1, basis2, centre};
  assign delay_valid[0] = result_valid;

  for (genvar stage = 1; stage <= DELAY_STAGES; stage++) begin : g_delay
    logic stage_clk;

    clock_gate u_gate_delay (
      .clk       (unit_clk),
      .enable    (delay_valid[stage-1]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      delay_word[stage] <= delay_word[stage-1];
    end

  end

  // track the delay valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid[DELAY_STAGES:1] <= '0;
    end else begin
      delay_valid[DELAY_STAGES:1] <= delay_valid[DELAY_STAGES-1:0];
    end
  end

  assign out_valid  = delay_valid[DELAY_STAGES];
  assign out_dog    = delay_word[DELAY_STAGES][65:51];
  assign out_basis0 = delay_word[DELAY_STAGES][50:38];
  assign out_basis1 = delay_word[DELAY_STAGES][37:25];
  assign out_basis2 = delay_word[DELAY_STAGES][24:12];
  assign out_centre = delay_word[DELAY_STAGES][11:0];

  assign active = sum_valid | |delay_valid;

endmodule

// Pixel datapath

module pixel_path #(
  parameter int EIGEN_BITS = 12
) (
  input  logic         clk,
  input  logic         unit_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         win_shift,
  input  logic [59:0]  win_col,
  input  logic         win_first,
  input  logic         win_flush,
  input  logic         win_flush2,
  input  logic         win_grad_top,
  input  logic         win_grad_bottom,
  input  logic         win_out_valid,
  input  logic         win_out_sof,
  input  logic         win_out_eol,
  input  logic         win_abandon,
  input  logic         bypass,
  input  logic [11:0]  threshold,
  input  logic [15:0]  noise_floor,
  input  logic [4:0]   trace_scale,
  input  logic [511:0] gain_table,
  output logic         out_tvalid,
  output logic         out_tuser,
  output logic         out_tlast,
  output logic [11:0]  out_tdata,
  output logic         busy
);

  localparam int E               = EIGEN_BITS;
  localparam int COLUMN_STAGES   = 2;
  localparam int GRADIENT_STAGES = 5;
  localparam int BANK_STAGES     = 2;
  localparam int EIGEN_LATENCY   = 22;
  localparam int BLEND_STAGES    = 9;
  localparam int OUTPUT_STAGES   = 3;
  localparam int DELAY_STAGES    = GRADIENT_STAGES + EIGEN_LATENCY - BANK_STAGES;
  localparam int LATENCY         = COLUMN_STAGES + GRADIENT_STAGES + EIGEN_LATENCY + BLEND_STAGES + OUTPUT_STAGES;
  localparam int FRAME_STAGES    = LATENCY - 1;

  // mark column 1, the column after the first
  logic after_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_first <= 1'b0;
    end else if (win_shift) begin
      after_first <= win_first;
    end
  end

  // carry the framing flags to the output register
  logic [FRAME_STAGES:0][3:0] frame_flags;
  logic                       frame_busy;

  assign frame_flags[0] = {win_abandon, win_out_eol, win_out_sof, win_shift & win_out_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_flags[FRAME_STAGES:1] <= '0;
    end else begin
      frame_flags[FRAME_STAGES:1] <= frame_flags[FRAME_STAGES-1:0];
    end
  end

  // report frames in flight
  always_comb begin
    frame_busy = 1'b0;
    for (int stage = 1; stage <= FRAME_STAGES; stage++) begin
      frame_busy = frame_busy | frame_flags[stage][0] | frame_flags[stage][3];
    end
  end

  // filter columns
  logic               column_valid;
  logic               column_first;
  logic               column_second;
  logic               column_flush2;
  logic               column_top;
  logic               column_bottom;
  logic [15:0]        wide;
  logic [13:0]        narrow;
  logic signed [15:0] first_derivative;
  logic signed [14:0] second_derivative;
  logic [11:0]        centre;
  logic [13:0]        sobel_smooth;
  logic signed [12:0] sobel_difference;
  logic               column_active;

  column_filter u_column_filter (
    .clk                   (clk),
    .unit_clk              (unit_clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .in_valid              (win_shift),
    .in_column             (win_col),
    .in_first              (win_first),
    .in_second             (after_first),
    .in_flush              (win_flush),
    .in_flush2             (win_flush2),
    .in_top                (win_grad_top),
    .in_bottom             (win_grad_bottom),
    .out_valid             (column_valid),
    .out_first             (column_first),
    .out_second            (column_second),
    .out_flush2            (column_flush2),
    .out_top               (column_top),
    .out_bottom            (column_bottom),
    .out_wide              (wide),
    .out_narrow            (narrow),
    .out_first_derivative  (first_derivative),
    .out_second_derivative (second_derivative),
    .out_centre            (centre),
    .out_sobel_smooth      (sobel_smooth),
    .out_sobel_difference  (sobel_difference),
    .active                (column_active)
  );

  // filter and delay the window
  logic               bank_valid;
  logic signed [14:0] dog;
  logic signed [12:0] basis0;
  logic signed [12:0] basis1;
  logic signed [12:0] basis2;
  logic [11:0]        bank_centre;
  logic               bank_active;

  filter_bank #(
    .DELAY_STAGES (DELAY_STAGES)
  ) u_filter_bank (
    .clk                  (clk),
    .unit_clk             (unit_clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .in_valid             (column_valid),
    .in_first             (column_first),
    .in_wide              (wide),
    .in_narrow            (narrow),
    .in_first_derivative  (first_derivative),
    .in_second_derivative (second_derivative),
    .in_centre            (centre),
    .out_valid            (bank_valid),
    .out_dog              (dog),
    .out_basis0           (basis0),
    .out_basis1           (basis1),
    .out_basis2           (basis2),
    .out_centre           (bank_centre),
    .active               (bank_active)
  );

  // build the gradient tensor
  logic               tensor_valid;
  logic [18:0]        tensor_a;
  logic signed [19:0] tensor_b;
  logic [18:0]        tensor_c;
  logic               tensor_active;

  gradient_tensor u_gradient_tensor (
    .clk                 (clk),
    .unit_clk            (unit_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .in_valid            (column_valid),
    .in_first            (column_first),
    .in_second           (column_second),
    .in_flush2           (column_flush2),
    .in_top              (column_top),
    .in_bottom           (column_bottom),
    .in_sobel_smooth     (sobel_smooth),
    .in_sobel_difference (sobel_difference),
    .out_valid           (tensor_valid),
    .out_a               (tensor_a),
    .out_b               (tensor_b),
    .out_c               (tensor_c),
    .active              (tensor_active)
  );

  // Leave the eigen valid open. The matched delay carries the same valid and covers the
  // eigen pipeline in busy.
  logic signed [E-1:0] cos2;
  logic signed [E-1:0] sin2;
  logic [E-1:0]        coherence;
  logic [19:0]         trace;

  eigen #(
    .EIGEN_BITS (EIGEN_BITS),
    .LATENCY    (EIGEN_LATENCY)
  ) u_eigen (
    .clk         (clk),
    .unit_clk    (unit_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (tensor_valid),
    .tensor_a    (tensor_a),
    .tensor_b    (tensor_b),
    .tensor_c    (tensor_c),
    .noise_floor (noise_floor),
    .out_valid   (),
    .cos2        (cos2),
    .sin2        (sin2),
    .coherence   (coherence),
    .trace       (trace)
  );

  // steer, blend and isolate
  logic               gain_load;
  logic               blend_valid;
  logic               sharpen;
  logic signed [15:0] detail;
  logic [11:0]        blend_centre;
  logic               blend_active;

  steer_blend #(
    .EIGEN_BITS (EIGEN_BITS)
  ) u_steer_blend (
    .clk          (clk),
    .unit_clk     (unit_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (bank_valid),
    .in_dog       (dog),
    .in_basis0    (basis0),
    .in_basis1    (basis1),
    .in_basis2    (basis2),
    .in_centre    (bank_centre),
    .in_cos2      (cos2),
    .in_sin2      (sin2),
    .in_coherence (coherence),
    .bypass       (bypass),
    .threshold    (threshold),
    .gain_load    (gain_load),
    .out_valid    (blend_valid),
    .out_sharpen  (sharpen),
    .out_detail   (detail),
    .out_centre   (blend_centre),
    .active       (blend_active)
  );

  // apply gain and frame the output
  logic output_active;

  gain_output #(
    .EIGEN_BITS   (EIGEN_BITS),
    .INDEX_STAGES (BLEND_STAGES - 1)
  ) u_gain_output (
    .clk            (clk),
    .unit_clk       (unit_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .in_index_valid (bank_valid),
    .in_coherence   (coherence),
    .in_trace       (trace),
    .trace_scale    (trace_scale),
    .gain_table     (gain_table),
    .in_gain_load   (gain_load),
    .in_valid       (blend_valid),
    .in_sharpen     (sharpen),
    .in_detail      (detail),
    .in_centre      (blend_centre),
    .in_beat        (frame_flags[FRAME_STAGES][0]),
    .in_sof         (frame_flags[FRAME_STAGES][1]),
    .in_eol         (frame_flags[FRAME_STAGES][2]),
    .in_abandon     (frame_flags[FRAME_STAGES][3]),
    .out_tvalid     (out_tvalid),
    .out_tuser      (out_tuser),
    .out_tlast      (out_tlast),
    .out_tdata      (out_tdata),
    .active         (output_active)
  );

  assign busy = frame_busy | column_active | bank_active | tensor_active | blend_active | output_active;

endmodule

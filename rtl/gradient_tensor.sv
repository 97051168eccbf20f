// Gradient and tensor

module gradient_tensor (
  input  logic               clk,
  input  logic               unit_clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_second,
  input  logic               in_flush2,
  input  logic               in_top,
  input  logic               in_bottom,
  input  logic [13:0]        in_sobel_smooth,
  input  logic signed [12:0] in_sobel_difference,
  output logic               out_valid,
  output logic [18:0]        out_a,
  output logic signed [19:0] out_b,
  output logic [18:0]        out_c,
  output logic               active
);

  // track valid per stage
  logic gradient_valid;
  logic row_valid;
  logic product_valid;
  logic vertical_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gradient_valid <= 1'b0;
      row_valid      <= 1'b0;
      product_valid  <= 1'b0;
      vertical_valid <= 1'b0;
      out_valid      <= 1'b0;
    end else begin
      gradient_valid <= in_valid;
      row_valid      <= gradient_valid;
      product_valid  <= row_valid;
      vertical_valid <= product_valid;
      out_valid      <= vertical_valid;
    end
  end

  // shift the Sobel taps
  logic               sobel_clk;
  logic [2:1][13:0] smooth_tap;
  logic [2:1][12:0] difference_tap;

  clock_gate u_gate_sobel (
    .clk       (unit_clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (sobel_clk)
  );

  always_ff @(posedge sobel_clk) begin
    smooth_tap[1]     <= in_sobel_smooth;
    difference_tap[1] <= in_sobel_difference;
    smooth_tap[2]     <= in_first ? in_sobel_smooth : smooth_tap[1];
    difference_tap[2] <= in_first ? in_sobel_difference : difference_tap[1];
  end

  // apply horizontal Sobel passes
  logic signed [15:0] ix_round;
  logic signed [15:0] iy_round;
  logic signed [8:0]  gx_wide;
  logic signed [8:0]  gy_wide;

  assign ix_round = 16'(in_sobel_smooth) - 16'(smooth_tap[2]) + 16'sd64;
  assign iy_round = 16'($signed(difference_tap[2])) + (16'($signed(difference_tap[1])) <<< 1) + 16'(in_sobel_difference) + 16'sd64;
  assign gx_wide  = 9'(ix_round >>> 7);
  assign gy_wide  = 9'(iy_round >>> 7);

  function automatic logic signed [7:0] saturate8(input logic signed [8:0] value);
    if (value > 9'sd127) begin
      return 8'sh7f;
    end
    if (value < -9'sd128) begin
      return 8'sh80;
    end
    return value[7:0];
  endfunction

  logic              gradient_clk;
  logic signed [7:0] gx;
  logic signed [7:0] gy;
  logic              gradient_first;
  logic              gradient_second;
  logic              gradient_flush2;
  logic              gradient_top;
  logic              gradient_bottom;

  clock_gate u_gate_gradient (
    .clk       (unit_clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (gradient_clk)
  );

  always_ff @(posedge gradient_clk) begin
    gx              <= saturate8(gx_wide);
    gy              <= saturate8(gy_wide);
    gradient_first  <= in_first;
    gradient_second <= in_second;
    gradient_flush2 <= in_flush2;
    gradient_top    <= in_top;
    gradient_bottom <= in_bottom;
  end

  // store row y-1, fetch rows y-2 and y-3
  logic [15:0] stored_middle;
  logic [15:0] stored_top;

  gradient_store u_gradient_store (
    .unit_clk    (unit_clk),
    .scan_en     (scan_en),
    .in_valid    (gradient_valid),
    .in_first    (gradient_first),
    .in_flush2   (gradient_flush2),
    .in_gradient ({gx, gy}),
    .out_middle  (stored_middle),
    .out_top     (stored_top)
  );

  // Clamp the gradient rows at the frame edges. A missing row y-3 (above) or y-1 (below)
  // takes row y-2, which is then row 0 or row H-1.
  logic              row_clk;
  logic [2:0][7:0]   row_gx;
  logic [2:0][7:0]   row_gy;
  logic              row_second;
  logic              row_flush2;

  clock_gate u_gate_row (
    .clk       (unit_clk),
    .enable    (gradient_valid),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_gx[0]  <= gradient_top ? stored_middle[15:8] : stored_top[15:8];
    row_gy[0]  <= gradient_top ? stored_middle[7:0] : stored_top[7:0];
    row_gx[1]  <= stored_middle[15:8];
    row_gy[1]  <= stored_middle[7:0];
    row_gx[2]  <= gradient_bottom ? stored_middle[15:8] : gx;
    row_gy[2]  <= gradient_bottom ? stored_middle[7:0] : gy;
    row_second <= gradient_second;
    row_flush2 <= gradient_flush2;
  end

  // multiply gradients per row
  logic               product_clk;
  logic [2:0][14:0]   product_xx;
  logic [2:0][15:0]   product_xy;
  logic [2:0][14:0]   product_yy;
  logic               product_second;
  logic               product_flush2;

  clock_gate u_gate_product (
    .clk       (unit_clk),
    .enable    (row_valid),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int k = 0; k < 3; k++) begin
      product_xx[k] <= 15'($signed(row_gx[k]) * $signed(row_gx[k]));
      product_xy[k] <= 16'($signed(row_gx[k]) * $signed(row_gy[k]));
      product_yy[k] <= 15'($signed(row_gy[k]) * $signed(row_gy[k]));
    end
    product_second <= row_second;
    product_flush2 <= row_flush2;
  end

  // Smooth vertically. The second flush column holds the last real column here to clamp
  // the tensor window at the right edge.
  logic               vertical_clk;
  logic               vertical_flag_clk;
  logic        [16:0] vertical_a;
  logic signed [17:0] vertical_b;
  logic        [16:0] vertical_c;
  logic               vertical_second;

  clock_gate u_gate_vertical (
    .clk       (unit_clk),
    .enable    (product_valid & ~product_flush2),
    .scan_en   (scan_en),
    .gated_clk (vertical_clk)
  );

  always_ff @(posedge vertical_clk) begin
    vertical_a <= 17'(product_xx[0]) + (17'(product_xx[1]) << 1) + 17'(product_xx[2]);
    vertical_b <= 18'($signed(product_xy[0])) + (18'($signed(product_xy[1])) <<< 1) + 18'($signed(product_xy[2]));
    vertical_c <= 17'(product_yy[0]) + (17'(product_yy[1]) << 1) + 17'(product_yy[2]);
  end

  clock_gate u_gate_vertical_flag (
    .clk       (unit_clk),
    .enable    (product_valid),
    .scan_en   (scan_en),
    .gated_clk (vertical_flag_clk)
  );

  always_ff @(posedge vertical_flag_clk) begin
    vertical_second <= product_second;
  end

  // Shift the tensor taps (tap k holds gradient column g-k). Gradient column 0 fills both
  // taps to clamp the tensor window at the left edge.
  logic               tensor_tap_clk;
  logic [2:1][16:0]   a_tap;
  logic [2:1][17:0]   b_tap;
  logic [2:1][16:0]   c_tap;

  clock_gate u_gate_tensor_tap (
    .clk       (unit_clk),
    .enable    (vertical_valid),
    .scan_en   (scan_en),
    .gated_clk (tensor_tap_clk)
  );

  always_ff @(posedge tensor_tap_clk) begin
    a_tap[1] <= vertical_a;
    b_tap[1] <= vertical_b;
    c_tap[1] <= vertical_c;
    a_tap[2] <= vertical_second ? vertical_a : a_tap[1];
    b_tap[2] <= vertical_second ? vertical_b : b_tap[1];
    c_tap[2] <= vertical_second ? vertical_c : c_tap[1];
  end

  // smooth horizontally
  logic tensor_clk;

  clock_gate u_gate_tensor (
    .clk       (unit_clk),
    .enable    (vertical_valid),
    .scan_en   (scan_en),
    .gated_clk (tensor_clk)
  );

  always_ff @(posedge tensor_clk) begin
    out_a <= 19'(a_tap[2]) + (19'(a_tap[1]) << 1) + 19'(vertical_a);
    out_b <= 20'($signed(b_tap[2])) + (20'($signed(b_tap[1])) <<< 1) + 20'(vertical_b);
    out_c <= 19'(c_tap[2]) + (19'(c_tap[1]) << 1) + 19'(vertical_c);
  end

  assign active = gradient_valid | row_valid | product_valid | vertical_valid | out_valid;

endmodule

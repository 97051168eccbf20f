// Column filters

module column_filter (
  input  logic               clk,
  input  logic               unit_clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic [59:0]        in_column,
  input  logic               in_first,
  input  logic               in_second,
  input  logic               in_flush,
  input  logic               in_flush2,
  input  logic               in_top,
  input  logic               in_bottom,
  output logic               out_valid,
  output logic               out_first,
  output logic               out_second,
  output logic               out_flush2,
  output logic               out_top,
  output logic               out_bottom,
  output logic [15:0]        out_wide,
  output logic [13:0]        out_narrow,
  output logic signed [15:0] out_first_derivative,
  output logic signed [14:0] out_second_derivative,
  output logic [11:0]        out_centre,
  output logic [13:0]        out_sobel_smooth,
  output logic signed [12:0] out_sobel_difference,
  output logic               active
);

  logic        input_clk;
  logic        column_clk;
  logic        flag_clk;
  logic        input_valid;
  logic [59:0] column;
  logic        first;
  logic        second;
  logic        flush;
  logic        flush2;
  logic        top;
  logic        bottom;

  // register the window column
  clock_gate u_gate_input (
    .clk       (unit_clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    column <= in_column;
    first  <= in_first;
    second <= in_second;
    flush  <= in_flush;
    flush2 <= in_flush2;
    top    <= in_top;
    bottom <= in_bottom;
  end

  // track valid per stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      out_valid   <= 1'b0;
    end else begin
      input_valid <= in_valid;
      out_valid   <= input_valid;
    end
  end

  // split the column into rows y-4 (row0) to y (row4)
  logic signed [16:0] row0;
  logic signed [16:0] row1;
  logic signed [16:0] row2;
  logic signed [16:0] row3;
  logic signed [16:0] row4;

  assign row0 = 17'(column[11:0]);
  assign row1 = 17'(column[23:12]);
  assign row2 = 17'(column[35:24]);
  assign row3 = 17'(column[47:36]);
  assign row4 = 17'(column[59:48]);

  // apply the vertical passes
  logic signed [16:0] wide;
  logic signed [16:0] narrow;
  logic signed [16:0] first_derivative;
  logic signed [16:0] second_derivative;
  logic signed [16:0] sobel_smooth;
  logic signed [16:0] sobel_difference;

  assign wide              = row0 + (row1 <<< 2) + (row2 <<< 2) + (row2 <<< 1) + (row3 <<< 2) + row4;
  assign narrow            = row1 + (row2 <<< 1) + row3;
  assign first_derivative  = row4 - row0 + ((row3 - row1) <<< 1);
  assign second_derivative = row0 + row4 - (row2 <<< 1);
  assign sobel_smooth      = row2 + (row3 <<< 1) + row4;
  assign sobel_difference  = row4 - row2;

  // Hold the last real column through the flush columns. The horizontal passes then see
  // the right edge replicated.
  clock_gate u_gate_column (
    .clk       (unit_clk),
    .enable    (input_valid & ~flush),
    .scan_en   (scan_en),
    .gated_clk (column_clk)
  );

  always_ff @(posedge column_clk) begin
    out_wide              <= wide[15:0];
    out_narrow            <= narrow[13:0];
    out_first_derivative  <= first_derivative[15:0];
    out_second_derivative <= second_derivative[14:0];
    out_centre            <= column[35:24];
    out_sobel_smooth      <= sobel_smooth[13:0];
    out_sobel_difference  <= sobel_difference[12:0];
  end

  // carry the column qualifiers
  clock_gate u_gate_flag (
    .clk       (unit_clk),
    .enable    (input_valid),
    .scan_en   (scan_en),
    .gated_clk (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    out_first  <= first;
    out_second <= second;
    out_flush2 <= flush2;
    out_top    <= top;
    out_bottom <= bottom;
  end

  assign active = input_valid | out_valid;

endmodule

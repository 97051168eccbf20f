// Gradient line store

module gradient_store (
  input  logic        unit_clk,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_flush2,
  input  logic [15:0] in_gradient,
  output logic [15:0] out_middle,
  output logic [15:0] out_top
);

  logic        count_clk;
  logic [10:0] column;
  logic [1:0]  lane;
  logic [8:0]  word;
  logic        real_column;

  // Keep the first column of a line (gradient column -1) and the second flush column
  // (column W) away from the store. The first column only restarts the count.
  assign real_column = in_valid & ~in_first & ~in_flush2;
  assign lane        = column[1:0];
  assign word        = column[10:2];

  // count gradient columns
  clock_gate u_gate_count (
    .clk       (unit_clk),
    .enable    (in_valid & ~in_flush2),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (in_first) begin
      column <= '0;
    end else begin
      column <= column + 11'd1;
    end
  end

  // Read the next word at lane 1 and write the finished word at lane 3, which gives each
  // macro one read and one write per four columns. Word 0 of the next line is read at the
  // second flush column.
  logic       read;
  logic       write;
  logic       access;
  logic [8:0] address;

  assign read    = (real_column & (lane == 2'd1)) | (in_valid & in_flush2);
  assign write   = real_column & (lane == 2'd3);
  assign access  = read | write;
  assign address = in_flush2 ? 9'd0 : (write ? word : word + 9'd1);

  // gather lanes 0 to 2 of the new row
  logic             lane0_clk;
  logic             lane1_clk;
  logic             lane2_clk;
  logic [2:0][15:0] gather;
  logic [63:0]      middle_word;
  logic [63:0]      top_word;
  logic [63:0]      middle_read;
  logic [63:0]      top_read;

  clock_gate u_gate_lane0 (
    .clk       (unit_clk),
    .enable    (real_column & (lane == 2'd0)),
    .scan_en   (scan_en),
    .gated_clk (lane0_clk)
  );

  clock_gate u_gate_lane1 (
    .clk       (unit_clk),
    .enable    (real_column & (lane == 2'd1)),
    .scan_en   (scan_en),
    .gated_clk (lane1_clk)
  );

  clock_gate u_gate_lane2 (
    .clk       (unit_clk),
    .enable    (real_column & (lane == 2'd2)),
    .scan_en   (scan_en),
    .gated_clk (lane2_clk)
  );

  // Keep the words read for this slot at lane 0, because the read for the next word at
  // lane 1 replaces the landing registers.
  always_ff @(posedge lane0_clk) begin
    gather[0]   <= in_gradient;
    middle_word <= middle_read;
    top_word    <= top_read;
  end

  always_ff @(posedge lane1_clk) begin
    gather[1] <= in_gradient;
  end

  always_ff @(posedge lane2_clk) begin
    gather[2] <= in_gradient;
  end

  // cascade G0 (row y-2) into G1 (row y-3)
  sram_512x64 u_g0 (
    .clk     (unit_clk),
    .scan_en (scan_en),
    .enable  (access),
    .write   (write),
    .addr    (address),
    .wdata   ({in_gradient, gather[2], gather[1], gather[0]}),
    .rdata   (middle_read)
  );

  sram_512x64 u_g1 (
    .clk     (unit_clk),
    .scan_en (scan_en),
    .enable  (access),
    .write   (write),
    .addr    (address),
    .wdata   (middle_word),
    .rdata   (top_read)
  );

  // select this column's lane
  always_comb begin
    if (lane == 2'd0) begin
      out_middle = middle_read[15:0];
      out_top    = top_read[15:0];
    end else begin
      out_middle = middle_word[16*lane +: 16];
      out_top    = top_word[16*lane +: 16];
    end
  end

endmodule

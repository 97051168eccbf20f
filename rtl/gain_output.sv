// Gain and output

module gain_output #(
  parameter int EIGEN_BITS   = 12,
  parameter int INDEX_STAGES = 8
) (
  input  logic                  clk,
  input  logic                  unit_clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  in_index_valid,
  input  logic [EIGEN_BITS-1:0] in_coherence,
  input  logic [19:0]           in_trace,
  input  logic [4:0]            trace_scale,
  input  logic [511:0]          gain_table,
  input  logic                  in_gain_load,
  input  logic                  in_valid,
  input  logic                  in_sharpen,
  input  logic signed [15:0]    in_detail,
  input  logic [11:0]           in_centre,
  input  logic                  in_beat,
  input  logic                  in_sof,
  input  logic                  in_eol,
  input  logic                  in_abandon,
  output logic                  out_tvalid,
  output logic                  out_tuser,
  output logic                  out_tlast,
  output logic [11:0]           out_tdata,
  output logic                  active
);

  localparam int E = EIGEN_BITS;

  // index by coherence and trace bins
  logic [19:0] trace_shifted;
  logic [2:0]  trace_bin;
  logic [5:0]  index_next;

  assign trace_shifted = in_trace >> trace_scale;
  assign trace_bin     = (trace_shifted > 20'd7) ? 3'd7 : trace_shifted[2:0];
  assign index_next    = {in_coherence[E-1:E-3], trace_bin};

  // carry the index to the cycle before the gain register
  logic [INDEX_STAGES:0]      index_valid;
  logic [INDEX_STAGES:0][5:0] index;

  assign index_valid[0] = in_index_valid;
  assign index[0]       = index_next;

  for (genvar stage = 1; stage <= INDEX_STAGES; stage++) begin : g_index
    logic index_clk;

    clock_gate u_gate_index (
      .clk       (unit_clk),
      .enable    (index_valid[stage-1]),
      .scan_en   (scan_en),
      .gated_clk (index_clk)
    );

    always_ff @(posedge index_clk) begin
      index[stage] <= index[stage-1];
    end

  end

  // track the index valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_valid[INDEX_STAGES:1] <= '0;
    end else begin
      index_valid[INDEX_STAGES:1] <= index_valid[INDEX_STAGES-1:0];
    end
  end

  // look up the gain
  logic       gain_clk;
  logic [7:0] gain;

  clock_gate u_gate_gain (
    .clk       (unit_clk),
    .enable    (in_gain_load),
    .scan_en   (scan_en),
    .gated_clk (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    gain <= gain_table[8*index[INDEX_STAGES] +: 8];
  end

  // Multiply detail by each half of the gain, and add the halves in the next stage, to keep
  // each stage within the cycle.
  logic               product_clk;
  logic               plain_clk;
  logic               product_valid;
  logic signed [20:0] product_high;
  logic signed [20:0] product_low;
  logic [11:0]        centre_early;
  logic               sharpen_early;

  clock_gate u_gate_product (
    .clk       (unit_clk),
    .enable    (in_valid & in_sharpen),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_high <= $signed({1'b0, gain[7:4]}) * in_detail;
    product_low  <= $signed({1'b0, gain[3:0]}) * in_detail;
  end

  clock_gate u_gate_plain (
    .clk       (unit_clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (plain_clk)
  );

  always_ff @(posedge plain_clk) begin
    centre_early  <= in_centre;
    sharpen_early <= in_sharpen;
  end

  // add the partial products
  logic               sum_clk;
  logic               carry_clk;
  logic               sum_valid;
  logic signed [23:0] product;
  logic [11:0]        centre;
  logic               sharpen;

  clock_gate u_gate_sum (
    .clk       (unit_clk),
    .enable    (product_valid & sharpen_early),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    product <= (24'(product_high) <<< 4) + 24'(product_low);
  end

  clock_gate u_gate_carry (
    .clk       (unit_clk),
    .enable    (product_valid),
    .scan_en   (scan_en),
    .gated_clk (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    centre  <= centre_early;
    sharpen <= sharpen_early;
  end

  // add the rounded detail and clamp to 12 bits
  logic signed [23:0] product_round;
  logic signed [16:0] sum;
  logic [11:0]        sharpened;

  assign product_round = (product + 24'sd128) >>> 8;
  assign sum           = 17'(centre) + 17'(product_round);

  always_comb begin
    if (sum < 17'sd0) begin
      sharpened = 12'd0;
    end else if (sum > 17'sd4095) begin
      sharpened = 12'd4095;
    end else begin
      sharpened = sum[11:0];
    end
  end

  // Close an open output line of an abandoned frame with one extra beat of data 0 and
  // TLAST. Downstream would otherwise merge it with the next line.
  logic line_open;
  logic closing;
  logic output_clk;

  assign closing = in_abandon & line_open;

  clock_gate u_gate_output (
    .clk       (unit_clk),
    .enable    (in_beat | closing),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (closing) begin
      out_tdata <= 12'd0;
    end else if (sharpen) begin
      out_tdata <= sharpened;
    end else begin
      out_tdata <= centre;
    end
  end

  // drive the framing flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      sum_valid     <= 1'b0;
      out_tvalid    <= 1'b0;
      out_tuser     <= 1'b0;
      out_tlast     <= 1'b0;
      line_open     <= 1'b0;
    end else begin
      product_valid <= in_valid;
      sum_valid     <= product_valid;
      out_tvalid    <= in_beat | closing;
      out_tuser     <= in_beat & in_sof;
      out_tlast     <= (in_beat & in_eol) | closing;
      if (in_beat) begin
        line_open <= ~in_eol;
      end else if (closing) begin
        line_open <= 1'b0;
      end
    end
  end

  assign active = |index_valid[INDEX_STAGES:1] | product_valid | sum_valid | out_tvalid | line_open;

endmodule

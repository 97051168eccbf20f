// Eigen unit testbench

`timescale 1ns / 1ps

module eigen_tb #(
  parameter int EIGEN_BITS = 10
);

  localparam int E           = EIGEN_BITS;
  localparam int LATENCY     = 22;
  localparam int MAX_VECTORS = 16384;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                in_valid = 1'b0;
  logic [18:0]         tensor_a = '0;
  logic signed [19:0]  tensor_b = '0;
  logic [18:0]         tensor_c = '0;
  logic [15:0]         noise_floor = '0;
  logic                out_valid;
  logic signed [E-1:0] cos2;
  logic signed [E-1:0] sin2;
  logic [E-1:0]        coherence;
  logic [19:0]         trace;

  eigen #(
    .EIGEN_BITS (E),
    .LATENCY    (LATENCY)
  ) u_eigen (
    .clk         (clk),
    .unit_clk    (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .in_valid    (in_valid),
    .tensor_a    (tensor_a),
    .tensor_b    (tensor_b),
    .tensor_c    (tensor_c),
    .noise_floor (noise_floor),
    .out_valid   (out_valid),
    .cos2        (cos2),
    .sin2        (sin2),
    .coherence   (coherence),
    .trace       (trace)
  );

  always #4.1665 clk = ~clk;

  logic [159:0] vectors [MAX_VECTORS];
  int           vector_count = 0;
  int           cycle = 0;
  int           issued = 0;
  int           checked = 0;
  int           mismatches = 0;
  int           gap_percent;
  int           expected_index [$];
  int           issue_cycle [$];

  // load vectors
  initial begin
    string path;
    string line;
    int    file;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = $sformatf("tests/cases/eigen/E%0d.hex", E);
    end
    if (!$value$plusargs("gaps=%d", gap_percent)) begin
      gap_percent = 30;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("eigen_tb: cannot open %s", path);
    end else begin
      while (!$feof(file) && vector_count < MAX_VECTORS) begin
        if ($fgets(line, file) != 0 && line.substr(0, 1) != "//" &&
            $sscanf(line, "%h", vectors[vector_count]) == 1) begin
          vector_count++;
        end
      end
      $fclose(file);
    end
    $display("eigen_tb: EIGEN_BITS=%0d, %0d vectors from %s, %0d%% idle cycles", E, vector_count,
             path, gap_percent);
  end

  // count cycles
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Drive on the falling edge. The stage registers sit behind clock gates, so an input changed
  // at the rising edge would race the gated clock in simulation.
  initial begin
    repeat (5) @(negedge clk);
    rst_n <= 1'b1;
    repeat (3) @(negedge clk);
    if (vector_count == 0) begin
      $display("eigen_tb: no vectors");
      $display("UNIT FAIL");
      $finish;
    end
    for (int i = 0; i < vector_count; i++) begin
      while ($urandom_range(99) < gap_percent) begin
        @(negedge clk);
        in_valid    <= 1'b0;
        tensor_a    <= 19'($urandom);
        tensor_b    <= 20'($urandom);
        tensor_c    <= 19'($urandom);
        noise_floor <= 16'($urandom);
      end
      @(negedge clk);
      in_valid    <= 1'b1;
      tensor_a    <= vectors[i][159:141];
      tensor_b    <= vectors[i][140:121];
      tensor_c    <= vectors[i][120:102];
      noise_floor <= vectors[i][101:86];
      if (i % 1000 == 999) begin
        $display("eigen_tb: %0d vectors driven, %0d checked, %0d mismatches", i + 1, checked,
                 mismatches);
      end
    end
    @(negedge clk);
    in_valid <= 1'b0;
    repeat (LATENCY + 4) @(posedge clk);
    if (expected_index.size() != 0) begin
      $display("eigen_tb: %0d results never appeared", expected_index.size());
      mismatches += expected_index.size();
    end
    $display("eigen_tb: %0d of %0d vectors checked, %0d mismatches", checked, vector_count,
             mismatches);
    if (mismatches == 0 && checked == vector_count) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

  // Compare at the clock edge, where both the issue and the result are sampled.
  always @(posedge clk) begin
    if (rst_n && in_valid) begin
      expected_index.push_back(issued);
      issue_cycle.push_back(cycle);
      issued++;
    end
    if (out_valid) begin
      if (expected_index.size() == 0) begin
        mismatches++;
        $display("eigen_tb: out_valid without an input at cycle %0d", cycle);
      end else begin
        check(expected_index.pop_front(), issue_cycle.pop_front());
      end
    end
  end

  task automatic check(int index, int issue);
    logic [159:0]       vector;
    logic signed [11:0] expected_cos;
    logic signed [11:0] expected_sin;
    logic [11:0]        expected_coherence;
    logic [19:0]        expected_trace;
    logic signed [11:0] actual_cos;
    logic signed [11:0] actual_sin;
    logic [11:0]        actual_coherence;
    vector             = vectors[index];
    expected_cos       = vector[85:74];
    expected_sin       = vector[73:62];
    expected_coherence = vector[61:50];
    expected_trace     = vector[49:30];
    actual_cos         = 12'(cos2);
    actual_sin         = 12'(sin2);
    actual_coherence   = 12'(coherence);
    checked++;
    if (cycle - issue != LATENCY || actual_cos !== expected_cos || actual_sin !== expected_sin ||
        actual_coherence !== expected_coherence || trace !== expected_trace) begin
      mismatches++;
      if (mismatches <= 10) begin
        $display("eigen_tb: vector %0d a=%0d b=%0d c=%0d nf=%0d latency %0d", index,
                 vector[159:141], $signed(vector[140:121]), vector[120:102], vector[101:86],
                 cycle - issue);
        $display("eigen_tb:   cos %0d (want %0d) sin %0d (want %0d)", actual_cos, expected_cos,
                 actual_sin, expected_sin);
        $display("eigen_tb:   coherence %0d (want %0d) trace %0d (want %0d)", actual_coherence,
                 expected_coherence, trace, expected_trace);
      end
    end
  endtask

endmodule

// Clock gate activity check

`timescale 1ns / 1ps

module gate_top;

  sharpen_tb bench ();

  localparam int MACROS = 6;
  localparam int FAILURE_REPORTS = 10;

  // The activity gate holds from the third edge after an output TLAST beat, so the
  // blanking window starts at the sixteenth to leave margin.
  localparam int DRAIN_EDGES = 16;

  // Gated clocks and macro pins
  logic              unit_clk;
  logic [MACROS-1:0] macro_clk;
  logic [MACROS-1:0] macro_enable;
  logic [MACROS-1:0] macro_read;
  string             macro_names [MACROS];

  assign unit_clk = bench.dut.u_unit_gate.gated_clk;

  assign macro_clk[0] = bench.dut.u_line_store.u_l0.u_gate.gated_clk;
  assign macro_clk[1] = bench.dut.u_line_store.u_l1.u_gate.gated_clk;
  assign macro_clk[2] = bench.dut.u_line_store.u_l2.u_gate.gated_clk;
  assign macro_clk[3] = bench.dut.u_line_store.u_l3.u_gate.gated_clk;
  assign macro_clk[4] = bench.dut.u_pixel_path.u_gradient_tensor.u_gradient_store.u_g0.u_gate.gated_clk;
  assign macro_clk[5] = bench.dut.u_pixel_path.u_gradient_tensor.u_gradient_store.u_g1.u_gate.gated_clk;

  assign macro_enable[0] = bench.dut.u_line_store.u_l0.u_macro.A_MEN;
  assign macro_enable[1] = bench.dut.u_line_store.u_l1.u_macro.A_MEN;
  assign macro_enable[2] = bench.dut.u_line_store.u_l2.u_macro.A_MEN;
  assign macro_enable[3] = bench.dut.u_line_store.u_l3.u_macro.A_MEN;
  assign macro_enable[4] = bench.dut.u_pixel_path.u_gradient_tensor.u_gradient_store.u_g0.u_macro.A_MEN;
  assign macro_enable[5] = bench.dut.u_pixel_path.u_gradient_tensor.u_gradient_store.u_g1.u_macro.A_MEN;

  assign macro_read[0] = bench.dut.u_line_store.u_l0.u_macro.A_REN;
  assign macro_read[1] = bench.dut.u_line_store.u_l1.u_macro.A_REN;
  assign macro_read[2] = bench.dut.u_line_store.u_l2.u_macro.A_REN;
  assign macro_read[3] = bench.dut.u_line_store.u_l3.u_macro.A_REN;
  assign macro_read[4] = bench.dut.u_pixel_path.u_gradient_tensor.u_gradient_store.u_g0.u_macro.A_REN;
  assign macro_read[5] = bench.dut.u_pixel_path.u_gradient_tensor.u_gradient_store.u_g1.u_macro.A_REN;

  initial begin
    macro_names[0] = "u_line_store.u_l0";
    macro_names[1] = "u_line_store.u_l1";
    macro_names[2] = "u_line_store.u_l2";
    macro_names[3] = "u_line_store.u_l3";
    macro_names[4] = "u_gradient_store.u_g0";
    macro_names[5] = "u_gradient_store.u_g1";
  end

  // Ports and macro pins in the middle of each cycle
  // These are the values that the next rising edge acts on, because the bench drives its
  // inputs an eighth of a period after the rising edge.
  logic              released;
  bit                reset_seen;
  logic              input_beat;
  logic              input_last;
  logic              output_beat;
  logic              output_last;
  logic [MACROS-1:0] access_next;
  logic [MACROS-1:0] read_next;

  initial begin
    released = 1'b0;
    reset_seen = 1'b0;
    input_beat = 1'b0;
    input_last = 1'b0;
    output_beat = 1'b0;
    output_last = 1'b0;
    access_next = '0;
    read_next = '0;
  end

  always @(negedge bench.core_clk) begin
    if (bench.core_rst_n === 1'b0) reset_seen = 1'b1;
    released = reset_seen && bench.core_rst_n === 1'b1;
    input_beat = bench.s_axis_luma_tvalid === 1'b1 && bench.s_axis_luma_tready === 1'b1;
    input_last = input_beat && bench.s_axis_luma_tlast === 1'b1;
    output_beat = bench.m_axis_luma_tvalid === 1'b1;
    output_last = output_beat && bench.m_axis_luma_tlast === 1'b1;
    access_next = macro_enable;
    read_next = macro_enable & macro_read;
  end

  // Run figures
  string test_name;
  int failures;
  int edges_checked;
  int unit_edges;
  int macro_edges [MACROS];
  int macro_accesses [MACROS];
  int macro_failures [MACROS];
  int windows_checked;
  int windows_skipped;
  int unit_failures;

  // Blanking window state
  bit armed;
  bit between_lines;
  bit window_active;
  longint window_start;
  longint window_first_open;
  int window_open_edges;
  logic [MACROS-1:0] read_before;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    failures = 0;
    edges_checked = 0;
    unit_edges = 0;
    windows_checked = 0;
    windows_skipped = 0;
    unit_failures = 0;
    for (int index = 0; index < MACROS; index++) begin
      macro_edges[index] = 0;
      macro_accesses[index] = 0;
      macro_failures[index] = 0;
    end
    armed = 1'b0;
    between_lines = 1'b1;
    window_active = 1'b0;
    read_before = '0;
  end

  function automatic void report(string message);
    failures++;
    if (failures <= FAILURE_REPORTS) $display("gate_top: [%s] cycle %0d: %s", test_name, bench.cycle, message);
    if (failures == FAILURE_REPORTS) $display("gate_top: [%s] further failures are counted, not printed", test_name);
  endfunction

  // Judge a finished blanking window
  function automatic void close_window(string ending);
    if (!window_active) return;
    window_active = 1'b0;
    windows_checked++;
    if (window_open_edges > 0) begin
      unit_failures++;
      report($sformatf("activity gate passed %0d edges in blanking from cycle %0d, first at cycle %0d, before %s",
                       window_open_edges, window_start, window_first_open, ending));
    end
  endfunction

  function automatic void open_window(longint start);
    window_active = 1'b1;
    window_start = start;
    window_open_edges = 0;
  endfunction

  // Judge each rising edge in its high phase
  always @(posedge bench.core_clk) begin
    logic              unit_passed;
    logic [MACROS-1:0] macro_passed;
    logic [MACROS-1:0] expected;
    string             action;
    string             state;

    #(bench.period_ns / 4.0);
    unit_passed = unit_clk;
    macro_passed = macro_clk;

    // Stop judging in core reset and start afresh after it, with the gate closed until the first beat
    if (!released) begin
      if (armed) close_window("a core reset");
      armed = 1'b0;
    end else if (!armed) begin
      armed = 1'b1;
      between_lines = 1'b1;
      open_window(bench.cycle);
    end

    if (armed) begin
      edges_checked++;
      if (unit_passed) unit_edges++;

      // SRAM wrappers pass access edges and the edge after a read, and no other
      expected = access_next | read_before;
      for (int index = 0; index < MACROS; index++) begin
        if (macro_passed[index]) macro_edges[index]++;
        if (access_next[index]) macro_accesses[index]++;
        if (macro_passed[index] !== expected[index]) begin
          macro_failures[index]++;
          action = macro_passed[index] ? "passed" : "held";
          if (access_next[index]) state = "accessed";
          else if (read_before[index]) state = "read at the previous edge";
          else state = "idle";
          report($sformatf("%s gate %s the edge, macro %s", macro_names[index], action, state));
        end
      end

      // An output beat before the next input beat means the flush is running
      if (output_beat && window_active && !input_beat) begin
        window_active = 1'b0;
        windows_skipped++;
      end

      // Count open edges inside the window, up to the edge that takes the next beat
      if (window_active && bench.cycle >= window_start && unit_passed) begin
        if (window_open_edges == 0) window_first_open = bench.cycle;
        window_open_edges++;
      end
      if (input_beat) begin
        close_window("an input beat");
        between_lines = input_last;
      end

      // Open a window after each output line that ends in horizontal blanking
      if (output_last) begin
        if (between_lines) open_window(bench.cycle - 1 + DRAIN_EDGES);
        else windows_skipped++;
      end
    end

    read_before = read_next;
  end

  // Report the run
  final begin
    close_window("the end of the run");
    $display("gate_top: [%s] %0d edges checked after reset release", test_name, edges_checked);
    $display("GATE unit_gate passed %0d windows %0d skipped %0d failures %0d", unit_edges, windows_checked,
             windows_skipped, unit_failures);
    for (int index = 0; index < MACROS; index++) begin
      $display("GATE %s passed %0d accesses %0d failures %0d", macro_names[index], macro_edges[index],
               macro_accesses[index], macro_failures[index]);
    end
    if (edges_checked > 0 && failures == 0) $display("GATES PASS");
    else $display("GATES FAIL");
  end

endmodule

// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA_CYCLES = 16;
  localparam real PERIOD_NS = 50.0;

  logic test_clk;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic [15:0] m_axis_luma_tdata;
  logic m_axis_luma_tvalid;
  logic m_axis_luma_tuser;
  logic m_axis_luma_tlast;
  logic s_axis_luma_tready;
  logic s_axil_awready;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;

  // One test clock drives both clock ports, as the clock controller does in shift.
  sharpen dut (
    .core_clk           (test_clk),
    .axi_clk            (test_clk),
    .core_rst_n         (1'b1),
    .axi_rst_n          (1'b1),
    .s_axis_luma_tdata  (16'h0000),
    .s_axis_luma_tvalid (1'b0),
    .s_axis_luma_tuser  (1'b0),
    .s_axis_luma_tlast  (1'b0),
    .s_axis_luma_tready (s_axis_luma_tready),
    .m_axis_luma_tdata  (m_axis_luma_tdata),
    .m_axis_luma_tvalid (m_axis_luma_tvalid),
    .m_axis_luma_tuser  (m_axis_luma_tuser),
    .m_axis_luma_tlast  (m_axis_luma_tlast),
    .s_axil_awaddr      (12'h000),
    .s_axil_awvalid     (1'b0),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (32'h0000_0000),
    .s_axil_wstrb       (4'h0),
    .s_axil_wvalid      (1'b0),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (1'b0),
    .s_axil_araddr      (12'h000),
    .s_axil_arvalid     (1'b0),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (1'b0),
    .test_mode          (1'b1),
    .scan_en            (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  initial begin
    test_clk = 1'b0;
    forever #(PERIOD_NS / 2.0) test_clk = ~test_clk;
  end

  // Chain lengths and polarity from the trace of the database
  int length [CHAINS];
  bit inverted [CHAINS];
  int cycles;

  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      int value;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain])) begin
        $display("scan-sim: no length for chain %0d", chain);
        $display("SCAN FAIL");
        $fatal(1);
      end
      name = $sformatf("inverted%0d=%%d", chain);
      if (!$value$plusargs(name, value)) value = 0;
      inverted[chain] = value != 0;
      if (length[chain] + EXTRA_CYCLES > cycles) cycles = length[chain] + EXTRA_CYCLES;
    end
  end

  // Pattern source, one 31-bit LFSR per chain
  logic [30:0] lfsr [CHAINS];
  bit sent [CHAINS][$];
  bit seen [CHAINS][$];

  function automatic logic [30:0] lfsr_step(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  // Shift
  int misses [CHAINS];
  int compared [CHAINS];
  int failed_chains;

  initial begin
    scan_in = 8'h00;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 31'h1234_5678 ^ (31'(chain + 1) * 31'h0765_4321);
      misses[chain] = 0;
      compared[chain] = 0;
    end
    #1;
    $display("scan-sim: shifting %0d cycles through %0d chains", cycles, CHAINS);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      // drive the next bit
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = lfsr[chain][0];
        sent[chain].push_back(lfsr[chain][0]);
        lfsr[chain] = lfsr_step(lfsr[chain]);
      end

      @(posedge test_clk);
      @(negedge test_clk);

      // compare each output once its chain is full
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        seen[chain].push_back(scan_out[chain]);
        if (cycle >= length[chain] - 1) begin
          expected = sent[chain][cycle - length[chain] + 1] ^ inverted[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) misses[chain]++;
        end
      end

      if (cycle % 200 == 199) $display("scan-sim: %0d of %0d cycles", cycle + 1, cycles);
    end

    // Report each chain
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (misses[chain] == 0 && compared[chain] > EXTRA_CYCLES) begin
        $display("scan-sim: chain %0d: %0d flops, %0d bits back after %0d cycles, ok",
          chain, length[chain], compared[chain], length[chain]);
      end else begin
        failed_chains++;
        $display("scan-sim: chain %0d: %0d flops, %0d of %0d bits wrong, %s",
          chain, length[chain], misses[chain], compared[chain], delay_found(chain));
      end
    end

    if (failed_chains == 0) begin
      $display("SCAN PASS");
      $finish;
    end else begin
      $display("SCAN FAIL");
      $fatal(1);
    end
  end

  // Find the delay at which a failing chain does return the pattern
  // The search covers the last EXTRA_CYCLES + 1 outputs, so that a chain cut short or
  // lengthened is told apart from one that returns nothing.
  function automatic string delay_found(int chain);
    int window;
    window = EXTRA_CYCLES + 1;
    for (int delay = 1; delay <= cycles - window + 1; delay++) begin
      bit matched;
      matched = 1;
      for (int cycle = cycles - window; cycle < cycles; cycle++) begin
        if (seen[chain][cycle] !== (sent[chain][cycle - delay + 1] ^ inverted[chain])) matched = 0;
      end
      if (matched) return $sformatf("pattern returns after %0d cycles", delay);
    end
    return "pattern not returned at any delay";
  endfunction

endmodule

// Activity dump top

`timescale 1ns / 1ps

module power_top;

  sharpen_tb bench ();

  // Dump this twin, not the bench design. A Verilator build with tracing fails on a design
  // that the forked bench tasks drive, so the twin takes copies of the bench inputs in the
  // middle of each cycle. It sees the same inputs and must give the same outputs.
  logic [15:0] s_axis_luma_tdata;
  logic        s_axis_luma_tvalid;
  logic        s_axis_luma_tuser;
  logic        s_axis_luma_tlast;
  logic        core_rst_n;
  logic        axi_rst_n;
  logic [11:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_rready;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [15:0] m_axis_luma_tdata;
  logic        m_axis_luma_tvalid;
  logic        m_axis_luma_tuser;
  logic        m_axis_luma_tlast;
  logic        s_axis_luma_tready;
  logic        s_axil_awready;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic [7:0]  scan_out;

  // copy the bench inputs
  always @(negedge bench.core_clk) begin
    core_rst_n <= bench.core_rst_n;
    axi_rst_n <= bench.axi_rst_n;
    s_axis_luma_tdata <= bench.s_axis_luma_tdata;
    s_axis_luma_tvalid <= bench.s_axis_luma_tvalid;
    s_axis_luma_tuser <= bench.s_axis_luma_tuser;
    s_axis_luma_tlast <= bench.s_axis_luma_tlast;
    s_axil_awaddr <= bench.s_axil_awaddr;
    s_axil_awvalid <= bench.s_axil_awvalid;
    s_axil_wdata <= bench.s_axil_wdata;
    s_axil_wstrb <= bench.s_axil_wstrb;
    s_axil_wvalid <= bench.s_axil_wvalid;
    s_axil_bready <= bench.s_axil_bready;
    s_axil_araddr <= bench.s_axil_araddr;
    s_axil_arvalid <= bench.s_axil_arvalid;
    s_axil_rready <= bench.s_axil_rready;
    test_mode <= bench.test_mode;
    scan_en <= bench.scan_en;
    scan_in <= bench.scan_in;
  end

  sharpen dut (
    .core_clk           (bench.core_clk),
    .axi_clk            (bench.axi_clk),
    .core_rst_n         (core_rst_n),
    .axi_rst_n          (axi_rst_n),
    .s_axis_luma_tdata  (s_axis_luma_tdata),
    .s_axis_luma_tvalid (s_axis_luma_tvalid),
    .s_axis_luma_tuser  (s_axis_luma_tuser),
    .s_axis_luma_tlast  (s_axis_luma_tlast),
    .s_axis_luma_tready (s_axis_luma_tready),
    .m_axis_luma_tdata  (m_axis_luma_tdata),
    .m_axis_luma_tvalid (m_axis_luma_tvalid),
    .m_axis_luma_tuser  (m_axis_luma_tuser),
    .m_axis_luma_tlast  (m_axis_luma_tlast),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  string dump_file;
  string window;
  bit window_open;
  bit window_closed;
  bit frames_seen;
  realtime window_start;
  realtime window_end;
  int mismatches;

  // read the dump file and window kind
  initial begin
    window_open = 1'b0;
    window_closed = 1'b0;
    frames_seen = 1'b0;
    mismatches = 0;
    if (!$value$plusargs("dump=%s", dump_file)) dump_file = "";
    if (!$value$plusargs("window=%s", window)) window = "frames";
    if (window != "frames" && window != "stimulus") $fatal(1, "power_top: unknown window %s", window);
  end

  // compare the twin with the bench design once the window opens
  logic [60:0] twin_outputs;
  logic [60:0] bench_outputs;

  assign twin_outputs = {m_axis_luma_tdata, m_axis_luma_tvalid, m_axis_luma_tuser, m_axis_luma_tlast,
                         s_axis_luma_tready, s_axil_awready, s_axil_wready, s_axil_bresp, s_axil_bvalid,
                         s_axil_arready, s_axil_rdata, s_axil_rresp, s_axil_rvalid};
  assign bench_outputs = {bench.m_axis_luma_tdata, bench.m_axis_luma_tvalid, bench.m_axis_luma_tuser,
                          bench.m_axis_luma_tlast, bench.s_axis_luma_tready, bench.s_axil_awready,
                          bench.s_axil_wready, bench.s_axil_bresp, bench.s_axil_bvalid, bench.s_axil_arready,
                          bench.s_axil_rdata, bench.s_axil_rresp, bench.s_axil_rvalid};

  always @(negedge bench.core_clk) begin
    if (window_open && twin_outputs !== bench_outputs) begin
      mismatches++;
      if (mismatches <= 4) $display("power_top: twin outputs differ from the bench design at %.3f ns", $realtime);
    end
  end

  // Sample on the falling edge, as the bench does, so that the window holds whole cycles.
  // The frames window runs from the first accepted start of frame to the cycle after the last
  // output beat. The stimulus window covers the bench stimulus alone.
  always @(negedge bench.core_clk) begin
    if (!window_open) begin
      if (window == "frames") begin
        if (bench.s_axis_luma_tvalid && bench.s_axis_luma_tuser && s_axis_luma_tready) begin
          open_window();
        end
      end else if (bench.stim_running) begin
        open_window();
      end
    end else if (window == "frames") begin
      if (m_axis_luma_tvalid === 1'b1) begin
        frames_seen = 1'b1;
        window_end = $realtime + bench.period_ns;
      end
    end else if (!window_closed && bench.stim_done) begin
      window_closed = 1'b1;
      window_end = $realtime;
      $display("power_top: window closes at %.3f ns", window_end);
    end
  end

  // start the dump with the window
  task automatic open_window();
    window_open = 1'b1;
    window_start = $realtime;
    $display("power_top: %s window opens at %.3f ns", window, window_start);
    if (dump_file != "") begin
      $dumpfile(dump_file);
      $dumpvars;
    end
  endtask

  // report the window and the comparison
  final begin
    if (window == "frames") window_closed = frames_seen;
    if (mismatches > 0) begin
      $display("power_top: twin outputs differ in %0d cycles", mismatches);
    end else if (window_open && window_closed) begin
      $display("WINDOW %s %.3f %.3f %0d", window, window_start, window_end,
               longint'((window_end - window_start) / bench.period_ns + 0.5));
    end else begin
      $display("power_top: the %s window never closed", window);
    end
  end

endmodule

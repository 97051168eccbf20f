// Four-state reset check

`timescale 1ns / 1ps

module xcheck_tb;

  localparam real PERIOD_NS = 8.333;
  localparam int WIDTH = 16;
  localparam int HEIGHT = 8;
  localparam int BLANKING = 20;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 8;
  localparam int DRAIN_CYCLES = 400;
  localparam int AXI_TIMEOUT = 64;
  localparam int REPORTS = 20;

  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] FRAME_SIZE = 12'h004;
  localparam logic [11:0] STATUS = 12'h014;
  localparam logic [1:0] OKAY = 2'b00;

  logic core_clk;
  logic axi_clk;
  logic core_rst_n;
  logic axi_rst_n;
  int cycle;

  logic [15:0] s_axis_luma_tdata;
  logic s_axis_luma_tvalid;
  logic s_axis_luma_tuser;
  logic s_axis_luma_tlast;
  logic s_axis_luma_tready;
  logic [15:0] m_axis_luma_tdata;
  logic m_axis_luma_tvalid;
  logic m_axis_luma_tuser;
  logic m_axis_luma_tlast;
  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  sharpen dut (
    .core_clk           (core_clk),
    .axi_clk            (axi_clk),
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

  // Clocks
  // axi_clk is core_clk divided by two, with rising edges aligned.
  initial begin
    cycle = 0;
    core_clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      cycle++;
      #(PERIOD_NS / 2.0);
      core_clk = 1'b0;
    end
  end

  // Failure reporting
  int failures;

  function automatic void fail(string message);
    failures++;
    if (failures <= REPORTS) $display("xcheck: cycle %0d: %s", cycle, message);
    if (failures == REPORTS) $display("xcheck: further failures are counted, not printed");
  endfunction

  // Unknown control outputs, sampled mid-cycle
  localparam int OUTPUTS = 13;

  bit checking;
  int checked_cycles;
  string output_name [OUTPUTS];
  int unknown_cycles [OUTPUTS];
  int first_unknown [OUTPUTS];
  int last_unknown [OUTPUTS];

  initial begin
    output_name = '{"s_axis_luma_tready", "m_axis_luma_tvalid", "m_axis_luma_tuser",
                    "m_axis_luma_tlast", "s_axil_awready", "s_axil_wready", "s_axil_bresp",
                    "s_axil_bvalid", "s_axil_arready", "s_axil_rdata", "s_axil_rresp",
                    "s_axil_rvalid", "scan_out"};
    for (int index = 0; index < OUTPUTS; index++) unknown_cycles[index] = 0;
  end

  function automatic void check_known(int index, logic [31:0] value);
    if ($isunknown(value)) begin
      if (unknown_cycles[index] == 0) begin
        first_unknown[index] = cycle;
        $display("xcheck: cycle %0d: %s is unknown (%b)", cycle, output_name[index], value);
      end
      unknown_cycles[index]++;
      last_unknown[index] = cycle;
    end
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      checked_cycles++;
      check_known(0, 32'(s_axis_luma_tready));
      check_known(1, 32'(m_axis_luma_tvalid));
      check_known(2, 32'(m_axis_luma_tuser));
      check_known(3, 32'(m_axis_luma_tlast));
      check_known(4, 32'(s_axil_awready));
      check_known(5, 32'(s_axil_wready));
      check_known(6, 32'(s_axil_bresp));
      check_known(7, 32'(s_axil_bvalid));
      check_known(8, 32'(s_axil_arready));
      check_known(9, s_axil_rdata);
      check_known(10, 32'(s_axil_rresp));
      check_known(11, 32'(s_axil_rvalid));
      check_known(12, 32'(scan_out));
    end
  end

  // Output beats
  int beats;
  int line_ends;
  int frame_starts;

  always @(posedge core_clk) begin
    if (checking && m_axis_luma_tvalid === 1'b1) begin
      beats++;
      if (m_axis_luma_tlast === 1'b1) line_ends++;
      if (m_axis_luma_tuser === 1'b1) frame_starts++;
    end
  end

  // AXI4-Lite master
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    int waited;
    @(posedge axi_clk);
    #1;
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1) && waited < AXI_TIMEOUT);
    #1;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (s_axil_bvalid !== 1'b1 && waited < AXI_TIMEOUT);
    response = s_axil_bresp;
    #1;
    s_axil_bready = 1'b0;
    if (waited >= AXI_TIMEOUT) fail($sformatf("write of 0x%03h timed out", address));
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    @(posedge axi_clk);
    #1;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (s_axil_arready !== 1'b1 && waited < AXI_TIMEOUT);
    #1;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (s_axil_rvalid !== 1'b1 && waited < AXI_TIMEOUT);
    data = s_axil_rdata;
    response = s_axil_rresp;
    #1;
    s_axil_rready = 1'b0;
    if (waited >= AXI_TIMEOUT) fail($sformatf("read of 0x%03h timed out", address));
  endtask

  // Luma source
  task automatic send_frame();
    for (int row = 0; row < HEIGHT; row++) begin
      for (int column = 0; column < WIDTH; column++) begin
        @(posedge core_clk);
        #1;
        s_axis_luma_tvalid = 1'b1;
        s_axis_luma_tdata = 16'((row * 293 + column * 1031) % 4096);
        s_axis_luma_tuser = row == 0 && column == 0;
        s_axis_luma_tlast = column == WIDTH - 1;
      end
      repeat (BLANKING) begin
        @(posedge core_clk);
        #1;
        s_axis_luma_tvalid = 1'b0;
        s_axis_luma_tuser = 1'b0;
        s_axis_luma_tlast = 1'b0;
      end
    end
  endtask

  // Sequence
  logic [31:0] data;
  logic [1:0] response;

  initial begin
    failures = 0;
    checking = 0;
    checked_cycles = 0;
    beats = 0;
    line_ends = 0;
    frame_starts = 0;
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    s_axis_luma_tdata = 16'h0000;
    s_axis_luma_tvalid = 1'b0;
    s_axis_luma_tuser = 1'b0;
    s_axis_luma_tlast = 1'b0;
    s_axil_awaddr = 12'h000;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = 32'h0000_0000;
    s_axil_wstrb = 4'h0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = 12'h000;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;

    // release both resets together
    repeat (RESET_CYCLES) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    $display("xcheck: resets released at cycle %0d", cycle);

    repeat (SETTLE_CYCLES) @(posedge core_clk);
    checking = 1;
    $display("xcheck: checking control outputs from cycle %0d", cycle);

    // program a 16 x 8 frame and read it back
    axil_write(FRAME_SIZE, {5'd0, 11'(HEIGHT), 5'd0, 11'(WIDTH)}, response);
    if (response !== OKAY) fail($sformatf("FRAME_SIZE write answered %b", response));
    axil_write(CONTROL, 32'h0000_0002, response);
    if (response !== OKAY) fail($sformatf("CONTROL write answered %b", response));
    axil_read(FRAME_SIZE, data, response);
    if (response !== OKAY || data !== {5'd0, 11'(HEIGHT), 5'd0, 11'(WIDTH)}) begin
      fail($sformatf("FRAME_SIZE read 0x%08h, answered %b", data, response));
    end
    $display("xcheck: register accesses finished by cycle %0d", cycle);

    send_frame();
    $display("xcheck: frame of %0d x %0d sent by cycle %0d", WIDTH, HEIGHT, cycle);
    repeat (DRAIN_CYCLES) @(posedge core_clk);

    // check that the frame came through and was counted
    if (beats != WIDTH * HEIGHT || line_ends != HEIGHT || frame_starts != 1) begin
      fail($sformatf("output had %0d beats, %0d tlast, %0d tuser", beats, line_ends, frame_starts));
    end
    axil_read(STATUS, data, response);
    if (response !== OKAY || data[31:16] !== 16'd1 || data[1:0] !== 2'b00) begin
      fail($sformatf("STATUS read 0x%08h, answered %b", data, response));
    end
    axil_read(CONTROL, data, response);
    if (response !== OKAY || data[1] !== 1'b0) begin
      fail($sformatf("CONTROL read 0x%08h, answered %b, update not cleared", data, response));
    end
    $display("xcheck: %0d beats, %0d lines out, %0d cycles checked", beats, line_ends, checked_cycles);

    // report each output that was ever unknown
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_cycles[index] > 0) begin
        fail($sformatf("%s unknown in %0d cycles, from cycle %0d to %0d", output_name[index],
          unknown_cycles[index], first_unknown[index], last_unknown[index]));
      end
    end

    if (failures == 0) begin
      $display("XCHECK PASS");
      $finish;
    end else begin
      $display("xcheck: %0d failures", failures);
      $display("XCHECK FAIL");
      $fatal(1);
    end
  end

  // Watchdog
  initial begin
    #(PERIOD_NS * 4000);
    $display("xcheck: watchdog expired at cycle %0d", cycle);
    $display("XCHECK FAIL");
    $fatal(1);
  end

endmodule

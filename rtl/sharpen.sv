// Sharpening stage top

module sharpen #(
  parameter int EIGEN_BITS = 12
) (
  input  logic        core_clk,
  input  logic        axi_clk,
  input  logic        core_rst_n,
  input  logic        axi_rst_n,

  input  logic [15:0] s_axis_luma_tdata,
  input  logic        s_axis_luma_tvalid,
  input  logic        s_axis_luma_tuser,
  input  logic        s_axis_luma_tlast,
  output logic        s_axis_luma_tready,

  output logic [15:0] m_axis_luma_tdata,
  output logic        m_axis_luma_tvalid,
  output logic        m_axis_luma_tuser,
  output logic        m_axis_luma_tlast,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic         core_reset_n;
  logic         axi_reset_n;
  logic         unit_clk;
  logic         unit_enable;
  logic         unit_wake;

  logic         bypass;
  logic [10:0]  line_length;
  logic [10:0]  frame_height;
  logic [11:0]  threshold;
  logic [15:0]  noise_floor;
  logic [4:0]   trace_scale;
  logic [511:0] gain_table;

  logic         frame_start;
  logic         line_error_event;
  logic         frame_error_event;
  logic         stream_busy;
  logic         stream_active;
  logic         pixel_busy;

  logic         store_read;
  logic         store_write;
  logic [8:0]   store_addr;
  logic         gather_load;
  logic [11:0]  gather_pixel;
  logic [1:0]   select_lane;
  logic [2:0]   select_mode;
  logic [11:0]  select_pixel;

  logic         win_shift;
  logic [59:0]  win_col;
  logic         win_first;
  logic         win_flush;
  logic         win_flush2;
  logic         win_grad_top;
  logic         win_grad_bottom;
  logic         win_out_valid;
  logic         win_out_sof;
  logic         win_out_eol;
  logic         win_abandon;

  logic [11:0]  out_tdata;

  // Resets
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_axi_reset (
    .clk       (axi_clk),
    .rst_n_in  (axi_rst_n),
    .test_mode (test_mode),
    .rst_n_out (axi_reset_n)
  );

  // Accept the stream only once the core reset has left its synchroniser.
  assign s_axis_luma_tready = core_reset_n;

  // Activity gate
  // Wake on any beat at the pins, so that the gate is already open at the edge after the
  // port register takes it. The port register runs on the free clock. The gate closes in
  // horizontal blanking once the line has drained, and the next line's first beat opens it.
  assign unit_wake = s_axis_luma_tvalid | stream_active | pixel_busy;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      unit_enable <= 1'b0;
    end else begin
      unit_enable <= unit_wake;
    end
  end

  clock_gate u_unit_gate (
    .clk       (core_clk),
    .enable    (unit_enable),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  // Registers and shadows
  control_regs u_control (
    .axi_clk           (axi_clk),
    .axi_rst_n         (axi_reset_n),
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .frame_start       (frame_start),
    .line_error_event  (line_error_event),
    .frame_error_event (frame_error_event),
    .busy              (stream_busy | pixel_busy),
    .bypass            (bypass),
    .line_length       (line_length),
    .frame_height      (frame_height),
    .threshold         (threshold),
    .noise_floor       (noise_floor),
    .trace_scale       (trace_scale),
    .gain_table        (gain_table)
  );

  // Stream input
  stream_in u_stream (
    .clk               (core_clk),
    .unit_clk          (unit_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .port_tdata        (s_axis_luma_tdata[11:0]),
    .port_tvalid       (s_axis_luma_tvalid),
    .port_tuser        (s_axis_luma_tuser),
    .port_tlast        (s_axis_luma_tlast),
    .line_length       (line_length),
    .frame_height      (frame_height),
    .store_read        (store_read),
    .store_write       (store_write),
    .store_addr        (store_addr),
    .gather_load       (gather_load),
    .gather_pixel      (gather_pixel),
    .select_lane       (select_lane),
    .select_mode       (select_mode),
    .select_pixel      (select_pixel),
    .win_shift         (win_shift),
    .win_first         (win_first),
    .win_flush         (win_flush),
    .win_flush2        (win_flush2),
    .win_grad_top      (win_grad_top),
    .win_grad_bottom   (win_grad_bottom),
    .win_out_valid     (win_out_valid),
    .win_out_sof       (win_out_sof),
    .win_out_eol       (win_out_eol),
    .win_abandon       (win_abandon),
    .frame_start       (frame_start),
    .line_error_event  (line_error_event),
    .frame_error_event (frame_error_event),
    .busy              (stream_busy),
    .active            (stream_active)
  );

  // Luma line store
  line_store u_line_store (
    .unit_clk     (unit_clk),
    .scan_en      (scan_en),
    .store_read   (store_read),
    .store_write  (store_write),
    .store_addr   (store_addr),
    .gather_load  (gather_load),
    .gather_pixel (gather_pixel),
    .select_lane  (select_lane),
    .select_mode  (select_mode),
    .select_pixel (select_pixel),
    .win_col      (win_col)
  );

  // Datapath
  pixel_path #(
    .EIGEN_BITS (EIGEN_BITS)
  ) u_pixel_path (
    .clk             (core_clk),
    .unit_clk        (unit_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .win_shift       (win_shift),
    .win_col         (win_col),
    .win_first       (win_first),
    .win_flush       (win_flush),
    .win_flush2      (win_flush2),
    .win_grad_top    (win_grad_top),
    .win_grad_bottom (win_grad_bottom),
    .win_out_valid   (win_out_valid),
    .win_out_sof     (win_out_sof),
    .win_out_eol     (win_out_eol),
    .win_abandon     (win_abandon),
    .bypass          (bypass),
    .threshold       (threshold),
    .noise_floor     (noise_floor),
    .trace_scale     (trace_scale),
    .gain_table      (gain_table),
    .out_tvalid      (m_axis_luma_tvalid),
    .out_tuser       (m_axis_luma_tuser),
    .out_tlast       (m_axis_luma_tlast),
    .out_tdata       (out_tdata),
    .busy            (pixel_busy)
  );

  assign m_axis_luma_tdata = {4'b0000, out_tdata};

  // Scan chains are stitched after placement.
  assign scan_out = 8'h00;

endmodule

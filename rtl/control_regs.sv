// Control and status registers

module control_regs (
  input  logic         axi_clk,
  input  logic         axi_rst_n,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  input  logic         frame_start,
  input  logic         line_error_event,
  input  logic         frame_error_event,
  input  logic         busy,

  output logic         bypass,
  output logic [10:0]  line_length,
  output logic [10:0]  frame_height,
  output logic [11:0]  threshold,
  output logic [15:0]  noise_floor,
  output logic [4:0]   trace_scale,
  output logic [511:0] gain_table
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [9:0] WORD_CONTROL    = 10'h000;
  localparam logic [9:0] WORD_FRAME_SIZE = 10'h001;
  localparam logic [9:0] WORD_THRESHOLD  = 10'h002;
  localparam logic [9:0] WORD_NOISE      = 10'h003;
  localparam logic [9:0] WORD_TRACE      = 10'h004;
  localparam logic [9:0] WORD_STATUS     = 10'h005;

  localparam logic        RESET_BYPASS       = 1'b1;
  localparam logic [10:0] RESET_LINE_LENGTH  = 11'd1920;
  localparam logic [10:0] RESET_FRAME_HEIGHT = 11'd1080;
  localparam logic [11:0] RESET_THRESHOLD    = 12'h080;
  localparam logic [15:0] RESET_NOISE_FLOOR  = 16'd16;
  localparam logic [4:0]  RESET_TRACE_SCALE  = 5'd12;

  // Staging registers (axi_clk)
  logic         stage_bypass;
  logic         stage_update;
  logic [10:0]  stage_line_length;
  logic [10:0]  stage_frame_height;
  logic [11:0]  stage_threshold;
  logic [15:0]  stage_noise_floor;
  logic [4:0]   stage_trace_scale;
  logic [511:0] stage_gain;
  logic         status_line_error;
  logic         status_frame_error;
  logic         line_error_taken;
  logic         frame_error_taken;

  // Core registers (core_clk)
  logic         first_frame;
  logic         copied;
  logic         copy;
  logic         line_error_pending;
  logic         frame_error_pending;
  logic         busy_status;
  logic [15:0]  frame_count;

  // Write channel
  logic         write_ready;
  logic         write_capture;
  logic [11:0]  write_address;
  logic [31:0]  write_data;
  logic [3:0]   write_strobe;
  logic         write_fire;
  logic [9:0]   write_word;
  logic         write_control;
  logic         write_frame_size;
  logic         write_threshold;
  logic         write_noise;
  logic         write_trace;
  logic         write_status;
  logic         write_gain;
  logic         write_mapped;
  logic         write_locked;
  logic         frame_size_bad;
  logic         write_error;
  logic         commit;
  logic [10:0]  merged_line_length;
  logic [10:0]  merged_frame_height;
  logic [11:0]  merged_threshold;
  logic [15:0]  merged_noise_floor;
  logic         update_clear;

  // Read channel
  logic         read_ready;
  logic         read_fire;
  logic [11:0]  read_address;
  logic [9:0]   read_word;
  logic [31:0]  read_value;
  logic         read_mapped;
  logic         rdata_clk;

  // Gated clocks
  logic         write_capture_clk;
  logic         read_capture_clk;
  logic         control_clk;
  logic         frame_size_clk;
  logic         threshold_clk;
  logic         noise_clk;
  logic         trace_clk;
  logic [63:0]  gain_clk;
  logic         shadow_clk;
  logic         count_clk;

  // Accept a write when address and data are both valid
  assign write_fire = write_ready & s_axil_awvalid & s_axil_wvalid;

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      write_ready   <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp  <= RESP_OKAY;
    end else begin
      write_ready <= ~write_ready & ~s_axil_bvalid & s_axil_awvalid & s_axil_wvalid;
      if (write_fire) begin
        s_axil_bvalid <= 1'b1;
        s_axil_bresp  <= write_error ? RESP_SLVERR : RESP_OKAY;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
    end
  end

  assign s_axil_awready = write_ready;
  assign s_axil_wready  = write_ready;

  // Capture the write request in the cycle before the handshake
  // The request is held stable while AWVALID and WVALID wait for the ready, so the decode
  // works from these registers and not from the ports, whose budget leaves too little of
  // the axi_clk period for the gain-byte decode.
  assign write_capture = s_axil_awvalid & s_axil_wvalid & ~write_ready;

  clock_gate u_write_capture_gate (
    .clk       (axi_clk),
    .enable    (write_capture),
    .scan_en   (scan_en),
    .gated_clk (write_capture_clk)
  );

  always_ff @(posedge write_capture_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      write_address <= '0;
      write_data    <= '0;
      write_strobe  <= '0;
    end else begin
      write_address <= s_axil_awaddr;
      write_data    <= s_axil_wdata;
      write_strobe  <= s_axil_wstrb;
    end
  end

  // Decode the write
  assign write_word       = write_address[11:2];
  assign write_control    = write_word == WORD_CONTROL;
  assign write_frame_size = write_word == WORD_FRAME_SIZE;
  assign write_threshold  = write_word == WORD_THRESHOLD;
  assign write_noise      = write_word == WORD_NOISE;
  assign write_trace      = write_word == WORD_TRACE;
  assign write_status     = write_word == WORD_STATUS;
  assign write_gain       = write_address[11:6] == 6'b000100;
  assign write_mapped     = write_control | write_frame_size | write_threshold | write_noise
                          | write_trace | write_status | write_gain;

  // Merge the written bytes into the current values
  assign merged_line_length[7:0]   = write_strobe[0] ? write_data[7:0]   : stage_line_length[7:0];
  assign merged_line_length[10:8]  = write_strobe[1] ? write_data[10:8]  : stage_line_length[10:8];
  assign merged_frame_height[7:0]  = write_strobe[2] ? write_data[23:16] : stage_frame_height[7:0];
  assign merged_frame_height[10:8] = write_strobe[3] ? write_data[26:24] : stage_frame_height[10:8];
  assign merged_threshold[7:0]     = write_strobe[0] ? write_data[7:0]   : stage_threshold[7:0];
  assign merged_threshold[11:8]    = write_strobe[1] ? write_data[11:8]  : stage_threshold[11:8];
  assign merged_noise_floor[7:0]   = write_strobe[0] ? write_data[7:0]   : stage_noise_floor[7:0];
  assign merged_noise_floor[15:8]  = write_strobe[1] ? write_data[15:8]  : stage_noise_floor[15:8];

  // Reject a frame size the stream cannot run
  assign frame_size_bad = merged_line_length[1:0] != 2'b00
                       || merged_line_length < 11'd16
                       || merged_line_length > 11'd1920
                       || merged_frame_height < 11'd8;

  // Settings are locked while a copy is pending.
  assign write_locked = stage_update & ~write_status;
  assign write_error  = ~write_mapped | write_locked | (write_frame_size & frame_size_bad);
  assign commit       = write_fire & ~write_error;

  // CONTROL
  assign update_clear = stage_update & copied;

  clock_gate u_control_gate (
    .clk       (axi_clk),
    .enable    ((commit & write_control & write_strobe[0]) | update_clear),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  // A CONTROL write and the update clear never meet, because the write is locked out
  // while update is set.
  always_ff @(posedge control_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      stage_bypass <= RESET_BYPASS;
      stage_update <= 1'b0;
    end else if (update_clear) begin
      stage_update <= 1'b0;
    end else begin
      stage_bypass <= write_data[0];
      stage_update <= write_data[1];
    end
  end

  // FRAME_SIZE
  clock_gate u_frame_size_gate (
    .clk       (axi_clk),
    .enable    (commit & write_frame_size & (|write_strobe)),
    .scan_en   (scan_en),
    .gated_clk (frame_size_clk)
  );

  always_ff @(posedge frame_size_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      stage_line_length  <= RESET_LINE_LENGTH;
      stage_frame_height <= RESET_FRAME_HEIGHT;
    end else begin
      stage_line_length  <= merged_line_length;
      stage_frame_height <= merged_frame_height;
    end
  end

  // COHERENCE_THRESHOLD
  clock_gate u_threshold_gate (
    .clk       (axi_clk),
    .enable    (commit & write_threshold & (|write_strobe[1:0])),
    .scan_en   (scan_en),
    .gated_clk (threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      stage_threshold <= RESET_THRESHOLD;
    end else begin
      stage_threshold <= merged_threshold;
    end
  end

  // NOISE_FLOOR
  clock_gate u_noise_gate (
    .clk       (axi_clk),
    .enable    (commit & write_noise & (|write_strobe[1:0])),
    .scan_en   (scan_en),
    .gated_clk (noise_clk)
  );

  always_ff @(posedge noise_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      stage_noise_floor <= RESET_NOISE_FLOOR;
    end else begin
      stage_noise_floor <= merged_noise_floor;
    end
  end

  // TRACE_SCALE
  clock_gate u_trace_gate (
    .clk       (axi_clk),
    .enable    (commit & write_trace & write_strobe[0]),
    .scan_en   (scan_en),
    .gated_clk (trace_clk)
  );

  always_ff @(posedge trace_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      stage_trace_scale <= RESET_TRACE_SCALE;
    end else begin
      stage_trace_scale <= write_data[4:0];
    end
  end

  // GAIN table, one gate per byte
  for (genvar entry = 0; entry < 64; entry++) begin : g_gain
    clock_gate u_gain_gate (
      .clk       (axi_clk),
      .enable    (commit & write_gain & write_address[5:2] == 4'(entry / 4) & write_strobe[entry % 4]),
      .scan_en   (scan_en),
      .gated_clk (gain_clk[entry])
    );

    logic [7:0] gain_byte;

    always_ff @(posedge gain_clk[entry] or negedge axi_rst_n) begin
      if (!axi_rst_n) begin
        gain_byte <= 8'h00;
      end else begin
        gain_byte <= write_data[8 * (entry % 4) +: 8];
      end
    end

    assign stage_gain[8 * entry +: 8] = gain_byte;
  end

  // STATUS error bits, a core event wins over a clear in the same cycle
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      status_line_error  <= 1'b0;
      status_frame_error <= 1'b0;
      line_error_taken   <= 1'b0;
      frame_error_taken  <= 1'b0;
    end else begin
      line_error_taken  <= line_error_pending;
      frame_error_taken <= frame_error_pending;

      if (line_error_pending) begin
        status_line_error <= 1'b1;
      end else if (commit & write_status & write_strobe[0] & write_data[0]) begin
        status_line_error <= 1'b0;
      end

      if (frame_error_pending) begin
        status_frame_error <= 1'b1;
      end else if (commit & write_status & write_strobe[0] & write_data[1]) begin
        status_frame_error <= 1'b0;
      end
    end
  end

  // Read channel
  assign read_fire = read_ready & s_axil_arvalid;

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      read_ready    <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp  <= RESP_OKAY;
    end else begin
      read_ready <= ~read_ready & ~s_axil_rvalid & s_axil_arvalid;
      if (read_fire) begin
        s_axil_rvalid <= 1'b1;
        s_axil_rresp  <= read_mapped ? RESP_OKAY : RESP_SLVERR;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  assign s_axil_arready = read_ready;

  // Capture the read address in the cycle before the handshake
  // ARADDR is stable while ARVALID waits for ARREADY, so the read multiplexer works from
  // this register and not from the port, whose budget leaves too little of the period.
  clock_gate u_read_capture_gate (
    .clk       (axi_clk),
    .enable    (s_axil_arvalid & ~read_ready),
    .scan_en   (scan_en),
    .gated_clk (read_capture_clk)
  );

  always_ff @(posedge read_capture_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      read_address <= '0;
    end else begin
      read_address <= s_axil_araddr;
    end
  end

  // Select the read value
  assign read_word = read_address[11:2];

  always_comb begin
    read_value  = 32'h0000_0000;
    read_mapped = 1'b1;
    if (read_address[11:6] == 6'b000100) begin
      read_value = stage_gain[32 * read_address[5:2] +: 32];
    end else begin
      case (read_word)
        WORD_CONTROL:    read_value = {30'd0, stage_update, stage_bypass};
        WORD_FRAME_SIZE: read_value = {5'd0, stage_frame_height, 5'd0, stage_line_length};
        WORD_THRESHOLD:  read_value = {20'd0, stage_threshold};
        WORD_NOISE:      read_value = {16'd0, stage_noise_floor};
        WORD_TRACE:      read_value = {27'd0, stage_trace_scale};
        WORD_STATUS:     read_value = {frame_count, 6'd0, bypass, busy_status,
                                       6'd0, status_frame_error, status_line_error};
        default:         read_mapped = 1'b0;
      endcase
    end
  end

  clock_gate u_rdata_gate (
    .clk       (axi_clk),
    .enable    (read_fire),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  // Reset the read data so that the bus never shows an unknown value after reset
  always_ff @(posedge rdata_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axil_rdata <= '0;
    end else begin
      s_axil_rdata <= read_value;
    end
  end

  // Copy handshake (core_clk)
  assign copy = frame_start & (first_frame | (stage_update & ~copied));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_frame <= 1'b1;
      copied      <= 1'b0;
    end else begin
      if (copy) begin
        first_frame <= 1'b0;
      end

      if (copy) begin
        copied <= 1'b1;
      end else if (!stage_update) begin
        copied <= 1'b0;
      end
    end
  end

  // Shadows
  clock_gate u_shadow_gate (
    .clk       (clk),
    .enable    (copy),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass       <= RESET_BYPASS;
      line_length  <= RESET_LINE_LENGTH;
      frame_height <= RESET_FRAME_HEIGHT;
      threshold    <= RESET_THRESHOLD;
      noise_floor  <= RESET_NOISE_FLOOR;
      trace_scale  <= RESET_TRACE_SCALE;
      gain_table   <= '0;
    end else begin
      bypass       <= stage_bypass;
      line_length  <= stage_line_length;
      frame_height <= stage_frame_height;
      threshold    <= stage_threshold;
      noise_floor  <= stage_noise_floor;
      trace_scale  <= stage_trace_scale;
      gain_table   <= stage_gain;
    end
  end

  // Core events are held until the axi side has seen them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_error_pending  <= 1'b0;
      frame_error_pending <= 1'b0;
      busy_status         <= 1'b0;
    end else begin
      line_error_pending  <= line_error_event | (line_error_pending & ~line_error_taken);
      frame_error_pending <= frame_error_event | (frame_error_pending & ~frame_error_taken);
      busy_status         <= busy;
    end
  end

  // Frame counter
  clock_gate u_count_gate (
    .clk       (clk),
    .enable    (frame_start),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= 16'd0;
    end else begin
      frame_count <= frame_count + 16'd1;
    end
  end

endmodule

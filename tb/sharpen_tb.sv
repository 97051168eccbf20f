// Sharpening stage testbench

`timescale 1ns / 1ps

module sharpen_tb;

  // Case storage
  localparam int STIM_DEPTH = 1 << 18;
  localparam int EXPECT_DEPTH = 1 << 18;
  localparam int REGS_DEPTH = 4096;
  localparam int EVENTS_DEPTH = 64;
  localparam logic [19:0] END_WORD = 20'h80000;
  localparam logic [79:0] END_RECORD = {1'b1, 79'd0};

  // Register map
  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] FRAME_SIZE = 12'h004;
  localparam logic [11:0] COHERENCE_THRESHOLD = 12'h008;
  localparam logic [11:0] NOISE_FLOOR = 12'h00C;
  localparam logic [11:0] TRACE_SCALE = 12'h010;
  localparam logic [11:0] STATUS = 12'h014;
  localparam logic [11:0] GAIN_BASE = 12'h100;
  localparam int REGISTER_COUNT = 21;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] NO_RESPONSE = 2'b11;

  localparam int AXI_TIMEOUT = 64;
  localparam int RESET_CYCLES = 8;
  localparam int COPY_CYCLES = 40;
  localparam int FIXED_LATENCY = 47;
  localparam int FAILURE_REPORTS = 40;
  localparam int MISMATCH_REPORTS = 8;

  // Clocks and resets
  real period_ns;
  real drive_delay;
  logic core_clk;
  logic axi_clk;
  logic core_rst_n;
  logic axi_rst_n;
  longint cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    drive_delay = period_ns / 8.0;
    cycle = -1;
    core_clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // Design ports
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

  // Run selection and case files
  string test_name;
  string case_folder;
  logic [19:0] stim [0:STIM_DEPTH-1];
  logic [19:0] expect_main [0:EXPECT_DEPTH-1];
  logic [19:0] expect_pre [0:EXPECT_DEPTH-1];
  logic [79:0] regs [0:REGS_DEPTH-1];
  logic [79:0] events [0:EVENTS_DEPTH-1];
  logic [3:0] status_words [0:0];
  int stim_length;
  int expect_count;
  int pre_count;
  int regs_count;
  int events_count;
  bit have_pre;
  bit steady_run;
  int line_period;
  int longest_line_period;
  int case_frames;

  // Bench state
  int failures;
  bit checks_on;
  bit stim_running;
  bit stimulus_done;
  bit events_done;
  bit schedule_done;
  bit stim_done;
  bit follow_core_resets;
  longint stim_base;
  int input_pixels;
  int injected_pixels;
  longint input_cycle [0:STIM_DEPTH-1];

  // Failure reporting
  function automatic void fail(string message);
    failures++;
    if (failures <= FAILURE_REPORTS) $display("[%s] check failed at cycle %0d: %s", test_name, cycle, message);
    if (failures == FAILURE_REPORTS) $display("[%s] further failures are counted, not printed", test_name);
  endfunction

  function automatic bit file_exists(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  function automatic int stim_now();
    if (stim_running) return int'(cycle - stim_base);
    if (stim_done) return STIM_DEPTH;
    return -1;
  endfunction

  // Reset tracking
  int core_release_edges;
  int axi_release_edges;
  bit core_out_of_reset;
  bit axi_out_of_reset;

  always @(posedge core_clk) begin
    if (!core_rst_n) core_release_edges <= 0;
    else if (core_release_edges < 2) core_release_edges <= core_release_edges + 1;
  end

  always @(posedge axi_clk) begin
    if (!axi_rst_n) axi_release_edges <= 0;
    else if (axi_release_edges < 2) axi_release_edges <= axi_release_edges + 1;
  end

  // Output stream state
  typedef struct {
    int frame;
    int row;
    int column;
    bit line_ended;
  } place_t;

  place_t main_place;
  place_t pre_place;
  int beat_index;
  int pre_index;
  int beats_received;
  int beat_mismatches;
  int frames_seen;
  bit use_pre;
  bit tlast_last_cycle;
  bit line_open;
  longint line_first_cycle;
  int line_beats;
  longint throughput_beats;
  longint throughput_cycles;
  int latency_min;
  int latency_max;
  int latency_samples;

  function automatic void advance(inout place_t place, input logic [19:0] word);
    if (word[16]) begin
      place.frame++;
      place.row = 0;
      place.column = 0;
    end else if (place.line_ended) begin
      place.row++;
      place.column = 0;
    end else begin
      place.column++;
    end
    place.line_ended = word[17];
  endfunction

  function automatic string describe(logic [19:0] word);
    return $sformatf("data %03x user %0b last %0b", word[15:0], word[16], word[17]);
  endfunction

  function automatic void compare_beat(string stream, int index, place_t place, logic [19:0] got,
                                       logic [19:0] wanted);
    if (got[17:0] === wanted[17:0]) return;
    beat_mismatches++;
    if (beat_mismatches <= MISMATCH_REPORTS)
      $display("[%s] mismatch at cycle %0d, %s beat %0d (frame %0d row %0d column %0d): got %s, expected %s",
               test_name, cycle, stream, index, place.frame, place.row, place.column, describe(got), describe(wanted));
  endfunction

  function automatic void take_beat();
    logic [19:0] got;
    logic [19:0] wanted;
    int latency;

    got = {2'b00, m_axis_luma_tlast, m_axis_luma_tuser, m_axis_luma_tdata};
    beats_received++;
    if (m_axis_luma_tdata[15:12] !== 4'd0) fail($sformatf("m_axis_luma_tdata[15:12] is %0h", m_axis_luma_tdata[15:12]));

    // Match against the stream before a core reset
    if (use_pre) begin
      if (pre_index < pre_count) begin
        wanted = expect_pre[pre_index];
        advance(pre_place, wanted);
        compare_beat("pre-reset", pre_index, pre_place, got, wanted);
      end else begin
        fail($sformatf("extra beat %0d before the core reset: %s", pre_index, describe(got)));
      end
      pre_index++;
    end else begin
      if (beat_index < expect_count) begin
        wanted = expect_main[beat_index];
        advance(main_place, wanted);
        compare_beat("output", beat_index, main_place, got, wanted);
        if (wanted[16]) begin
          frames_seen++;
          $display("[%s] cycle %0d: output frame %0d begins, %0d beats checked", test_name, cycle, frames_seen,
                   beats_received - 1);
        end
      end else begin
        fail($sformatf("extra beat %0d after the expected %0d: %s", beat_index, expect_count, describe(got)));
      end

      // Fixed latency against the input pixel of the same place
      if (steady_run && beat_index < input_pixels) begin
        latency = int'(cycle - input_cycle[beat_index]) - 2 * line_period;
        if (latency_samples == 0 || latency < latency_min) latency_min = latency;
        if (latency_samples == 0 || latency > latency_max) latency_max = latency;
        latency_samples++;
      end
      beat_index++;
    end

    // Line throughput
    if (!line_open) begin
      line_open = 1'b1;
      line_first_cycle = cycle;
      line_beats = 0;
    end
    line_beats++;
    if (m_axis_luma_tlast) begin
      line_open = 1'b0;
      throughput_beats += line_beats;
      throughput_cycles += cycle - line_first_cycle + 1;
    end
  endfunction

  // Sample every output in the middle of the core cycle
  always @(negedge core_clk) begin
    core_out_of_reset = core_rst_n && (test_mode || core_release_edges >= 2);
    axi_out_of_reset = axi_rst_n && axi_release_edges >= 2;
    if (checks_on) begin
      if (s_axis_luma_tready !== core_out_of_reset)
        fail($sformatf("s_axis_luma_tready is %0b while the core domain is %0s", s_axis_luma_tready,
                       core_out_of_reset ? "out of reset" : "in reset"));
      if (!core_out_of_reset && m_axis_luma_tvalid !== 1'b0) fail("m_axis_luma_tvalid is high during core reset");
      if (!axi_out_of_reset && {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid} !== 5'd0)
        fail("an AXI4-Lite ready or valid output is high during axi reset");

      // Switch to the post-reset stream at a core reset
      if (!core_rst_n && follow_core_resets) begin
        if (use_pre) $display("[%s] cycle %0d: core reset, %0d beats left before it", test_name, cycle, pre_index);
        use_pre = 1'b0;
        line_open = 1'b0;
        tlast_last_cycle = 1'b0;
      end

      if (core_out_of_reset && m_axis_luma_tvalid === 1'b1) begin
        if (tlast_last_cycle) fail("m_axis_luma_tvalid is high in the cycle after a tlast beat");
        take_beat();
        tlast_last_cycle = m_axis_luma_tlast;
      end else begin
        tlast_last_cycle = 1'b0;
      end
    end
  end

  // Drive points a fixed time after the rising edges
  task automatic core_drive_point();
    @(posedge core_clk);
    #(drive_delay);
  endtask

  task automatic axi_drive_point();
    @(posedge axi_clk);
    #(drive_delay);
  endtask

  // AXI4-Lite master
  // Address, data and strobes carry random values whenever their VALID is low, which the
  // slave must ignore.
  function automatic void scramble_write_payload();
    s_axil_awaddr = 12'($urandom);
    s_axil_wdata = $urandom;
    s_axil_wstrb = 4'($urandom);
  endfunction

  function automatic void scramble_read_payload();
    s_axil_araddr = 12'($urandom);
  endfunction

  task automatic before_axi_edge();
    do @(negedge core_clk); while (axi_clk !== 1'b0);
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input int ready_delay, output logic [1:0] response, output longint accept_cycle);
    int waited;
    bit accepted;

    // Present address and data together
    axi_drive_point();
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_wvalid = 1'b1;
    s_axil_bready = ready_delay == 0;
    response = NO_RESPONSE;
    accept_cycle = -1;

    // Wait for the acceptance
    waited = 0;
    forever begin
      before_axi_edge();
      if (s_axil_awready || s_axil_wready || waited == AXI_TIMEOUT) break;
      waited++;
    end
    if (s_axil_awready !== s_axil_wready)
      fail($sformatf("write to %03x: AWREADY %0b and WREADY %0b differ", address, s_axil_awready, s_axil_wready));
    if (s_axil_bvalid === 1'b1) fail($sformatf("write to %03x: BVALID is high before the handshake", address));
    accepted = s_axil_awready || s_axil_wready;
    axi_drive_point();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    scramble_write_payload();
    if (!accepted) begin
      s_axil_bready = 1'b0;
      fail($sformatf("write to %03x was not accepted", address));
      return;
    end
    accept_cycle = cycle;

    // Wait for the response
    waited = 0;
    forever begin
      before_axi_edge();
      if (s_axil_bvalid || waited == AXI_TIMEOUT) break;
      waited++;
    end
    if (!s_axil_bvalid) begin
      axi_drive_point();
      s_axil_bready = 1'b0;
      fail($sformatf("write to %03x got no response", address));
      return;
    end
    response = s_axil_bresp;

    // Hold BREADY low for a while where asked
    if (ready_delay > 0) begin
      repeat (ready_delay) begin
        axi_drive_point();
        before_axi_edge();
        if (s_axil_bvalid !== 1'b1 || s_axil_bresp !== response)
          fail($sformatf("write to %03x: BVALID or BRESP changed before BREADY", address));
      end
      axi_drive_point();
      s_axil_bready = 1'b1;
      before_axi_edge();
      if (s_axil_bvalid !== 1'b1) fail($sformatf("write to %03x: BVALID fell before BREADY", address));
    end
    axi_drive_point();
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] address, input int ready_delay,
                           output logic [31:0] data, output logic [1:0] response, output longint accept_cycle);
    int waited;
    bit accepted;

    // Present the address
    axi_drive_point();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = ready_delay == 0;
    data = 32'd0;
    response = NO_RESPONSE;
    accept_cycle = -1;

    // Wait for the acceptance
    waited = 0;
    forever begin
      before_axi_edge();
      if (s_axil_arready || waited == AXI_TIMEOUT) break;
      waited++;
    end
    if (s_axil_rvalid === 1'b1) fail($sformatf("read of %03x: RVALID is high before the handshake", address));
    accepted = s_axil_arready;
    axi_drive_point();
    s_axil_arvalid = 1'b0;
    scramble_read_payload();
    if (!accepted) begin
      s_axil_rready = 1'b0;
      fail($sformatf("read of %03x was not accepted", address));
      return;
    end
    accept_cycle = cycle;

    // Wait for the data
    waited = 0;
    forever begin
      before_axi_edge();
      if (s_axil_rvalid || waited == AXI_TIMEOUT) break;
      waited++;
    end
    if (!s_axil_rvalid) begin
      axi_drive_point();
      s_axil_rready = 1'b0;
      fail($sformatf("read of %03x got no data", address));
      return;
    end
    data = s_axil_rdata;
    response = s_axil_rresp;

    // Hold RREADY low for a while where asked
    if (ready_delay > 0) begin
      repeat (ready_delay) begin
        axi_drive_point();
        before_axi_edge();
        if (s_axil_rvalid !== 1'b1 || s_axil_rdata !== data || s_axil_rresp !== response)
          fail($sformatf("read of %03x: RVALID, RDATA or RRESP changed before RREADY", address));
      end
      axi_drive_point();
      s_axil_rready = 1'b1;
      before_axi_edge();
      if (s_axil_rvalid !== 1'b1) fail($sformatf("read of %03x: RVALID fell before RREADY", address));
    end
    axi_drive_point();
    s_axil_rready = 1'b0;
  endtask

  // Staging register model
  logic [31:0] staged [0:REGISTER_COUNT-1];
  bit update_staged;
  bit shadow_bypass;
  bit copy_since_core_reset;
  longint update_write_cycle;
  longint last_sof_cycle;
  bit copy_late_reported;
  bit check_copy_timing;

  function automatic int register_slot(logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word <= STATUS) return int'(word[11:2]);
    if (word >= GAIN_BASE && word < GAIN_BASE + 12'h040) return 6 + int'(word[5:2]);
    return -1;
  endfunction

  function automatic logic [31:0] field_mask(int slot);
    case (slot)
      0: return 32'h0000_0003;
      1: return 32'h07FF_07FF;
      2: return 32'h0000_0FFF;
      3: return 32'h0000_FFFF;
      4: return 32'h0000_001F;
      5: return 32'h0000_0000;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(int slot);
    case (slot)
      0: return 32'h0000_0001;
      1: return 32'h0438_0780;
      2: return 32'h0000_0080;
      3: return 32'h0000_0010;
      4: return 32'h0000_000C;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] strobe_mask(logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  function automatic logic [11:0] slot_address(int slot);
    if (slot < 6) return 12'(slot * 4);
    return GAIN_BASE + 12'((slot - 6) * 4);
  endfunction

  function automatic void reset_staging();
    for (int slot = 0; slot < REGISTER_COUNT; slot++) staged[slot] = reset_value(slot);
    update_staged = 1'b0;
  endfunction

  function automatic bit frame_size_legal(logic [31:0] value);
    int length;
    int height;
    length = int'(value[10:0]);
    height = int'(value[26:16]);
    return length % 4 == 0 && length >= 16 && length <= 1920 && height >= 8 && height <= 2047;
  endfunction

  function automatic logic [1:0] predict_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    int slot;
    logic [31:0] merged;
    slot = register_slot(address);
    if (slot < 0) return SLVERR;
    if (slot == 5) return OKAY;
    if (update_staged) return SLVERR;
    merged = (staged[slot] & ~strobe_mask(strobe)) | (data & strobe_mask(strobe));
    if (slot == 1 && !frame_size_legal(merged)) return SLVERR;
    return OKAY;
  endfunction

  function automatic void apply_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    int slot;
    logic [31:0] merged;
    slot = register_slot(address);
    if (slot < 0 || slot == 5) return;
    merged = (staged[slot] & ~strobe_mask(strobe)) | (data & strobe_mask(strobe));
    staged[slot] = merged & field_mask(slot);
    if (slot == 0 && staged[0][1]) update_staged = 1'b1;
  endfunction

  // Checked accesses
  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                                input int ready_delay = 0, input int given_response = -1);
    logic [1:0] wanted;
    logic [1:0] response;
    longint accept_cycle;

    wanted = given_response < 0 ? predict_write(address, data, strobe) : 2'(given_response);
    axil_write(address, data, strobe, ready_delay, response, accept_cycle);
    if (response === NO_RESPONSE) return;
    if (response !== wanted)
      fail($sformatf("write %08x to %03x (strobe %b) answered %0s, expected %0s", data, address, strobe,
                     response == OKAY ? "OKAY" : "SLVERR", wanted == OKAY ? "OKAY" : "SLVERR"));
    if (response !== OKAY) return;
    apply_write(address, data, strobe);
    if (register_slot(address) == 0 && data[1]) begin
      update_write_cycle = cycle;
      copy_late_reported = 1'b0;
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, input int ready_delay = 0);
    logic [1:0] response;
    longint accept_cycle;
    int slot;

    axil_read(address, ready_delay, data, response, accept_cycle);
    if (response === NO_RESPONSE) return;
    slot = register_slot(address);
    if (slot < 0) begin
      if (response !== SLVERR || data !== 32'd0)
        fail($sformatf("read of unmapped %03x gave %08x with response %b, expected 0 with SLVERR", address, data, response));
    end else if (response !== OKAY) begin
      fail($sformatf("read of %03x answered %b, expected OKAY", address, response));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] wanted, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== wanted) fail($sformatf("%0s: %03x reads %08x, expected %08x", what, address, data, wanted));
  endtask

  task automatic poll_update();
    logic [31:0] data;
    logic [1:0] response;
    longint accept_cycle;
    axil_read(CONTROL, 0, data, response, accept_cycle);
    if (response !== OKAY) begin
      if (response !== NO_RESPONSE) fail($sformatf("read of CONTROL answered %b", response));
      return;
    end
    if (update_staged && !data[1]) begin
      update_staged = 1'b0;
      staged[0][1] = 1'b0;
      shadow_bypass = staged[0][0];
      $display("[%s] cycle %0d: CONTROL.update cleared by the copy", test_name, cycle);
      if (check_copy_timing && last_sof_cycle < update_write_cycle)
        fail("CONTROL.update cleared with no start of frame after the request");
      else if (check_copy_timing && cycle - last_sof_cycle > COPY_CYCLES)
        fail($sformatf("CONTROL.update cleared %0d cycles after the start of frame", cycle - last_sof_cycle));
    end else if (!update_staged && data[1]) begin
      fail("CONTROL.update reads 1 with no update requested");
    end else if (data[1] && check_copy_timing && !copy_late_reported && last_sof_cycle > update_write_cycle
                 && cycle - last_sof_cycle > COPY_CYCLES) begin
      fail("CONTROL.update is still 1 well after a start of frame");
      copy_late_reported = 1'b1;
    end
  endtask

  function automatic logic [31:0] staged_value(int slot);
    if (slot == 0) return {30'd0, update_staged, staged[0][0]};
    return staged[slot];
  endfunction

  task automatic check_staging(input string what);
    for (int slot = 0; slot < REGISTER_COUNT; slot++) begin
      if (slot == 5) continue;
      expect_register(slot_address(slot), staged_value(slot), what);
    end
  endtask

  task automatic read_status(output logic [31:0] data);
    read_register(STATUS, data);
  endtask

  // Register writes of the case
  int next_write;

  task automatic case_write(input int index);
    logic [79:0] record;
    logic [31:0] status;
    record = regs[index];

    // Check the error bits that a marked STATUS write is about to clear
    if (record[46]) begin
      read_status(status);
      if (status[1:0] !== record[45:44])
        fail($sformatf("STATUS error bits are %02b before the write at stimulus cycle %0d, expected %02b",
                       status[1:0], record[75:48], record[45:44]));
      else
        $display("[%s] cycle %0d: STATUS error bits %02b as expected", test_name, cycle, status[1:0]);
    end

    write_register(record[43:32], record[31:0], 4'hF, 0, int'(record[77:76]));
  endtask

  // Reset events of the case
  int next_event;
  int core_releases;
  int axi_releases;

  task automatic follow_core_reset(input int next_event_core);
    logic [31:0] data;

    // Read a staging register during the reset
    wait (core_rst_n === 1'b0);
    expect_register(CONTROL, staged_value(0), "during the core reset");

    // Read STATUS in the first axi cycle after the reset ends
    wait (core_releases > next_event_core);
    read_status(data);
    if (data[31:16] !== 16'd0) fail($sformatf("frame_count is %0d right after a core reset", data[31:16]));
    if (data[9] !== 1'b1) fail("active_bypass is 0 right after a core reset");
    if (data[8] !== 1'b0) fail("busy is 1 right after a core reset");
    $display("[%s] cycle %0d: STATUS read after the core reset gives %08x", test_name, cycle, data);
  endtask

  task automatic follow_axi_reset(input int next_event_axi, input int release_index);
    logic [1:0] response;
    longint accept_cycle;
    logic [31:0] data;

    // Start an access in the first axi cycle after the reset ends
    wait (axi_releases > next_event_axi);
    if (next_write < regs_count && int'(regs[next_write][75:48]) <= release_index) begin
      case_write(next_write);
      next_write++;
    end else begin
      axil_read(CONTROL, 0, data, response, accept_cycle);
      if (response !== OKAY || data !== reset_value(0))
        fail($sformatf("first read after axi reset gave %08x with response %b", data, response));
    end
    check_staging("after the axi reset");
    $display("[%s] cycle %0d: first accesses after the axi reset completed", test_name, cycle);
  endtask

  task automatic drive_reset(input int kind);
    #(drive_delay);
    if (kind == 1) begin
      core_rst_n = 1'b0;
      shadow_bypass = 1'b1;
      copy_since_core_reset = 1'b0;
    end else begin
      axi_rst_n = 1'b0;
      reset_staging();
    end
    $display("[%s] cycle %0d: %0s reset asserted", test_name, cycle, kind == 1 ? "core" : "axi");
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(drive_delay);
    if (kind == 1) begin
      core_rst_n = 1'b1;
      core_releases++;
    end else begin
      axi_rst_n = 1'b1;
      axi_releases++;
    end
  endtask

  task automatic run_events();
    for (int index = 0; index < events_count; index++) begin
      while (stim_now() < int'(events[index][75:48])) @(posedge core_clk);
      drive_reset(int'(events[index][3:0]));
    end
  endtask

  function automatic int core_resets_before(int limit);
    int count = 0;
    for (int index = 0; index < limit; index++) if (events[index][3:0] == 4'd1) count++;
    return count;
  endfunction

  function automatic int axi_resets_before(int limit);
    int count = 0;
    for (int index = 0; index < limit; index++) if (events[index][3:0] != 4'd1) count++;
    return count;
  endfunction

  // Register schedule during the stimulus
  task automatic run_register_schedule();
    int event_at;
    int now;

    forever begin
      now = stim_now();
      event_at = next_event < events_count ? int'(events[next_event][75:48]) : STIM_DEPTH;

      // Keep the bus free around a reset
      if (next_event < events_count && now >= event_at - 16) begin
        if (events[next_event][3:0] == 4'd1) follow_core_reset(core_resets_before(next_event));
        else follow_axi_reset(axi_resets_before(next_event), event_at + RESET_CYCLES);
        next_event++;
      end else if (next_write < regs_count && now >= int'(regs[next_write][75:48])) begin
        case_write(next_write);
        next_write++;
      end else if (update_staged) begin
        poll_update();
      end else if (stim_done && next_write >= regs_count && next_event >= events_count) begin
        break;
      end else begin
        @(posedge core_clk);
      end
    end
  endtask

  // Stimulus
  task automatic drive_stimulus();
    logic [19:0] word;

    for (int index = 0; index < stim_length; index++) begin
      core_drive_point();
      word = stim[index];
      s_axis_luma_tdata = word[15:0];
      s_axis_luma_tvalid = word[16];
      s_axis_luma_tuser = word[17];
      s_axis_luma_tlast = word[18];
      if (word[16]) begin
        input_cycle[input_pixels] = cycle;
        input_pixels++;
      end

      // The first start of frame after a core reset copies every setting
      if (word[16] && word[17]) last_sof_cycle = cycle;
      if (word[16] && word[17] && !copy_since_core_reset) begin
        shadow_bypass = staged[0][0];
        copy_since_core_reset = 1'b1;
      end
    end
    core_drive_point();
    s_axis_luma_tdata = 16'd0;
    s_axis_luma_tvalid = 1'b0;
    s_axis_luma_tuser = 1'b0;
    s_axis_luma_tlast = 1'b0;
    stim_running = 1'b0;
    stim_done = 1'b1;
    $display("[%s] cycle %0d: stimulus ended, %0d pixels driven, %0d beats checked", test_name, cycle, input_pixels,
             beats_received);
  endtask

  task automatic drive_idle(input int cycles);
    repeat (cycles) begin
      core_drive_point();
      s_axis_luma_tvalid = 1'b0;
      s_axis_luma_tuser = 1'b0;
      s_axis_luma_tlast = 1'b0;
    end
  endtask

  // Own frame in bypass: the output equals the input
  function automatic logic [11:0] bypass_pixel(int row, int column);
    return 12'((row * 293 + column * 37 + (row ^ column) * 511) % 4096);
  endfunction

  // Hold the core reset low across one falling edge only, so that no rising edge sees it. In
  // test mode every flag must then clear through its own reset, not by shifting zeros in.
  task automatic pulse_core_reset();
    core_rst_n = 1'b0;
    shadow_bypass = 1'b1;
    copy_since_core_reset = 1'b0;
    #(period_ns / 2.0);
    core_rst_n = 1'b1;
  endtask

  task automatic drive_bypass_frame(input int width, input int height, input int blanking, input bit start_of_frame,
                                    input bit append_expected, input int reset_row = -1, input int reset_column = -1);
    logic [11:0] value;
    for (int row = 0; row < height; row++) begin
      for (int column = 0; column < width; column++) begin
        value = bypass_pixel(row, column);
        core_drive_point();
        s_axis_luma_tdata = {4'hF, value};
        s_axis_luma_tvalid = 1'b1;
        s_axis_luma_tuser = start_of_frame && row == 0 && column == 0;
        s_axis_luma_tlast = column == width - 1;
        if (s_axis_luma_tuser) last_sof_cycle = cycle;
        if (append_expected) begin
          expect_main[expect_count] = {2'b00, column == width - 1, row == 0 && column == 0, 4'h0, value};
          expect_count++;
        end
        if (row == reset_row && column == reset_column) begin
          $display("[%s] cycle %0d: core reset pulse at row %0d column %0d", test_name, cycle, row, column);
          pulse_core_reset();
        end
      end
      drive_idle(blanking);
    end
  endtask

  // Wait until every expected beat has left and the output stays quiet
  task automatic wait_for_drain();
    longint progress_cycle;
    int seen;
    int quiet;

    quiet = longest_line_period + 100;
    if (quiet < 300) quiet = 300;
    progress_cycle = cycle;
    seen = beats_received;
    forever begin
      @(negedge core_clk);
      if (beats_received != seen) begin
        seen = beats_received;
        progress_cycle = cycle;
      end
      if (!use_pre && beat_index >= expect_count && cycle - progress_cycle >= quiet) break;
      if (cycle - progress_cycle >= 2 * longest_line_period + 600) break;
    end
  endtask

  // Case analysis before the run
  function automatic void analyse_case();
    int line_start;
    int previous_start;
    bit in_line;

    // Find the line period from the starts of consecutive lines
    line_period = 0;
    longest_line_period = 0;
    previous_start = -1;
    in_line = 1'b0;
    case_frames = 0;
    for (int index = 0; index < stim_length; index++) begin
      if (!stim[index][16]) continue;
      if (stim[index][17]) begin
        previous_start = -1;
        in_line = 1'b0;
      end
      if (!in_line) begin
        line_start = index;
        in_line = 1'b1;
        if (previous_start >= 0) begin
          if (line_period == 0) line_period = line_start - previous_start;
          else if (steady_run && line_start - previous_start != line_period)
            fail($sformatf("the line period of the case changes at stimulus cycle %0d", index));
          if (line_start - previous_start > longest_line_period) longest_line_period = line_start - previous_start;
        end
        previous_start = line_start;
      end
      if (stim[index][18]) in_line = 1'b0;
    end

    // Count frames of the expected stream
    for (int index = 0; index < expect_count; index++)
      if (expect_main[index][16]) case_frames++;
  endfunction

  task automatic load_case();
    string path;

    for (int index = 0; index < STIM_DEPTH; index++) stim[index] = END_WORD;
    for (int index = 0; index < EXPECT_DEPTH; index++) begin
      expect_main[index] = END_WORD;
      expect_pre[index] = END_WORD;
    end
    for (int index = 0; index < REGS_DEPTH; index++) regs[index] = END_RECORD;
    for (int index = 0; index < EVENTS_DEPTH; index++) events[index] = END_RECORD;
    status_words[0] = 4'd0;

    // Read every file of the run
    path = {case_folder, "stim.hex"};
    if (!file_exists(path)) fail({"missing ", path});
    else $readmemh(path, stim);
    path = {case_folder, "expect.hex"};
    if (!file_exists(path)) fail({"missing ", path});
    else $readmemh(path, expect_main);
    path = {case_folder, "regs.hex"};
    if (file_exists(path)) $readmemh(path, regs);
    path = {case_folder, "status.hex"};
    if (!file_exists(path)) fail({"missing ", path});
    else $readmemh(path, status_words);
    path = {case_folder, "events.hex"};
    if (file_exists(path)) $readmemh(path, events);
    path = {case_folder, "expect_pre.hex"};
    have_pre = file_exists(path);
    if (have_pre) $readmemh(path, expect_pre);

    // Find the end markers
    stim_length = STIM_DEPTH;
    for (int index = 0; index < STIM_DEPTH; index++)
      if (stim[index][19]) begin
        stim_length = index;
        break;
      end
    expect_count = 0;
    while (expect_count < EXPECT_DEPTH && !expect_main[expect_count][19]) expect_count++;
    pre_count = 0;
    while (have_pre && pre_count < EXPECT_DEPTH && !expect_pre[pre_count][19]) pre_count++;
    regs_count = 0;
    while (regs_count < REGS_DEPTH && !regs[regs_count][79]) regs_count++;
    events_count = 0;
    while (events_count < EVENTS_DEPTH && !events[events_count][79]) events_count++;
  endtask

  // Pixels beside a core reset that must be dropped
  function automatic void add_pixels_after_resets();
    int index;
    for (int event_index = 0; event_index < events_count; event_index++) begin
      if (events[event_index][3:0] != 4'd1) continue;
      for (int offset = RESET_CYCLES; offset <= RESET_CYCLES + 2; offset++) begin
        index = int'(events[event_index][75:48]) + offset;
        if (index < stim_length && !stim[index][16]) begin
          stim[index] = {4'b0001, 16'h0ABC};
          injected_pixels++;
        end
      end
    end
  endfunction

  // Register checks before the stimulus
  task automatic check_register_map();
    logic [31:0] data;
    logic [1:0] response;
    logic [1:0] read_response;
    longint write_cycle;
    longint read_cycle;

    // Reset values
    check_staging("reset value");
    read_status(data);
    if (data !== 32'h0000_0200) fail($sformatf("STATUS reads %08x after reset, expected 00000200", data));

    // Unmapped addresses
    read_register(12'h018, data);
    read_register(12'h0FC, data);
    read_register(12'h140, data);
    read_register(12'hFFC, data);
    expect_register(12'h006, staged[1], "unaligned address");
    expect_register(12'h13F, staged[REGISTER_COUNT - 1], "unaligned address");
    write_register(12'h018, 32'hFFFF_FFFF);
    write_register(12'h200, 32'hFFFF_FFFF);
    check_staging("after unmapped writes");

    // Read-back with reserved bits set
    write_register(COHERENCE_THRESHOLD, 32'hFFFF_F123);
    write_register(NOISE_FLOOR, 32'hFFFF_ABCD);
    write_register(TRACE_SCALE, 32'hFFFF_FFF5);
    write_register(FRAME_SIZE, 32'hF808_F810);
    write_register(CONTROL, 32'hFFFF_FFFC);
    for (int gain = 0; gain < 16; gain++)
      write_register(GAIN_BASE + 12'(gain * 4), 32'h1020_3040 + 32'(gain * 32'h0101_0101));
    check_staging("read-back");

    // Illegal frame sizes
    write_register(FRAME_SIZE, 32'h0008_0012);
    write_register(FRAME_SIZE, 32'h0008_000C);
    write_register(FRAME_SIZE, 32'h0008_0784);
    write_register(FRAME_SIZE, 32'h0007_0010);
    write_register(FRAME_SIZE, 32'h0000_0010);
    write_register(FRAME_SIZE, 32'h0800_0010);
    write_register(FRAME_SIZE, 32'h0008_07FC);
    check_staging("after illegal FRAME_SIZE writes");

    // Byte strobes
    write_register(GAIN_BASE + 12'h004, 32'hA1B2_C3D4, 4'b0101);
    write_register(GAIN_BASE + 12'h03C, 32'hA1B2_C3D4, 4'b1000);
    write_register(NOISE_FLOOR, 32'h0000_7700, 4'b0010);
    write_register(FRAME_SIZE, 32'h0000_0400, 4'b0011);
    write_register(FRAME_SIZE, 32'h0000_0003, 4'b0001);
    write_register(FRAME_SIZE, 32'h07F0_0000, 4'b0100);
    write_register(STATUS, 32'hFFFF_FFFF, 4'b1111);
    check_staging("after strobed writes");

    // Slow BREADY and RREADY
    write_register(TRACE_SCALE, 32'h0000_0007, 4'hF, 3);
    read_register(TRACE_SCALE, data, 3);
    if (data !== 32'h0000_0007) fail($sformatf("TRACE_SCALE reads %08x with a slow RREADY, expected 00000007", data));

    // Read and write of one register in one cycle
    fork
      axil_write(NOISE_FLOOR, 32'h0000_1234, 4'hF, 0, response, write_cycle);
      axil_read(NOISE_FLOOR, 0, data, read_response, read_cycle);
    join
    if (response !== OKAY || read_response !== OKAY) fail("simultaneous read and write of NOISE_FLOOR was refused");
    if (read_cycle <= write_cycle && data !== staged[3])
      fail($sformatf("read in the cycle of the write returns %08x, expected the old value %08x", data, staged[3]));
    if (read_cycle > write_cycle && data !== 32'h0000_1234)
      fail($sformatf("read after the write returns %08x, expected 00001234", data));
    $display("[%s] cycle %0d: read and write of NOISE_FLOOR accepted %0s", test_name, cycle,
             read_cycle == write_cycle ? "in one cycle" : "in different cycles");
    apply_write(NOISE_FLOOR, 32'h0000_1234, 4'hF);

    // Put every setting back to reset
    for (int slot = 0; slot < REGISTER_COUNT; slot++)
      if (slot != 5) write_register(slot_address(slot), reset_value(slot));
    check_staging("after restoring reset values");
    $display("[%s] cycle %0d: register map checks done", test_name, cycle);
  endtask

  // Register checks after the stimulus: the update lock, the copy and STATUS
  task automatic check_update_and_status();
    logic [31:0] data;
    logic [31:0] status_start;
    int frame_count;
    longint sof_cycle;

    read_status(status_start);
    frame_count = int'(status_start[31:16]);

    // Program a bypass frame of the smallest size and request the copy
    if (update_staged) poll_update();
    if (update_staged) fail("CONTROL.update is still set after the stimulus");
    write_register(FRAME_SIZE, 32'h0008_0010);
    write_register(CONTROL, 32'h0000_0001);
    write_register(CONTROL, 32'h0000_0003);

    // Settings are refused while the update is pending
    write_register(CONTROL, 32'h0000_0000);
    write_register(FRAME_SIZE, 32'h0010_0020);
    write_register(COHERENCE_THRESHOLD, 32'h0000_0ABC);
    write_register(NOISE_FLOOR, 32'h0000_0055);
    write_register(TRACE_SCALE, 32'h0000_0003);
    write_register(GAIN_BASE, 32'h5555_5555);
    write_register(GAIN_BASE + 12'h03C, 32'h5555_5555);
    write_register(STATUS, 32'h0000_0000);
    check_staging("while update is pending");

    // Send the frame and watch the copy
    drive_idle(80);
    poll_update();
    if (!update_staged) fail("CONTROL.update cleared before the start of frame");
    sof_cycle = cycle + 1;
    fork
      drive_bypass_frame(16, 8, 20, 1'b1, 1'b1);
      begin
        while (update_staged && cycle < sof_cycle + 10 * COPY_CYCLES) poll_update();
        if (update_staged) fail("CONTROL.update was not cleared by the start of frame");
        read_status(data);
        if (data[8] !== 1'b1) fail("busy is 0 during a frame");
        if (data[9] !== 1'b1) fail("active_bypass is 0 in a bypass frame");
        if (int'(data[31:16]) != (frame_count + 1) % 65536)
          fail($sformatf("frame_count is %0d, expected %0d", data[31:16], frame_count + 1));
      end
    join
    drive_idle(40);
    wait_for_drain();
    read_status(data);
    if (data[8] !== 1'b0) fail("busy is 1 after the frame has left");

    // Settings are accepted again after the copy
    write_register(COHERENCE_THRESHOLD, 32'h0000_0123);
    check_staging("after the copy");

    // An extra line after the frame sets frame_error
    drive_bypass_frame(16, 1, 20, 1'b0, 1'b0);
    drive_idle(40);
    read_status(data);
    if (data[1:0] !== 2'b10) fail($sformatf("STATUS errors are %b after an extra line, expected 10", data[1:0]));
    write_register(STATUS, 32'h0000_0001);
    read_status(data);
    if (data[1:0] !== 2'b10) fail("writing 1 to line_error cleared frame_error");
    write_register(STATUS, 32'hFFFF_FFFE);
    read_status(data);
    if (data[1:0] !== 2'b00) fail($sformatf("STATUS errors are %b after writing 1 to frame_error", data[1:0]));
    if (int'(data[31:16]) != (frame_count + 1) % 65536) fail("a write to STATUS changed frame_count");
    $display("[%s] cycle %0d: update lock, copy and STATUS checks done", test_name, cycle);
  endtask

  // Core reset pulses in test mode, where the port drives every reset pin directly
  task automatic check_test_mode_reset();
    localparam int WIDTH = 64;
    localparam int HEIGHT = 8;
    localparam int BLANKING = 20;
    logic [31:0] data;
    int mismatches;
    int beats_before;

    // Enter test mode and stage a bypass frame
    core_drive_point();
    test_mode = 1'b1;
    write_register(FRAME_SIZE, {16'(HEIGHT), 16'(WIDTH)});
    write_register(CONTROL, 32'h0000_0001);
    $display("[%s] cycle %0d: test mode on, bypass frame of %0d by %0d staged", test_name, cycle, WIDTH, HEIGHT);

    // Pulse the reset with no frame in flight
    core_drive_point();
    pulse_core_reset();
    drive_idle(4);
    read_status(data);
    if (data[31:16] !== 16'd0) fail($sformatf("frame_count is %0d after a reset pulse in test mode", data[31:16]));
    if (data[9:8] !== 2'b10) fail($sformatf("STATUS reads %08x after a reset pulse in test mode", data));

    // Cut a frame in row 4 while the pipeline is full of beats
    for (int row = 0; row < HEIGHT; row++)
      for (int column = 0; column < WIDTH; column++)
        expect_pre[row * WIDTH + column] = {2'b00, column == WIDTH - 1, row == 0 && column == 0, 4'h0,
                                            bypass_pixel(row, column)};
    expect_pre[WIDTH * HEIGHT] = END_WORD;
    pre_count = WIDTH * HEIGHT;
    pre_index = 0;
    pre_place = '{frame: -1, row: 0, column: -1, line_ended: 1'b0};
    use_pre = 1'b1;
    mismatches = beat_mismatches;
    beats_before = beats_received;
    drive_bypass_frame(WIDTH, HEIGHT, BLANKING, 1'b1, 1'b0, 4, 40);
    drive_idle(3 * (WIDTH + BLANKING));
    $display("[%s] cycle %0d: %0d beats left before the pulse, %0d after it", test_name, cycle, pre_index,
             beats_received - beats_before - pre_index);
    if (use_pre) fail("the reset pulse in test mode was not seen at the ports");
    if (pre_index < 2 * WIDTH || pre_index >= 3 * WIDTH)
      fail($sformatf("%0d beats left before the reset pulse, expected rows 0 and 1 and part of row 2", pre_index));
    read_status(data);
    if (data[31:16] !== 16'd0 || data[9:8] !== 2'b10 || data[1:0] !== 2'b00)
      fail($sformatf("STATUS reads %08x after a reset pulse inside a frame", data));

    // Check that the next frame comes out whole
    drive_bypass_frame(WIDTH, HEIGHT, BLANKING, 1'b1, 1'b1);
    drive_idle(40);
    wait_for_drain();
    if (beat_index != expect_count)
      fail($sformatf("%0d beats after the reset pulse, expected %0d", beat_index - (expect_count - WIDTH * HEIGHT),
                     WIDTH * HEIGHT));
    if (beat_mismatches != mismatches) fail("beats around the reset pulse differ from the bypass frames");
    read_status(data);
    if (data[31:16] !== 16'd1 || data[9:8] !== 2'b10 || data[1:0] !== 2'b00)
      fail($sformatf("STATUS reads %08x after the frame that follows the reset pulse", data));

    // Leave test mode
    core_drive_point();
    test_mode = 1'b0;
    $display("[%s] cycle %0d: test-mode reset checks done", test_name, cycle);
  endtask

  // End of run checks
  task automatic check_end_of_run();
    logic [31:0] data;

    // Output stream
    if (pre_index > pre_count) fail($sformatf("%0d beats before the core reset, the stream has %0d", pre_index, pre_count));
    if (beat_index < expect_count)
      fail($sformatf("%0d beats missing: got %0d of %0d", expect_count - beat_index, beat_index, expect_count));
    if (beat_mismatches > 0) fail($sformatf("%0d beats differ from the expected stream", beat_mismatches));

    // Error bits, then clear them
    read_status(data);
    $display("[%s] cycle %0d: STATUS %08x, frame_count %0d", test_name, cycle, data, data[31:16]);
    if (data[1:0] !== status_words[0][1:0])
      fail($sformatf("STATUS error bits are %b, expected %b", data[1:0], status_words[0][1:0]));
    if (data[9] !== shadow_bypass) fail($sformatf("active_bypass is %0b, expected %0b", data[9], shadow_bypass));
    if (test_name != "errors" && int'(data[31:16]) != case_frames)
      fail($sformatf("frame_count is %0d, expected %0d", data[31:16], case_frames));
    write_register(STATUS, 32'h0000_0003);
    read_status(data);
    if (data[1:0] !== 2'b00) fail($sformatf("STATUS error bits are %b after writing 1s", data[1:0]));

    // Staging registers as last written
    if (update_staged) poll_update();
    check_staging("end of run");
  endtask

  // Watchdog
  longint cycle_limit;

  initial begin
    cycle_limit = 0;
    wait (cycle_limit > 0);
    wait (cycle >= cycle_limit);
    $display("[%s] watchdog: no verdict after %0d cycles", test_name, cycle);
    $display("BENCH FAIL");
    $finish;
  end

  // Run
  initial begin
    logic [31:0] data;

    failures = 0;
    checks_on = 1'b0;
    stim_running = 1'b0;
    stim_done = 1'b0;
    follow_core_resets = 1'b0;
    stim_base = 0;
    input_pixels = 0;
    injected_pixels = 0;
    main_place = '{frame: -1, row: 0, column: -1, line_ended: 1'b0};
    pre_place = main_place;
    beat_index = 0;
    pre_index = 0;
    beats_received = 0;
    beat_mismatches = 0;
    frames_seen = 0;
    tlast_last_cycle = 1'b0;
    line_open = 1'b0;
    throughput_beats = 0;
    throughput_cycles = 0;
    latency_samples = 0;
    latency_min = 0;
    latency_max = 0;
    next_write = 0;
    next_event = 0;
    core_releases = 0;
    axi_releases = 0;
    core_release_edges = 0;
    axi_release_edges = 0;
    shadow_bypass = 1'b1;
    copy_since_core_reset = 1'b0;
    update_write_cycle = 0;
    last_sof_cycle = -1;
    copy_late_reported = 1'b0;
    reset_staging();

    // Quiet inputs
    s_axis_luma_tdata = 16'd0;
    s_axis_luma_tvalid = 1'b0;
    s_axis_luma_tuser = 1'b0;
    s_axis_luma_tlast = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    scramble_write_payload();
    scramble_read_payload();
    s_axil_rready = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;

    // Load the run
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    case_folder = {"tests/cases/", test_name, "/"};
    check_copy_timing = test_name != "errors";
    steady_run = test_name == "workload" || test_name == "partial" || test_name == "flat_noise" || test_name == "bypass";
    load_case();
    use_pre = have_pre;
    analyse_case();
    add_pixels_after_resets();
    $display("[%s] %0d stimulus cycles, %0d expected beats in %0d frames, %0d before a reset, %0d register writes, %0d reset events",
             test_name, stim_length, expect_count, case_frames, pre_count, regs_count, events_count);
    if (injected_pixels > 0) $display("[%s] %0d pixels added beside core resets, to be dropped", test_name, injected_pixels);
    cycle_limit = longint'(stim_length) + 40 * longint'(longest_line_period) + 200000;

    // Reset both domains
    // Let the synchronisers settle high first, so that the assertion gives every reset flop an edge even from a
    // random start.
    repeat (6) @(posedge core_clk);
    #(drive_delay);
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (2) @(posedge core_clk);
    checks_on = 1'b1;
    repeat (4) @(posedge core_clk);
    #(drive_delay);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait (core_release_edges >= 2 && axi_release_edges >= 2);
    $display("[%s] cycle %0d: both domains out of reset", test_name, cycle);

    // Registers before the stimulus
    if (test_name == "registers") check_register_map();
    while (next_write < regs_count && regs[next_write][75:48] == 28'd0) begin
      case_write(next_write);
      next_write++;
    end
    if (test_name == "idle") begin
      read_status(data);
      if (data[9:8] !== 2'b10 || data[31:16] !== 16'd0) fail($sformatf("STATUS reads %08x before the first frame", data));
    end

    // Stimulus, register writes and resets side by side
    stim_base = cycle + 1;
    stim_running = 1'b1;
    follow_core_resets = 1'b1;
    fork
      begin
        drive_stimulus();
        stimulus_done = 1'b1;
      end
      begin
        run_events();
        events_done = 1'b1;
      end
      begin
        run_register_schedule();
        schedule_done = 1'b1;
      end
    join_none
    wait (stimulus_done && events_done && schedule_done);
    if (test_name == "idle") begin
      read_status(data);
      if (data[9:8] !== 2'b10 || data[31:16] !== 16'd0) fail($sformatf("STATUS reads %08x after the idle time", data));
    end
    wait_for_drain();
    $display("[%s] cycle %0d: output drained, %0d beats checked in %0d frames", test_name, cycle, beats_received, frames_seen);
    check_end_of_run();
    if (test_name == "registers") check_update_and_status();
    if (test_name == "core_reset") check_test_mode_reset();

    // Figures
    if (test_name == "workload") begin
      if (throughput_cycles > 0) $display("FIGURE px_per_kcycle %0d", (1000 * throughput_beats) / throughput_cycles);
      else fail("no complete output line for the throughput figure");
    end
    if (steady_run) begin
      if (input_pixels != expect_count) fail($sformatf("%0d input pixels for %0d output beats", input_pixels, expect_count));
      if (latency_samples == 0) fail("no beat to measure the fixed latency on");
      else if (latency_min != latency_max) fail($sformatf("fixed latency varies from %0d to %0d cycles", latency_min, latency_max));
      else if (latency_max > 48) fail($sformatf("fixed latency is %0d cycles, the limit is 48", latency_max));
      else if (latency_max != FIXED_LATENCY)
        fail($sformatf("fixed latency is %0d cycles, the specification gives %0d", latency_max, FIXED_LATENCY));
      if (test_name == "workload" && latency_samples > 0) $display("FIGURE fixed_latency_cycles %0d", latency_max);
      $display("[%s] fixed latency %0d to %0d cycles over %0d beats, line period %0d", test_name, latency_min, latency_max,
               latency_samples, line_period);
    end
    $display("FIGURE cycles %0d", cycle);

    // Verdict
    $display("[%s] %0d beats checked, %0d mismatches, %0d failed checks", test_name, beats_received, beat_mismatches, failures);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule

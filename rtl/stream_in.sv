// Stream input and window sequencer

module stream_in (
  input  logic        clk,
  input  logic        unit_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [11:0] port_tdata,
  input  logic        port_tvalid,
  input  logic        port_tuser,
  input  logic        port_tlast,

  input  logic [10:0] line_length,
  input  logic [10:0] frame_height,

  output logic        store_read,
  output logic        store_write,
  output logic [8:0]  store_addr,
  output logic        gather_load,
  output logic [11:0] gather_pixel,
  output logic [1:0]  select_lane,
  output logic [2:0]  select_mode,
  output logic [11:0] select_pixel,

  output logic        win_shift,
  output logic        win_first,
  output logic        win_flush,
  output logic        win_flush2,
  output logic        win_grad_top,
  output logic        win_grad_bottom,
  output logic        win_out_valid,
  output logic        win_out_sof,
  output logic        win_out_eol,
  output logic        win_abandon,

  output logic        frame_start,
  output logic        line_error_event,
  output logic        frame_error_event,
  output logic        busy,
  output logic        active
);

  typedef enum logic [1:0] {
    WAIT_SOF,
    FRAME,
    FLUSH,
    DONE
  } stream_state_t;

  typedef enum logic [1:0] {
    ARMED,
    LINE1,
    GAP,
    LINE2
  } flush_state_t;

  typedef struct packed {
    logic [11:0] pixel;
    logic [10:0] x;
    logic [2:0]  mode;
    logic        real_pixel;
    logic        last;
    logic        marker;
    logic        abandon_before;
  } column_entry_t;

  typedef struct packed {
    logic shift;
    logic abandon;
    logic first;
    logic flush;
    logic flush2;
    logic grad_top;
    logic grad_bottom;
    logic out_valid;
    logic out_sof;
    logic out_eol;
  } column_flags_t;

  // Row modes select the clamped rows in the line store.
  localparam logic [2:0] MODE_NORMAL = 3'd0;
  localparam logic [2:0] MODE_ROW2   = 3'd2;
  localparam logic [2:0] MODE_ROW1   = 3'd3;
  localparam logic [2:0] MODE_ROW0   = 3'd4;
  localparam logic [2:0] MODE_FLUSH1 = 3'd5;
  localparam logic [2:0] MODE_FLUSH2 = 3'd6;

  localparam int QUEUE_DEPTH = 4;

  logic          beat_valid;
  logic          beat_user;
  logic          beat_last;
  logic [11:0]   beat_data;

  stream_state_t state;
  stream_state_t state_next;
  flush_state_t  flush_state;
  flush_state_t  flush_state_next;
  logic [10:0]   column;
  logic [10:0]   column_next;
  logic [10:0]   row;
  logic [10:0]   row_next;
  logic [4:0]    since_tlast;
  logic [15:0]   line_timer;
  logic [15:0]   line_period;

  logic          start;
  logic          accept;
  logic          flush_column;
  logic          flush_line1;
  logic          flush_line2;
  logic          abandon;
  logic          line_error;
  logic          frame_error;
  logic          restart_timer;
  logic          load_period;

  logic          at_last_pixel;
  logic          line_end;
  logic          last_row;
  logic          blanking_short;
  logic          blanking_done;
  logic          period_reached;

  logic [10:0]   entry_row;
  logic          need_marker;
  logic          push;
  column_entry_t push_entry;

  column_entry_t queue [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_clk;
  logic [1:0]    write_pointer;
  logic [1:0]    read_pointer;
  logic [2:0]    queue_count;
  column_entry_t head;
  logic          head_valid;
  logic          marker_done;
  logic [1:0]    tail_count;
  logic [2:0]    tail_mode;

  logic          present_tail;
  logic          present_marker;
  logic          present_column;
  logic          present;
  logic          pop;
  logic [10:0]   present_x;
  logic [2:0]    present_mode;
  logic          present_real;
  column_flags_t present_flags;

  logic          stage1_clk;
  logic          stage2_clk;
  column_flags_t stage1_flags;
  column_flags_t stage2_flags;
  logic [11:0]   stage1_pixel;
  logic [11:0]   stage2_pixel;
  logic [1:0]    stage1_lane;
  logic [1:0]    stage2_lane;
  logic [2:0]    stage1_mode;
  logic [2:0]    stage2_mode;

  // Port register, never gated
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= port_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    beat_user <= port_tuser;
    beat_last <= port_tlast;
    beat_data <= port_tdata;
  end

  // Position compares
  assign at_last_pixel  = column == line_length - 11'd1;
  assign line_end       = column == line_length + 11'd1;
  assign last_row       = row == frame_height - 11'd1;
  assign blanking_short = since_tlast <= 5'd16;
  assign blanking_done  = since_tlast >= 5'd17;
  assign period_reached = line_timer >= line_period;

  // Frame state machine
  always_comb begin
    state_next       = state;
    flush_state_next = flush_state;
    column_next      = column;
    row_next         = row;
    start            = 1'b0;
    accept           = 1'b0;
    flush_column     = 1'b0;
    flush_line1      = 1'b0;
    flush_line2      = 1'b0;
    abandon          = 1'b0;
    line_error       = 1'b0;
    frame_error      = 1'b0;
    restart_timer    = 1'b0;
    load_period      = 1'b0;

    case (state)
      WAIT_SOF,
      DONE: begin
        if (beat_valid && beat_user) begin
          start = 1'b1;
        end else if (beat_valid && state == DONE) begin
          frame_error = 1'b1;
        end
      end

      FRAME: begin
        if (beat_valid && beat_user) begin
          frame_error = 1'b1;
          abandon     = 1'b1;
          start       = 1'b1;
        end else if (beat_valid) begin
          if (column == 11'd0 && blanking_short) begin
            line_error = 1'b1;
            abandon    = 1'b1;
          end else if (beat_last != at_last_pixel) begin
            line_error = 1'b1;
            abandon    = 1'b1;
          end else begin
            accept        = 1'b1;
            restart_timer = column == 11'd0;
            load_period   = column == 11'd0;
            if (beat_last) begin
              column_next = 11'd0;
              row_next    = row + 11'd1;
              if (last_row) begin
                state_next       = FLUSH;
                flush_state_next = ARMED;
              end
            end else begin
              column_next = column + 11'd1;
            end
          end
        end
      end

      FLUSH: begin
        frame_error = beat_valid;
        case (flush_state)
          ARMED: begin
            if (period_reached && blanking_done) begin
              flush_column     = 1'b1;
              flush_line1      = 1'b1;
              column_next      = 11'd1;
              restart_timer    = 1'b1;
              flush_state_next = LINE1;
            end
          end
          LINE1: begin
            flush_column     = 1'b1;
            flush_line1      = 1'b1;
            column_next      = line_end ? 11'd0 : column + 11'd1;
            flush_state_next = line_end ? GAP : LINE1;
          end
          GAP: begin
            if (period_reached) begin
              flush_column     = 1'b1;
              flush_line2      = 1'b1;
              column_next      = 11'd1;
              flush_state_next = LINE2;
            end
          end
          default: begin
            flush_column = 1'b1;
            flush_line2  = 1'b1;
            column_next  = line_end ? 11'd0 : column + 11'd1;
            state_next   = line_end ? DONE : FLUSH;
          end
        endcase
      end

      default: begin
      end
    endcase

    // A start of frame that carries tlast starts the frame and is then dropped as a
    // line of the wrong length.
    if (start) begin
      column_next   = 11'd1;
      row_next      = 11'd0;
      restart_timer = 1'b1;
      if (beat_last) begin
        line_error = 1'b1;
        abandon    = 1'b1;
      end else begin
        accept     = 1'b1;
        state_next = FRAME;
      end
    end

    if (abandon && !accept) begin
      state_next  = WAIT_SOF;
      column_next = 11'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= WAIT_SOF;
      flush_state <= ARMED;
    end else begin
      state       <= state_next;
      flush_state <= flush_state_next;
    end
  end

  // Position counters
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      column      <= 11'd0;
      row         <= 11'd0;
      line_period <= 16'd0;
    end else begin
      column <= column_next;
      row    <= row_next;

      if (load_period && !start) begin
        line_period <= line_timer;
      end
    end
  end

  // Blanking and line timers
  // These count through horizontal blanking, when the activity gate may be closed, so they
  // run on the free clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_tlast <= 5'd31;
      line_timer  <= 16'd0;
    end else begin
      if (accept && beat_last) begin
        since_tlast <= 5'd1;
      end else if (since_tlast != 5'd31) begin
        since_tlast <= since_tlast + 5'd1;
      end

      if (restart_timer) begin
        line_timer <= 16'd1;
      end else if (line_timer != 16'hFFFF) begin
        line_timer <= line_timer + 16'd1;
      end
    end
  end

  // Build the column entry
  // A frame abandoned before row 2 has no output line, so it gets no marker and cannot
  // make the queue grow.
  assign entry_row   = start ? 11'd0 : row;
  assign need_marker = abandon && state == FRAME && row >= 11'd2;
  assign push        = accept | flush_column | need_marker;

  always_comb begin
    push_entry.pixel          = beat_data;
    push_entry.x              = start ? 11'd0 : column;
    push_entry.real_pixel     = accept;
    push_entry.last           = accept & beat_last;
    push_entry.marker         = ~accept & ~flush_column;
    push_entry.abandon_before = accept & need_marker;
    if (flush_line1) begin
      push_entry.mode = MODE_FLUSH1;
    end else if (flush_line2) begin
      push_entry.mode = MODE_FLUSH2;
    end else if (entry_row < 11'd4) begin
      push_entry.mode = 3'd4 - entry_row[2:0];
    end else begin
      push_entry.mode = MODE_NORMAL;
    end
  end

  // Column queue
  // The queue is empty in normal operation. It holds columns only while the two flush
  // columns after a tlast or an abandon marker take slots that an early beat also needs.
  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_queue
    clock_gate u_queue_gate (
      .clk       (unit_clk),
      .enable    (push && write_pointer == 2'(slot)),
      .scan_en   (scan_en),
      .gated_clk (queue_clk[slot])
    );

    column_entry_t entry;

    always_ff @(posedge queue_clk[slot]) begin
      entry <= push_entry;
    end

    assign queue[slot] = entry;
  end

  assign head       = queue[read_pointer];
  assign head_valid = queue_count != 3'd0;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      queue_count   <= 3'd0;
      marker_done   <= 1'b0;
      tail_count    <= 2'd0;
      tail_mode     <= MODE_NORMAL;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end

      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end

      queue_count <= queue_count + {2'd0, push} - {2'd0, pop};

      if (pop) begin
        marker_done <= 1'b0;
      end else if (present_marker) begin
        marker_done <= 1'b1;
      end

      if (present_column && head.last) begin
        tail_count <= 2'd2;
        tail_mode  <= head.mode;
      end else if (present_tail) begin
        tail_count <= tail_count - 2'd1;
      end
    end
  end

  // Present one column per cycle: flush columns first, then the marker, then the head
  assign present_tail   = tail_count != 2'd0;
  assign present_marker = !present_tail && head_valid && (head.marker || (head.abandon_before && !marker_done));
  assign present_column = !present_tail && head_valid && !present_marker;
  assign pop            = !present_tail && head_valid && (head.marker || !(head.abandon_before && !marker_done));
  assign present        = present_tail | present_column;
  assign present_real   = present_column & head.real_pixel;

  always_comb begin
    if (present_tail) begin
      present_x    = (tail_count == 2'd2) ? line_length : line_length + 11'd1;
      present_mode = tail_mode;
    end else begin
      present_x    = head.x;
      present_mode = head.mode;
    end
  end

  assign present_flags.shift       = present;
  assign present_flags.abandon     = present_marker;
  assign present_flags.first       = present && present_x == 11'd0;
  assign present_flags.flush       = present && present_x >= line_length;
  assign present_flags.flush2      = present && present_x == line_length + 11'd1;
  assign present_flags.grad_top    = present && (present_mode == MODE_ROW0 || present_mode == MODE_ROW1 || present_mode == MODE_ROW2);
  assign present_flags.grad_bottom = present && present_mode == MODE_FLUSH2;
  assign present_flags.out_valid   = present && present_x >= 11'd2 && present_mode != MODE_ROW0 && present_mode != MODE_ROW1;
  assign present_flags.out_sof     = present && present_x == 11'd2 && present_mode == MODE_ROW2;
  assign present_flags.out_eol     = present && present_x == line_length + 11'd1 && present_mode != MODE_ROW0 && present_mode != MODE_ROW1;

  // Line store requests
  assign store_read   = present && present_x[1:0] == 2'd0 && present_x < line_length;
  assign store_write  = present_real && present_x[1:0] == 2'd3;
  assign store_addr   = present_x[10:2];
  assign gather_load  = present_real;
  assign gather_pixel = head.pixel;

  // Two stages cover the line store read, which lands two cycles after its request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_flags <= '0;
      stage2_flags <= '0;
    end else begin
      stage1_flags <= present_flags;
      stage2_flags <= stage1_flags;
    end
  end

  clock_gate u_stage1_gate (
    .clk       (unit_clk),
    .enable    (present),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_pixel <= head.pixel;
    stage1_lane  <= present_x[1:0];
    stage1_mode  <= present_mode;
  end

  clock_gate u_stage2_gate (
    .clk       (unit_clk),
    .enable    (stage1_flags.shift),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_pixel <= stage1_pixel;
    stage2_lane  <= stage1_lane;
    stage2_mode  <= stage1_mode;
  end

  assign select_lane  = stage2_lane;
  assign select_mode  = stage2_mode;
  assign select_pixel = stage2_pixel;

  assign win_shift       = stage2_flags.shift;
  assign win_abandon     = stage2_flags.abandon;
  assign win_first       = stage2_flags.first;
  assign win_flush       = stage2_flags.flush;
  assign win_flush2      = stage2_flags.flush2;
  assign win_grad_top    = stage2_flags.grad_top;
  assign win_grad_bottom = stage2_flags.grad_bottom;
  assign win_out_valid   = stage2_flags.out_valid;
  assign win_out_sof     = stage2_flags.out_sof;
  assign win_out_eol     = stage2_flags.out_eol;

  // Events and activity
  assign frame_start       = start;
  assign line_error_event  = line_error;
  assign frame_error_event = frame_error;

  assign busy = state == FRAME
             || state == FLUSH
             || push
             || head_valid
             || present_tail
             || stage1_flags.shift
             || stage2_flags.shift
             || stage1_flags.abandon
             || stage2_flags.abandon;

  // Between the lines of a frame the column count is 0, and the activity gate may close once
  // the line has drained.
  assign active = (state == FRAME && column != 11'd0)
               || state == FLUSH
               || push
               || head_valid
               || present_tail
               || stage1_flags.shift
               || stage2_flags.shift
               || stage1_flags.abandon
               || stage2_flags.abandon;

endmodule

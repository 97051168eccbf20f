// Luma line store

module line_store (
  input  logic        unit_clk,
  input  logic        scan_en,

  input  logic        store_read,
  input  logic        store_write,
  input  logic [8:0]  store_addr,
  input  logic        gather_load,
  input  logic [11:0] gather_pixel,

  input  logic [1:0]  select_lane,
  input  logic [2:0]  select_mode,
  input  logic [11:0] select_pixel,

  output logic [59:0] win_col
);

  logic        gather_clk;
  logic [35:0] gather;
  logic [63:0] input_word;
  logic        access;

  logic [63:0] l0_word;
  logic [63:0] l1_word;
  logic [63:0] l2_word;
  logic [63:0] l3_word;

  logic [11:0] source [5];

  // Gather the first three pixels of a word
  clock_gate u_gather_gate (
    .clk       (unit_clk),
    .enable    (gather_load),
    .scan_en   (scan_en),
    .gated_clk (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    gather <= {gather_pixel, gather[35:12]};
  end

  // The fourth pixel joins the word straight from the column queue.
  assign input_word = {4'h0, gather_pixel,
                       4'h0, gather[35:24],
                       4'h0, gather[23:12],
                       4'h0, gather[11:0]};

  assign access = store_read | store_write;

  // Rewrite each macro with the word that the one above it has just read
  sram_512x64 u_l0 (
    .clk     (unit_clk),
    .scan_en (scan_en),
    .enable  (access),
    .write   (store_write),
    .addr    (store_addr),
    .wdata   (input_word),
    .rdata   (l0_word)
  );

  sram_512x64 u_l1 (
    .clk     (unit_clk),
    .scan_en (scan_en),
    .enable  (access),
    .write   (store_write),
    .addr    (store_addr),
    .wdata   (l0_word),
    .rdata   (l1_word)
  );

  sram_512x64 u_l2 (
    .clk     (unit_clk),
    .scan_en (scan_en),
    .enable  (access),
    .write   (store_write),
    .addr    (store_addr),
    .wdata   (l1_word),
    .rdata   (l2_word)
  );

  sram_512x64 u_l3 (
    .clk     (unit_clk),
    .scan_en (scan_en),
    .enable  (access),
    .write   (store_write),
    .addr    (store_addr),
    .wdata   (l2_word),
    .rdata   (l3_word)
  );

  // Pick the lane of each row, oldest row first
  assign source[0] = l3_word[16 * select_lane +: 12];
  assign source[1] = l2_word[16 * select_lane +: 12];
  assign source[2] = l1_word[16 * select_lane +: 12];
  assign source[3] = l0_word[16 * select_lane +: 12];
  assign source[4] = select_pixel;

  // Clamp rows at the top and bottom of the frame
  // Modes 1 to 4 stand for rows 3 down to 0, modes 5 and 6 for the two flush lines. The
  // second flush line follows one that wrote nothing, so its rows come one macro newer.
  function automatic logic [2:0] row_source(input logic [2:0] mode, input int row_index);
    logic [2:0] index;
    index = 3'(row_index);
    case (mode)
      3'd5:    row_source = (index > 3'd3) ? 3'd3 : index;
      3'd6:    row_source = (index > 3'd2) ? 3'd3 : index + 3'd1;
      3'd1,
      3'd2,
      3'd3,
      3'd4:    row_source = (index < mode) ? mode : index;
      default: row_source = index;
    endcase
  endfunction

  // The window goes out unregistered, because the column filter registers it first.
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      win_col[12 * k +: 12] = source[row_source(select_mode, k)];
    end
  end

endmodule

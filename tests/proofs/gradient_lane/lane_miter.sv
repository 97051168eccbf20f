// Gradient store lane miter

module lane_miter (
  input  logic        unit_clk,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_flush2,
  input  logic [15:0] in_gradient,
  output logic        invariant_holds
);

  logic [15:0] original_middle;
  logic [15:0] original_top;
  logic [15:0] mutant_middle;
  logic [15:0] mutant_top;

  gradient_store original (
    .unit_clk    (unit_clk),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_first    (in_first),
    .in_flush2   (in_flush2),
    .in_gradient (in_gradient),
    .out_middle  (original_middle),
    .out_top     (original_top)
  );

  gradient_store_mutant mutant (
    .unit_clk    (unit_clk),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_first    (in_first),
    .in_flush2   (in_flush2),
    .in_gradient (in_gradient),
    .out_middle  (mutant_middle),
    .out_top     (mutant_top)
  );

  // mark a second flush column as the last valid column
  logic closed;

  always_ff @(posedge unit_clk) begin
    if (in_valid && in_flush2) begin
      closed <= 1'b1;
    end else if (in_valid) begin
      closed <= 1'b0;
    end
  end

  // Keep scan_en low and follow the column order of a line. After the second flush column
  // the next valid column starts a line, and that flush column is column W (16 to 1,920 in
  // steps of 4). A line may start without flush columns, as after an abandoned frame.
  logic real_column;

  assign real_column = in_valid && !in_first && !in_flush2;

  always_comb begin
    assume (!scan_en);
    assume (!(real_column && closed));
    assume (!real_column || original.column < 11'd1920);
    assume (!(in_valid && in_flush2) || (original.lane == 2'd0 && original.column >= 11'd16));
  end

  // count the lines after a line start without flush columns
  logic [1:0] restart_lines = '0;

  always_ff @(posedge unit_clk) begin
    if (in_valid && in_first && !in_flush2) begin
      if (!closed) begin
        restart_lines <= 2'd1;
      end else if (restart_lines == 2'd1) begin
        restart_lines <= 2'd2;
      end else begin
        restart_lines <= 2'd0;
      end
    end
  end

  // Mark where the two stores may differ after such a start. Word 0 of the first line lands
  // from the word the cut line read last, and the first line writes that word to G1 word 0,
  // which the second line reads again. The middle and top word registers hold word 0 until
  // the lane 0 edge of column 4.
  logic            first_word;
  logic            first_word_held;
  logic            outputs_free;
  (* keep *) logic g1_word0_free;

  assign first_word      = restart_lines != 2'd0 && !closed && original.column < 11'd4;
  assign first_word_held = restart_lines != 2'd0 && !closed && original.column <= 11'd4;
  assign outputs_free    = first_word || (restart_lines == 2'd1 && closed);
  assign g1_word0_free   = restart_lines == 2'd1 || first_word;

  // Relate the two stores. The mutant reads word + 1 at lane 0 and the original at lane 1, so
  // between those edges only the mutant macros hold the next word on A_DOUT. Equal memory
  // contents belong to the invariant too, and they are stated in the smtc constraints because
  // an array equality cannot be written here.
  logic        ahead;
  logic        landing;
  logic [8:0]  next_word;
  logic [63:0] mutant_next_middle;
  logic [63:0] mutant_next_top;

  assign ahead              = !closed && original.lane == 2'd1;
  assign landing            = !closed && original.lane == 2'd2 && original.u_g0.read_done
                              && !mutant.u_g0.read_done;
  assign next_word          = original.word + 9'd1;
  assign mutant_next_middle = mutant.u_g0.u_macro.memory[next_word];
  assign mutant_next_top    = mutant.u_g1.u_macro.memory[next_word];

  logic shared_state;
  logic own_state;
  logic landing_state;
  logic outputs_equal;

  assign shared_state = original.column == mutant.column
                        && original.gather == mutant.gather
                        && (first_word_held && restart_lines == 2'd1
                            || original.middle_word == mutant.middle_word)
                        && (first_word_held || original.top_word == mutant.top_word)
                        && restart_lines != 2'd3
                        && original.column <= 11'd1920
                        && (!closed || (original.lane == 2'd0 && original.column >= 11'd16));

  assign own_state = original.u_g0.read_done == original.u_g1.read_done
                     && mutant.u_g0.read_done == mutant.u_g1.read_done
                     && (original.u_g0.read_done || original.u_g0.rdata == original.u_g0.u_macro.dout)
                     && (original.u_g1.read_done || original.u_g1.rdata == original.u_g1.u_macro.dout)
                     && (mutant.u_g0.read_done || mutant.u_g0.rdata == mutant.u_g0.u_macro.dout)
                     && (mutant.u_g1.read_done || mutant.u_g1.rdata == mutant.u_g1.u_macro.dout);

  always_comb begin
    if (ahead) begin
      landing_state = !original.u_g0.read_done
                      && mutant.u_g0.u_macro.dout == mutant_next_middle
                      && mutant.u_g1.u_macro.dout == mutant_next_top
                      && (first_word || !mutant.u_g0.read_done
                          || (mutant.u_g0.rdata == original.u_g0.rdata
                              && mutant.u_g1.rdata == original.u_g1.rdata));
    end else if (landing) begin
      landing_state = original.u_g0.u_macro.dout == mutant.u_g0.u_macro.dout
                      && original.u_g1.u_macro.dout == mutant.u_g1.u_macro.dout;
    end else if (first_word && original.column == 11'd0 && restart_lines == 2'd1) begin
      landing_state = 1'b1;
    end else if (first_word && original.column == 11'd0 || restart_lines == 2'd1 && closed) begin
      landing_state = original.u_g0.read_done == mutant.u_g0.read_done
                      && original.u_g0.u_macro.dout == mutant.u_g0.u_macro.dout
                      && original.u_g0.rdata == mutant.u_g0.rdata;
    end else begin
      landing_state = original.u_g0.read_done == mutant.u_g0.read_done
                      && original.u_g0.u_macro.dout == mutant.u_g0.u_macro.dout
                      && original.u_g1.u_macro.dout == mutant.u_g1.u_macro.dout
                      && original.u_g0.rdata == mutant.u_g0.rdata
                      && original.u_g1.rdata == mutant.u_g1.rdata;
    end
  end

  assign outputs_equal   = original_middle == mutant_middle && original_top == mutant_top;
  assign invariant_holds = shared_state && own_state && landing_state;

  // check the outputs and the invariant
  always_comb begin
    assert (outputs_free || outputs_equal);
    assert (invariant_holds);
  end

  // Count the columns from the start of the trace, so that a cover trace shows both reads of a
  // word slot. A second cover shows that a line start without flush columns reaches a
  // difference.
  logic [2:0] columns_seen = '0;

  always_ff @(posedge unit_clk) begin
    if (in_valid && in_first) begin
      columns_seen <= '0;
    end else if (real_column && columns_seen != 3'd7) begin
      columns_seen <= columns_seen + 3'd1;
    end
  end

  always_comb begin
    cover (columns_seen == 3'd6 && restart_lines == 2'd0 && outputs_equal);
    cover (!outputs_equal);
  end

endmodule

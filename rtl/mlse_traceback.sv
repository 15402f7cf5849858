module mlse_traceback (
  input  logic        clk,
  input  logic        reset,
  input  logic        best_valid,
  input  logic [3:0]  best_state,
  input  logic [1:0]  best_macro,
  input  logic [2:0]  best_area,
  output logic        read_enable,
  output logic [1:0]  read_macro,
  output logic [7:0]  read_address,
  input  logic [63:0] read_data,
  output logic        write_enable,
  output logic [7:0]  write_address,
  output logic [31:0] write_data,
  output logic        done,
  output logic [2:0]  done_area,
  output logic [3:0]  busy
);

  // finished windows waiting for the traceback unit
  logic [1:0]      pending_valid;
  logic [1:0][3:0] pending_state;
  logic [1:0][1:0] pending_macro;
  logic [1:0][2:0] pending_area;
  logic            pending_in;
  logic            pending_out;
  logic            active;
  logic            start;

  assign start = !active && pending_valid[pending_out];

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 2'd0;
      pending_in    <= 1'b0;
      pending_out   <= 1'b0;
    end else begin
      if (best_valid) begin
        pending_valid[pending_in] <= 1'b1;
        pending_in                <= !pending_in;
      end
      if (start) begin
        pending_valid[pending_out] <= 1'b0;
        pending_out                <= !pending_out;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (best_valid) begin
      pending_state[pending_in] <= best_state;
      pending_macro[pending_in] <= best_macro;
      pending_area[pending_in]  <= best_area;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && best_valid) begin
      assert (!pending_valid[pending_in]);
    end
  end

  // survivor reads from step 255 down to 33, one per cycle
  logic [2:0]  area;
  logic        data_pending;
  logic [7:0]  data_step;
  logic        word_valid;
  logic [7:0]  word_step;
  logic [63:0] word;
  logic [3:0]  state;
  logic [3:0]  previous_state;
  logic [7:0]  decided_step;
  logic [27:0] decision_word;
  logic        decided;

  always_ff @(posedge clk) begin
    if (reset) begin
      active       <= 1'b0;
      read_enable  <= 1'b0;
      data_pending <= 1'b0;
      word_valid   <= 1'b0;
    end else begin
      data_pending <= read_enable;
      word_valid   <= data_pending;
      if (start) begin
        active      <= 1'b1;
        read_enable <= 1'b1;
      end else if (read_enable && read_address == 8'd33) begin
        read_enable <= 1'b0;
      end
      if (word_valid && decided_step == 8'd32) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_address <= 8'd255;
      read_macro   <= pending_macro[pending_out];
      area         <= pending_area[pending_out];
    end else if (read_enable) begin
      read_address <= read_address - 8'd1;
    end
    data_step <= read_address;
    word_step <= data_step;
    word      <= read_data;
  end

  // The pointer select sits one register after the macro, off its clock-to-output path. The
  // addresses do not depend on the data, so one step per cycle is kept.
  assign previous_state = word[4 * state +: 4];
  assign decided_step   = word_step - 8'd1;
  assign decided        = decided_step <= 8'd223;

  always_ff @(posedge clk) begin
    if (start) begin
      state <= pending_state[pending_out];
    end else if (word_valid) begin
      state <= previous_state;
    end
    if (word_valid && decided) begin
      decision_word <= {decision_word[23:0], previous_state};
    end
  end

  // decision words, step 32 + 8j + i in bits 4i+3:4i of word j
  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable <= 1'b0;
      done         <= 1'b0;
    end else begin
      write_enable <= word_valid && decided && decided_step[2:0] == 3'd0;
      done         <= word_valid && decided_step == 8'd32;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= {area, decided_step[7:3] - 5'd4};
    write_data    <= {decision_word, previous_state};
    done_area     <= area;
  end

  // macros that a window waiting for or in traceback still needs
  always_comb begin
    busy = 4'd0;
    for (int e = 0; e < 2; e++) begin
      if (pending_valid[e]) begin
        busy[pending_macro[e]] = 1'b1;
      end
    end
    if (active) begin
      busy[read_macro] = 1'b1;
    end
  end

endmodule

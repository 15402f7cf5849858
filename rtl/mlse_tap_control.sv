module mlse_tap_control #(
  parameter int NUM_ENGINES = 8
) (
  input  logic                   clk,
  input  logic                   reset,

  // update word from the fabric
  input  logic                   held_valid,
  input  logic [47:0]            held_word,
  output logic                   apply_done,

  // level tables
  output logic                   tap_update,
  output logic                   tap_table,
  output logic [35:0]            tap_value,
  input  logic [NUM_ENGINES-1:0] tap_built,

  // dealer
  input  logic                   table_current,
  input  logic                   older_drained,
  output logic                   switch_request,
  input  logic                   switch_done,
  input  logic [23:0]            kept_windows,

  // feed
  output logic                   taps_loaded,
  output logic [5:0]             delay_a,
  output logic [5:0]             delay_b,

  // status {ready, applying, generation, update_window}
  output logic [33:0]            status
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    BUILD,
    SWITCH
  } state_t;

  state_t                 state;
  logic [NUM_ENGINES-1:0] seen_low;
  logic [7:0]             generation;
  logic [23:0]            update_window;
  logic                   build_done;
  logic [5:0]             word_delay_a;
  logic [5:0]             word_delay_b;

  assign word_delay_a = held_word[41:36];
  assign word_delay_b = held_word[47:42];

  // wait for every engine to have dropped tap_built and raised it again
  assign build_done = (&seen_low) && (&tap_built);

  always_ff @(posedge clk) begin
    if (reset) begin
      state          <= IDLE;
      tap_update     <= 1'b0;
      tap_table      <= 1'b0;
      switch_request <= 1'b0;
      apply_done     <= 1'b0;
      taps_loaded    <= 1'b0;
      generation     <= '0;
      update_window  <= '0;
      delay_a        <= '0;
      delay_b        <= '0;
      seen_low       <= '0;
    end else begin
      tap_update <= 1'b0;
      apply_done <= 1'b0;
      seen_low   <= seen_low | ~tap_built;
      case (state)
        IDLE: begin
          if (held_valid && !apply_done) begin
            delay_a <= (word_delay_a > 6'd32) ? 6'd32 : word_delay_a;
            delay_b <= (word_delay_b > 6'd32) ? 6'd32 : word_delay_b;
            if (taps_loaded) begin
              state <= DRAIN;
            end else begin
              state      <= BUILD;
              tap_update <= 1'b1;
              tap_table  <= 1'b0;
              seen_low   <= '0;
            end
          end
        end
        DRAIN: begin
          if (older_drained) begin
            state      <= BUILD;
            tap_update <= 1'b1;
            tap_table  <= ~table_current;
            seen_low   <= '0;
          end
        end
        BUILD: begin
          if (build_done && !tap_update) begin
            if (taps_loaded) begin
              state          <= SWITCH;
              switch_request <= 1'b1;
            end else begin
              state         <= IDLE;
              taps_loaded   <= 1'b1;
              generation    <= 8'd1;
              update_window <= '0;
              apply_done    <= 1'b1;
            end
          end
        end
        SWITCH: begin
          if (switch_done) begin
            state          <= IDLE;
            switch_request <= 1'b0;
            generation     <= generation + 1'b1;
            update_window  <= kept_windows;
            apply_done     <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      tap_value <= held_word[35:0];
    end
  end

  // a held word counts as applied in the cycle that raises the generation
  assign status = {taps_loaded, (held_valid & ~apply_done) | (state != IDLE), generation, update_window};

endmodule

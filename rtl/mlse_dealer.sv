module mlse_dealer #(
  parameter int NUM_ENGINES = 6,
  parameter int ORDER_DEPTH = 36
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // deskewed beats
  input  logic                   in_push,
  input  logic [127:0]           in_data,
  output logic [2:0]             in_count,

  // returns
  input  logic [NUM_ENGINES-1:0] win_free,
  input  logic [NUM_ENGINES-1:0] area_return,
  input  logic                   window_collected,
  input  logic                   collected_table,

  // window order
  output logic                   order_push,
  output logic [22:0]            order_entry,

  // beats to the spine
  output logic [47:0]            beat_lane_a,
  output logic [47:0]            beat_lane_b,
  output logic [7:0]             beat_blank_a,
  output logic [7:0]             beat_blank_b,
  output logic [NUM_ENGINES-1:0] win_valid,
  output logic [NUM_ENGINES-1:0] win_first,
  output logic                   win_gen,
  output logic [NUM_ENGINES-1:0] win_cancel,

  // tap generations
  input  logic                   switch_request,
  output logic                   switch_done,
  output logic                   table_current,
  output logic                   older_drained,
  output logic [23:0]            kept_windows
);

  localparam int ENGINE_WIDTH = 3;

  typedef enum logic [2:0] {
    IDLE,
    LEAD,
    RUN,
    CANCEL,
    PAD
  } phase_t;

  // input fifo
  logic         head_valid;
  logic [127:0] head;
  logic         head_pop;

  mlse_fifo #(
    .WIDTH(128),
    .DEPTH(4)
  ) u_fifo (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (in_push),
    .push_data (in_data),
    .pop       (head_pop),
    .head      (head),
    .not_empty (head_valid),
    .count     (in_count)
  );

  logic        head_follow;
  logic        head_tail;
  logic        head_first;
  logic        head_last;
  logic [5:0]  head_delay_a;
  logic [5:0]  head_delay_b;

  assign head_follow  = head[127];
  assign head_tail    = head[126];
  assign head_first   = head[125];
  assign head_last    = head[124];
  assign head_delay_b = head[123:118];
  assign head_delay_a = head[117:112];

  // state
  phase_t                  phase;
  logic [1:0]              lead_count;
  logic [5:0]              slot_delay_a [2];
  logic [5:0]              slot_delay_b [2];
  logic                    primary;
  logic [1:0]              slot_open;
  logic [ENGINE_WIDTH-1:0] slot_engine [2];
  logic [4:0]              slot_count [2];
  logic [1:0]              slot_table;
  logic [1:0]              slot_first;
  logic [1:0]              slot_last;
  logic [4:0]              slot_words [2];
  logic [ENGINE_WIDTH-1:0] engine_next;
  logic [2:0]              buffer_credit [NUM_ENGINES];
  logic [3:0]              area_credit [NUM_ENGINES];
  logic [6:0]              order_count;
  logic [6:0]              in_flight [2];

  // this cycle
  logic                    next_stream;
  logic                    lead_overlap;
  logic                    open_request;
  logic                    can_open;
  logic                    beat_go;
  logic                    open;
  logic                    beat_real;
  logic                    new_primary;
  logic [1:0]              deliver;
  logic [1:0]              close;
  logic                    stream_end;
  logic [4:0]              end_index;
  logic                    end_cancel;
  logic                    cancel;
  logic                    switch_safe;
  logic                    switch_go;
  logic                    close_slot;
  logic                    kept_open;
  logic                    kept_cancel;

  assign can_open = (buffer_credit[engine_next] != 3'd0) && (area_credit[engine_next] != 4'd0)
                    && (order_count != 7'(ORDER_DEPTH));

  always_comb begin
    open_request = 1'b0;
    beat_go      = 1'b0;
    beat_real    = 1'b0;
    case (phase)
      LEAD: begin
        open_request = (lead_count == 2'd0);
        beat_go      = !open_request || can_open;
      end
      RUN: begin
        open_request = slot_open[primary] && (slot_count[primary] == 5'd24) && !head_tail;
        beat_go      = head_valid && (!open_request || can_open);
        beat_real    = 1'b1;
      end
      PAD: begin
        beat_go = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign open        = beat_go & open_request;
  assign new_primary = open ? ~primary : primary;
  assign head_pop    = beat_go & beat_real;
  assign cancel      = (phase == CANCEL);

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      deliver[s] = beat_go && (slot_open[s] || (open && (1'(s) == new_primary)));
      close[s]   = deliver[s] && slot_open[s] && (slot_count[s] == 5'd31);
    end
  end

  // the next stream's lead beats are blank like the padding, so they may go out in the last four pad
  // cycles, straight after the last beat when the deskew has flagged the next stream as waiting
  assign next_stream  = head_valid & head_first;
  assign lead_overlap = next_stream && slot_open[primary] && !slot_open[~primary] && (slot_count[primary] >= 5'd27);

  // stream end at the last deskewed beat
  assign stream_end = head_pop & head_last;
  assign end_index  = open ? 5'd0 : slot_count[primary];
  assign end_cancel = stream_end && (end_index <= 5'd3);

  // a table switch waits until the newest window can no longer be cancelled
  assign switch_safe = (phase == IDLE) || (phase == PAD)
                       || ((phase == RUN) && slot_open[primary] && (slot_count[primary] >= 5'd5));
  assign switch_go   = switch_request && switch_safe && !open && !kept_open && !kept_cancel;
  assign switch_done = switch_go;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase          <= IDLE;
      lead_count     <= '0;
      primary        <= 1'b0;
      slot_open      <= '0;
      engine_next    <= '0;
      table_current  <= 1'b0;
      kept_windows   <= '0;
      kept_open      <= 1'b0;
      kept_cancel    <= 1'b0;
      order_count    <= '0;
      in_flight[0]   <= '0;
      in_flight[1]   <= '0;
      slot_first     <= '0;
      slot_last      <= '0;
      slot_table     <= '0;
      slot_count[0]  <= '0;
      slot_count[1]  <= '0;
      slot_engine[0] <= '0;
      slot_engine[1] <= '0;
    end else begin
      case (phase)
        IDLE: begin
          if (next_stream) begin
            phase      <= LEAD;
            lead_count <= '0;
          end
        end
        LEAD: begin
          if (beat_go) begin
            lead_count <= lead_count + 1'b1;
            if (lead_count == 2'd3) begin
              phase <= RUN;
            end
          end
        end
        RUN: begin
          if (end_cancel) begin
            phase <= CANCEL;
          end else if (stream_end && head_follow && (end_index >= 5'd27)) begin
            phase      <= LEAD;
            lead_count <= '0;
          end else if (stream_end) begin
            phase <= PAD;
          end
        end
        CANCEL: begin
          phase <= PAD;
        end
        PAD: begin
          if (next_stream && (((slot_open & ~close) == 2'b00) || lead_overlap)) begin
            phase      <= LEAD;
            lead_count <= '0;
          end else if ((slot_open & ~close) == 2'b00) begin
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase

      // window slots
      if (open) begin
        primary                  <= new_primary;
        slot_open[new_primary]   <= 1'b1;
        slot_engine[new_primary] <= engine_next;
        slot_table[new_primary]  <= table_current;
        slot_first[new_primary]  <= (phase == LEAD);
        slot_last[new_primary]   <= 1'b0;
        slot_words[new_primary]  <= 5'd24;
        engine_next              <= (engine_next == ENGINE_WIDTH'(NUM_ENGINES - 1)) ? '0 : engine_next + 1'b1;
      end
      if (head_pop) begin
        slot_delay_a[new_primary] <= head_delay_a;
        slot_delay_b[new_primary] <= head_delay_b;
      end
      for (int s = 0; s < 2; s++) begin
        if (deliver[s]) begin
          slot_count[s] <= (open && (1'(s) == new_primary)) ? 5'd1 : slot_count[s] + 1'b1;
        end
        if (close[s]) begin
          slot_open[s] <= 1'b0;
        end
      end
      if (stream_end) begin
        if (!end_cancel) begin
          slot_words[new_primary] <= end_index - 5'd3;
          slot_last[new_primary]  <= 1'b1;
        end
        if (slot_open[~new_primary] && !close[~new_primary]) begin
          slot_words[~new_primary] <= (end_index >= 5'd3) ? 5'd24 : end_index + 5'd21;
          slot_last[~new_primary]  <= end_cancel;
        end
      end
      if (cancel) begin
        slot_open[primary] <= 1'b0;
      end

      // window counts, the wide one a cycle late
      kept_open   <= open;
      kept_cancel <= cancel;
      if (kept_open) begin
        kept_windows <= kept_windows + 1'b1;
      end else if (kept_cancel) begin
        kept_windows <= kept_windows - 1'b1;
      end
      order_count <= order_count + 7'(open) - 7'(cancel) - 7'(window_collected);
      for (int t = 0; t < 2; t++) begin
        in_flight[t] <= in_flight[t] + 7'(open && (table_current == 1'(t)))
                        - 7'(cancel && (slot_table[primary] == 1'(t)))
                        - 7'(window_collected && (collected_table == 1'(t)));
      end

      if (switch_go) begin
        table_current <= ~table_current;
      end
    end
  end

  assign older_drained = (in_flight[~table_current] == 7'd0);

  // credits
  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (reset) begin
        buffer_credit[e] <= 3'd4;
        area_credit[e]   <= 4'd8;
      end else begin
        buffer_credit[e] <= buffer_credit[e] + 3'(win_free[e])
                            + 3'(cancel && (slot_engine[primary] == ENGINE_WIDTH'(e)))
                            - 3'(open && (engine_next == ENGINE_WIDTH'(e)));
        area_credit[e]   <= area_credit[e] + 4'(area_return[e])
                            + 4'(cancel && (slot_engine[primary] == ENGINE_WIDTH'(e)))
                            - 4'(open && (engine_next == ENGINE_WIDTH'(e)));
      end
    end
  end

  // order entry {table, delay_b, delay_a, last, first, words, engine}
  assign close_slot = close[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      order_push <= 1'b0;
    end else begin
      order_push <= close[0] | close[1];
    end
  end

  always_ff @(posedge clk) begin
    order_entry <= {slot_table[close_slot], slot_delay_b[close_slot], slot_delay_a[close_slot], slot_last[close_slot],
                    slot_first[close_slot], slot_words[close_slot], slot_engine[close_slot]};
  end

  // beat and window controls, registered for the spine
  always_ff @(posedge clk) begin
    if (reset) begin
      win_valid   <= '0;
      win_first   <= '0;
      win_cancel  <= '0;
    end else begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        win_valid[e]  <= (deliver[0] && ((open && !new_primary) ? engine_next : slot_engine[0]) == ENGINE_WIDTH'(e))
                         || (deliver[1] && ((open && new_primary) ? engine_next : slot_engine[1]) == ENGINE_WIDTH'(e));
        win_first[e]  <= open && (engine_next == ENGINE_WIDTH'(e));
        win_cancel[e] <= cancel && (slot_engine[primary] == ENGINE_WIDTH'(e));
      end
    end
  end

  always_ff @(posedge clk) begin
    win_gen <= table_current;
    if (beat_real) begin
      beat_lane_a  <= head[47:0];
      beat_lane_b  <= head[95:48];
      beat_blank_a <= head[103:96];
      beat_blank_b <= head[111:104];
    end else begin
      beat_lane_a  <= '0;
      beat_lane_b  <= '0;
      beat_blank_a <= 8'hff;
      beat_blank_b <= 8'hff;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(phase == IDLE && head_valid && !head_first));
      assert (!(close[0] && close[1]));
    end
  end

endmodule

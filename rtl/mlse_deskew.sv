module mlse_deskew #(
  parameter int OUTPUT_DEPTH = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         entry_valid,
  input  logic [109:0] entry,
  output logic         entry_pop,
  input  logic [2:0]   output_count,
  output logic         out_valid,
  output logic [127:0] out_data
);

  typedef enum logic [1:0] {
    CLOSED,
    LEAD,
    RUN,
    TAIL
  } state_t;

  // feed entry fields
  logic        entry_end;
  logic        entry_start;
  logic [5:0]  entry_delay_a;
  logic [5:0]  entry_delay_b;
  logic [47:0] entry_lane_a;
  logic [47:0] entry_lane_b;

  assign entry_end     = entry[109];
  assign entry_start   = entry[108];
  assign entry_delay_b = entry[107:102];
  assign entry_delay_a = entry[101:96];
  assign entry_lane_b  = entry[95:48];
  assign entry_lane_a  = entry[47:0];

  // stream state
  state_t     state;
  logic [5:0] delay_a;
  logic [5:0] delay_b;
  logic [1:0] lead_beats;
  logic [1:0] lead_left;
  logic [2:0] tail_left;
  logic       fresh;
  logic       first_pending;
  logic [5:0] shift_a;
  logic [5:0] shift_b;

  logic [5:0] delay_min;
  logic [1:0] lead_new;

  assign delay_min = (entry_delay_a < entry_delay_b) ? entry_delay_a : entry_delay_b;
  assign lead_new  = (delay_min >= 6'd24) ? 2'd3 : delay_min[4:3];

  // pipeline occupancy against the output fifo
  logic s1_valid;
  logic s2_valid;
  logic room;

  assign room = (4'(output_count) + 4'(s1_valid) + 4'(s2_valid)) < 4'(OUTPUT_DEPTH);

  // actions of this cycle
  logic emit;
  logic emit_lead;
  logic shift_beat;
  logic shift_blank;
  logic emit_last;

  always_comb begin
    emit_lead   = 1'b0;
    shift_beat  = 1'b0;
    shift_blank = 1'b0;
    emit_last   = 1'b0;
    entry_pop   = 1'b0;
    case (state)
      CLOSED: begin
        entry_pop = entry_valid & entry_end;
      end
      LEAD: begin
        emit_lead = room & (lead_left != 2'd0);
      end
      RUN: begin
        if (entry_valid && entry_end) begin
          entry_pop = 1'b1;
        end else if (entry_valid && room && (fresh || !entry_start)) begin
          shift_beat = 1'b1;
          entry_pop  = 1'b1;
        end
      end
      TAIL: begin
        shift_blank = room;
        emit_last   = (tail_left == 3'd1);
      end
      default: begin
      end
    endcase
  end

  assign emit = emit_lead | shift_beat | shift_blank;

  always_ff @(posedge clk) begin
    if (reset) begin
      state         <= CLOSED;
      lead_left     <= '0;
      tail_left     <= '0;
      fresh         <= 1'b0;
      first_pending <= 1'b0;
    end else begin
      case (state)
        CLOSED: begin
          if (entry_valid && !entry_end) begin
            state         <= LEAD;
            lead_left     <= lead_new;
            fresh         <= 1'b1;
            first_pending <= 1'b1;
            if (lead_new == 2'd0) begin
              state <= RUN;
            end
          end
        end
        LEAD: begin
          if (emit_lead) begin
            lead_left <= lead_left - 1'b1;
            if (lead_left == 2'd1) begin
              state <= RUN;
            end
          end
        end
        RUN: begin
          if (entry_valid && (entry_end || (entry_start && !fresh))) begin
            state     <= TAIL;
            tail_left <= 3'd4 - 3'(lead_beats);
          end
        end
        TAIL: begin
          if (shift_blank) begin
            tail_left <= tail_left - 1'b1;
            if (emit_last) begin
              state <= CLOSED;
            end
          end
        end
        default: begin
          state <= CLOSED;
        end
      endcase
      if (shift_beat) begin
        fresh <= 1'b0;
      end
      if (emit) begin
        first_pending <= 1'b0;
      end
    end
  end

  // stream delays, taken with the first beat
  always_ff @(posedge clk) begin
    if (state == CLOSED) begin
      delay_a    <= entry_delay_a;
      delay_b    <= entry_delay_b;
      lead_beats <= lead_new;
      shift_a    <= entry_delay_a - {1'b0, lead_new, 3'b000};
      shift_b    <= entry_delay_b - {1'b0, lead_new, 3'b000};
    end
  end

  // history of five beats per lane, newest in slot 0
  localparam logic [55:0] BLANK_BEAT = {8'hff, 48'b0};

  logic        history_clk;
  logic [55:0] history_a [5];
  logic [55:0] history_b [5];

  mlse_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (shift_beat | shift_blank),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  // the gate opens only on a shift, so the next values depend on registers and beat data alone
  always_ff @(posedge history_clk) begin
    history_a[0] <= {{8{state == TAIL}}, entry_lane_a};
    history_b[0] <= {{8{state == TAIL}}, entry_lane_b};
    for (int k = 1; k < 5; k++) begin
      history_a[k] <= {history_a[k-1][55:48] | {8{fresh}}, history_a[k-1][47:0]};
      history_b[k] <= {history_b[k-1][55:48] | {8{fresh}}, history_b[k-1][47:0]};
    end
  end

  // stage 1: pick the two beats that hold the delayed samples
  logic       s1_lead;
  logic       s1_first;
  logic       s1_last;
  logic       s1_tail;
  logic       s1_follow;
  logic [5:0] s1_delay_a;
  logic [5:0] s1_delay_b;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    s1_lead    <= emit_lead;
    s1_first   <= first_pending;
    s1_last    <= emit_last;
    s1_tail    <= shift_blank;
    s1_follow  <= emit_last & entry_valid & ~entry_end;
    s1_delay_a <= delay_a;
    s1_delay_b <= delay_b;
  end

  logic [55:0] newer_a;
  logic [55:0] older_a;
  logic [55:0] newer_b;
  logic [55:0] older_b;

  always_comb begin
    newer_a = history_a[shift_a[5:3]];
    newer_b = history_b[shift_b[5:3]];
    older_a = (shift_a[5:3] == 3'd4) ? BLANK_BEAT : history_a[shift_a[5:3] + 3'd1];
    older_b = (shift_b[5:3] == 3'd4) ? BLANK_BEAT : history_b[shift_b[5:3] + 3'd1];
    if (s1_lead) begin
      newer_a = BLANK_BEAT;
      older_a = BLANK_BEAT;
      newer_b = BLANK_BEAT;
      older_b = BLANK_BEAT;
    end
  end

  logic        s2_first;
  logic        s2_last;
  logic        s2_tail;
  logic        s2_follow;
  logic [5:0]  s2_delay_a;
  logic [5:0]  s2_delay_b;
  logic [7:0]  s2_fine_a;
  logic [7:0]  s2_fine_b;
  logic [55:0] s2_newer_a;
  logic [55:0] s2_older_a;
  logic [55:0] s2_newer_b;
  logic [55:0] s2_older_b;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_first   <= s1_first;
    s2_last    <= s1_last;
    s2_tail    <= s1_tail;
    s2_follow  <= s1_follow;
    s2_delay_a <= s1_delay_a;
    s2_delay_b <= s1_delay_b;
    s2_fine_a  <= 8'b1 << shift_a[2:0];
    s2_fine_b  <= 8'b1 << shift_b[2:0];
    s2_newer_a <= newer_a;
    s2_older_a <= older_a;
    s2_newer_b <= newer_b;
    s2_older_b <= older_b;
  end

  // stage 2: sample i of the output is sample i + 8 - fine of the older and newer beat together
  logic [95:0]  window_a;
  logic [95:0]  window_b;
  logic [15:0]  window_blank_a;
  logic [15:0]  window_blank_b;
  logic [47:0]  lane_a;
  logic [47:0]  lane_b;
  logic [7:0]   blank_a;
  logic [7:0]   blank_b;

  assign window_a       = {s2_newer_a[47:0], s2_older_a[47:0]};
  assign window_b       = {s2_newer_b[47:0], s2_older_b[47:0]};
  assign window_blank_a = {s2_newer_a[55:48], s2_older_a[55:48]};
  assign window_blank_b = {s2_newer_b[55:48], s2_older_b[55:48]};

  always_comb begin
    lane_a  = '0;
    lane_b  = '0;
    blank_a = '0;
    blank_b = '0;
    for (int i = 0; i < 8; i++) begin
      for (int f = 0; f < 8; f++) begin
        lane_a[6*i +: 6] = lane_a[6*i +: 6] | (window_a[6*(i + 8 - f) +: 6] & {6{s2_fine_a[f]}});
        lane_b[6*i +: 6] = lane_b[6*i +: 6] | (window_b[6*(i + 8 - f) +: 6] & {6{s2_fine_b[f]}});
        blank_a[i]       = blank_a[i] | (window_blank_a[i + 8 - f] & s2_fine_a[f]);
        blank_b[i]       = blank_b[i] | (window_blank_b[i + 8 - f] & s2_fine_b[f]);
      end
    end
  end

  assign out_valid = s2_valid;
  // the tail flag marks beats emitted after the stream's end, on which no window may open. The
  // follow flag on a stream's last beat says that the next stream's first beat is already waiting
  assign out_data  = {s2_follow, s2_tail, s2_first, s2_last, s2_delay_b, s2_delay_a, blank_b, blank_a, lane_b, lane_a};

endmodule

module mlse_feed #(
  parameter int FLUSH_CYCLES = 24
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         feed_valid,
  input  logic         feed_start,
  input  logic [47:0]  feed_lane_a,
  input  logic [47:0]  feed_lane_b,
  output logic         feed_ready,
  input  logic         taps_loaded,
  input  logic [5:0]   delay_a,
  input  logic [5:0]   delay_b,
  output logic         entry_valid,
  output logic [109:0] entry,
  input  logic         entry_pop
);

  // a flushed stream's end reaches the dealer only after the next stream has started, and
  // the next stream's beats wait here while the dealer sends the tail and the lead beats
  localparam int DEPTH = 12;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam int OCCUPANCY_WIDTH = COUNT_WIDTH + 1;

  logic        ready;
  logic        accept;
  logic        input_valid;
  logic        input_start;
  logic [47:0] input_lane_a;
  logic [47:0] input_lane_b;
  logic [5:0]  input_delay_a;
  logic [5:0]  input_delay_b;
  logic        stream_open;
  logic [4:0]  idle_cycles;
  logic        flush_now;
  logic        flush_pending;
  logic        push;
  logic [109:0] push_data;
  logic [COUNT_WIDTH-1:0] count;
  logic [OCCUPANCY_WIDTH-1:0] occupancy;

  // ready falls with the reset synchronizer, which asserts asynchronously
  assign feed_ready = ready & ~reset;
  assign accept     = feed_valid & feed_ready;

  // input register
  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    input_start   <= feed_start | ~stream_open;
    input_lane_a  <= feed_lane_a;
    input_lane_b  <= feed_lane_b;
    input_delay_a <= delay_a;
    input_delay_b <= delay_b;
  end

  // flush timer
  assign flush_now = stream_open & ~feed_valid & (idle_cycles == 5'(FLUSH_CYCLES - 1));

  always_ff @(posedge clk) begin
    if (reset) begin
      idle_cycles   <= '0;
      stream_open   <= 1'b0;
      flush_pending <= 1'b0;
    end else begin
      if (feed_valid) begin
        idle_cycles <= '0;
      end else if (idle_cycles != 5'(FLUSH_CYCLES)) begin
        idle_cycles <= idle_cycles + 1'b1;
      end
      if (accept) begin
        stream_open <= 1'b1;
      end else if (flush_now) begin
        stream_open <= 1'b0;
      end
      if (flush_now) begin
        flush_pending <= 1'b1;
      end else if (push && !input_valid) begin
        flush_pending <= 1'b0;
      end
    end
  end

  // beat fifo, entry {end, start, delay_b, delay_a, lane_b, lane_a}
  assign push      = input_valid | (flush_pending & (count != COUNT_WIDTH'(DEPTH)));
  assign push_data = input_valid ? {1'b0, input_start, input_delay_b, input_delay_a, input_lane_b, input_lane_a}
                                 : {1'b1, 1'b0, 108'b0};

  mlse_fifo #(
    .WIDTH(110),
    .DEPTH(DEPTH)
  ) u_fifo (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (push_data),
    .pop       (entry_pop),
    .head      (entry),
    .not_empty (entry_valid),
    .count     (count)
  );

  // a beat accepted in the next cycle must still find room, counting pops as absent
  assign occupancy = OCCUPANCY_WIDTH'(count) + OCCUPANCY_WIDTH'(input_valid) + OCCUPANCY_WIDTH'(accept)
                     + OCCUPANCY_WIDTH'(flush_pending) + OCCUPANCY_WIDTH'(flush_now) + OCCUPANCY_WIDTH'(1);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
    end else begin
      ready <= taps_loaded & (occupancy <= OCCUPANCY_WIDTH'(DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(input_valid && flush_pending));
    end
  end

endmodule

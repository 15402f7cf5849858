module mlse_update_send (
  input  logic        fclk,
  input  logic        reset,
  input  logic        update_request,
  input  logic [17:0] tap_a,
  input  logic [17:0] tap_b,
  input  logic [11:0] deskew,
  input  logic        need_taps,
  input  logic        core_in_reset,
  input  logic        ack,
  output logic        req,
  output logic [47:0] word,
  output logic        update_busy
);

  logic need_taps_sync;
  logic ack_sync;
  logic pending;
  logic start;

  mlse_sync #(
    .WIDTH(2)
  ) u_sync (
    .clk   (fclk),
    .reset (reset),
    .d     ({need_taps, ack}),
    .q     ({need_taps_sync, ack_sync})
  );

  // nothing starts while the core is in reset, and a transfer in flight is withdrawn,
  // so that the reload after release takes the registers as they stand then
  assign start = !req && !ack_sync && !core_in_reset && (pending || need_taps_sync);

  always_ff @(posedge fclk) begin
    if (reset) begin
      req     <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (core_in_reset) begin
        req <= 1'b0;
      end else if (start) begin
        req <= 1'b1;
      end else if (req && ack_sync) begin
        req <= 1'b0;
      end
      if (update_request || (core_in_reset && req && !ack_sync)) begin
        pending <= 1'b1;
      end else if (start) begin
        pending <= 1'b0;
      end
    end
  end

  // the word has no reset and changes only while req and ack are both low, outside a core reset
  always_ff @(posedge fclk) begin
    if (start) begin
      word <= {deskew, tap_b, tap_a};
    end
  end

  // busy from the cycle a request is seen until its word is taken: an update from its write, a
  // reload from the end of the core reset, both also while start waits for req and ack to be low
  assign update_busy = pending | (need_taps_sync & ~core_in_reset) | (req & ~ack_sync);

endmodule

module mlse_status_send (
  input  logic        clk,
  input  logic        reset,
  input  logic [33:0] status,
  input  logic        ack,
  output logic        req,
  output logic [33:0] word,
  output logic        ready_seen
);

  logic ack_sync;
  logic load;

  mlse_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk   (clk),
    .reset (reset),
    .d     (ack),
    .q     (ack_sync)
  );

  assign load = !req && !ack_sync;

  always_ff @(posedge clk) begin
    if (reset) begin
      req <= 1'b0;
    end else if (load) begin
      req <= 1'b1;
    end else if (req && ack_sync) begin
      req <= 1'b0;
    end
  end

  // the fabric has taken a word with READY set
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_seen <= 1'b0;
    end else if (req && ack_sync && word[33]) begin
      ready_seen <= 1'b1;
    end
  end

  // no reset, and no load in reset, so that a capture in the fabric that is still
  // under way when the reset begins sees a whole word
  always_ff @(posedge clk) begin
    if (load && !reset) begin
      word <= status;
    end
  end

endmodule

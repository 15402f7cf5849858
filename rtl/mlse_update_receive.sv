module mlse_update_receive (
  input  logic        clk,
  input  logic        reset,
  input  logic        req,
  input  logic [47:0] word,
  input  logic        apply_done,
  output logic        ack,
  output logic        need_taps,
  output logic        held_valid,
  output logic [47:0] held_word
);

  logic req_sync;

  mlse_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk   (clk),
    .reset (reset),
    .d     (req),
    .q     (req_sync)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      ack        <= 1'b0;
      need_taps  <= 1'b1;
      held_valid <= 1'b0;
    end else begin
      if (req_sync && !ack && !held_valid) begin
        ack        <= 1'b1;
        need_taps  <= 1'b0;
        held_valid <= 1'b1;
      end else begin
        if (ack && !req_sync) begin
          ack <= 1'b0;
        end
        if (apply_done) begin
          held_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (req_sync && !ack && !held_valid) begin
      held_word <= word;
    end
  end

endmodule

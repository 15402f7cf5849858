module mlse_status_receive (
  input  logic        fclk,
  input  logic        reset,
  input  logic        core_in_reset,
  input  logic        req,
  input  logic [33:0] word,
  output logic        ack,
  output logic [33:0] status
);

  logic req_sync;

  mlse_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk   (fclk),
    .reset (reset),
    .d     (req),
    .q     (req_sync)
  );

  always_ff @(posedge fclk) begin
    if (reset) begin
      ack    <= 1'b0;
      status <= '0;
    end else begin
      if (req_sync && !ack) begin
        ack    <= 1'b1;
        status <= core_in_reset ? 34'b0 : word;
      end else begin
        if (ack && !req_sync) begin
          ack <= 1'b0;
        end
        if (core_in_reset) begin
          status <= '0;
        end
      end
    end
  end

endmodule

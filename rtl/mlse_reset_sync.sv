module mlse_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 1'b1;
      reset <= 1'b1;
    end else begin
      stage <= 1'b0;
      reset <= stage;
    end
  end

endmodule

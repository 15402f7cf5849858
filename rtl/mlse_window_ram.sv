module mlse_window_ram (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [55:0] write_lane_a,
  input  logic [55:0] write_lane_b,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [55:0] read_lane_a,
  output logic [55:0] read_lane_b
);

  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] read_word_a;
  logic [63:0] read_word_b;
  // verilator lint_on UNUSEDSIGNAL

  fakeregfile_128x64 u_lane_a (
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  ({8'd0, write_lane_a}),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_word_a)
  );

  fakeregfile_128x64 u_lane_b (
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  ({8'd0, write_lane_b}),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_word_b)
  );

  assign read_lane_a = read_word_a[55:0];
  assign read_lane_b = read_word_b[55:0];

endmodule

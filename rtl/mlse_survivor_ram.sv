module mlse_survivor_ram (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [1:0]  write_macro,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [1:0]  read_macro,
  input  logic [7:0]  read_address,
  output logic [63:0] read_data
);

  // slot 0 owns macros 0 and 1, slot 1 macros 2 and 3
  logic [3:0]       macro_write;
  logic [3:0]       macro_read;
  logic [3:0][63:0] macro_data;
  logic [1:0]       data_macro;

  assign macro_write = write_enable ? 4'b0001 << write_macro : 4'b0000;
  assign macro_read  = read_enable ? 4'b0001 << read_macro : 4'b0000;

  for (genvar m = 0; m < 4; m++) begin : g_macro
    fakeram_256x64 u_macro (
      .clk     (clk),
      .ce_in   (macro_write[m] || macro_read[m]),
      .we_in   (macro_write[m]),
      .addr_in (macro_write[m] ? write_address : read_address),
      .wd_in   (write_data),
      .rd_out  (macro_data[m])
    );
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      data_macro <= read_macro;
    end
  end

  assign read_data = macro_data[data_macro];

endmodule

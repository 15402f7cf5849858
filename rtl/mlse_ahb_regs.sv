module mlse_ahb_regs #(
  parameter int NUM_ENGINES  = 8,
  parameter int FLUSH_CYCLES = 24
) (
  input  logic        fclk,
  input  logic        reset,

  input  logic        hsel,
  input  logic [4:0]  haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  output logic [17:0] tap_a,
  output logic [17:0] tap_b,
  output logic [11:0] deskew,
  output logic        update_request,

  input  logic        core_in_reset,
  input  logic        update_busy,
  input  logic        status_ready,
  input  logic        status_applying,
  input  logic [7:0]  status_generation,
  input  logic [23:0] status_update_window
);

  localparam logic [17:0] TAP_RESET = 18'h00008;

  // address phase
  //
  // hreadyout stays high in reset, and a transfer whose data phase falls in reset or is cut
  // by it ends with a two-cycle ERROR and is not carried out. holding an address phase
  // through the reset instead would need state that a power-up leaves undefined
  logic       address_valid;
  logic [4:0] address;
  logic       address_write;
  logic [2:0] address_size;
  logic       error_first;
  logic       error_second;

  always_ff @(posedge fclk) begin
    address_valid <= hready & hsel & htrans[1];
    error_second  <= error_first;
  end

  assign error_first = address_valid & reset & ~error_second;
  assign hreadyout   = ~error_first;
  assign hresp       = error_first | error_second;

  always_ff @(posedge fclk) begin
    if (hready) begin
      address       <= haddr;
      address_write <= hwrite;
      address_size  <= hsize;
    end
  end

  // byte lanes
  logic [3:0]  strobe;
  logic [31:0] byte_mask;
  logic        write_enable;

  always_comb begin
    case (address_size)
      3'd0: strobe = 4'b0001 << address[1:0];
      3'd1: strobe = address[1] ? 4'b1100 : 4'b0011;
      default: strobe = 4'b1111;
    endcase
    byte_mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  end

  assign write_enable = address_valid & address_write & ~reset;

  // register file
  logic [31:0] tap_a_word;
  logic [31:0] tap_b_word;
  logic [31:0] deskew_word;
  logic [31:0] tap_a_written;
  logic [31:0] tap_b_written;
  logic [31:0] deskew_written;
  logic [17:0] next_tap_a;
  logic [17:0] next_tap_b;
  logic [11:0] next_deskew;

  assign tap_a_word     = {10'b0, tap_a[17:12], 2'b0, tap_a[11:6], 2'b0, tap_a[5:0]};
  assign tap_b_word     = {10'b0, tap_b[17:12], 2'b0, tap_b[11:6], 2'b0, tap_b[5:0]};
  assign deskew_word    = {18'b0, deskew[11:6], 2'b0, deskew[5:0]};
  assign tap_a_written  = (tap_a_word & ~byte_mask) | (hwdata & byte_mask);
  assign tap_b_written  = (tap_b_word & ~byte_mask) | (hwdata & byte_mask);
  assign deskew_written = (deskew_word & ~byte_mask) | (hwdata & byte_mask);

  always_comb begin
    next_tap_a  = tap_a;
    next_tap_b  = tap_b;
    next_deskew = deskew;
    if (write_enable && (address[4:2] == 3'd2)) begin
      next_tap_a = {tap_a_written[21:16], tap_a_written[13:8], tap_a_written[5:0]};
    end
    if (write_enable && (address[4:2] == 3'd3)) begin
      next_tap_b = {tap_b_written[21:16], tap_b_written[13:8], tap_b_written[5:0]};
    end
    if (write_enable && (address[4:2] == 3'd4)) begin
      next_deskew = {deskew_written[13:8], deskew_written[5:0]};
    end
    if (reset) begin
      next_tap_a  = TAP_RESET;
      next_tap_b  = TAP_RESET;
      next_deskew = '0;
    end
  end

  always_ff @(posedge fclk) begin
    tap_a  <= next_tap_a;
    tap_b  <= next_tap_b;
    deskew <= next_deskew;
  end

  logic update_write;

  assign update_write = write_enable && (address[4:2] == 3'd0) && strobe[0] && hwdata[0];

  always_ff @(posedge fclk) begin
    if (reset) begin
      update_request <= 1'b0;
    end else begin
      update_request <= update_write;
    end
  end

  // read data is registered at the end of the address phase, from the values written in this cycle
  logic [4:0]  read_address;
  logic [31:0] read_value;
  logic        mirror_valid;
  logic        busy;

  assign read_address = hready ? haddr : address;
  assign mirror_valid = ~core_in_reset;

  // a read in the cycle of the CTRL write, or the next, already counts its request
  assign busy = update_busy | update_request | update_write;

  always_comb begin
    case (read_address[4:2])
      3'd1: read_value = {16'b0, status_generation & {8{mirror_valid}}, 4'b0, status_applying & mirror_valid,
                          status_ready & mirror_valid, busy, core_in_reset};
      3'd2: read_value = {10'b0, next_tap_a[17:12], 2'b0, next_tap_a[11:6], 2'b0, next_tap_a[5:0]};
      3'd3: read_value = {10'b0, next_tap_b[17:12], 2'b0, next_tap_b[11:6], 2'b0, next_tap_b[5:0]};
      3'd4: read_value = {18'b0, next_deskew[11:6], 2'b0, next_deskew[5:0]};
      3'd5: read_value = {8'b0, status_update_window & {24{mirror_valid}}};
      3'd6: read_value = {16'b0, 8'(FLUSH_CYCLES), 4'b0, 4'(NUM_ENGINES)};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge fclk) begin
    hrdata <= read_value;
  end

endmodule

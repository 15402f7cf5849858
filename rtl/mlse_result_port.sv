module mlse_result_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        request,
  input  logic        done,
  input  logic [2:0]  done_area,
  input  logic        write_busy,
  output logic        read_enable,
  output logic [7:0]  read_address,
  input  logic [31:0] read_data,
  output logic        res_valid,
  output logic [31:0] res_data
);

  logic [3:0] requested;
  logic [7:0] ready;
  logic [2:0] serve_area;
  logic [4:0] serve_word;
  logic       reading;

  // a traceback write takes the macro first and the read follows a cycle later
  assign read_enable  = requested != 4'd0 && ready[serve_area] && !write_busy;
  assign read_address = {serve_area, serve_word};

  always_ff @(posedge clk) begin
    if (reset) begin
      requested  <= 4'd0;
      ready      <= 8'd0;
      serve_area <= 3'd0;
      serve_word <= 5'd0;
      reading    <= 1'b0;
      res_valid  <= 1'b0;
    end else begin
      requested <= requested + {3'd0, request} - {3'd0, read_enable};
      reading   <= read_enable;
      res_valid <= reading;
      if (done) begin
        ready[done_area] <= 1'b1;
      end
      if (read_enable) begin
        if (serve_word == 5'd23) begin
          serve_word        <= 5'd0;
          serve_area        <= serve_area + 3'd1;
          ready[serve_area] <= 1'b0;
        end else begin
          serve_word <= serve_word + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reading) begin
      res_data <= read_data;
    end
  end

endmodule

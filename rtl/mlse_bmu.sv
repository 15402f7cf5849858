module mlse_bmu (
  input  logic             clk,
  input  logic             reset,
  input  logic [5:0]       sample_a,
  input  logic [5:0]       sample_b,
  input  logic             blank_a,
  input  logic             blank_b,
  input  logic             gen,
  input  logic             in_valid,
  input  logic             in_last,
  input  logic [1:0]       in_macro,
  input  logic [2:0]       in_area,
  input  logic [7:0]       in_step,
  input  logic [63:0][6:0] level_a0,
  input  logic [63:0][6:0] level_a1,
  input  logic [63:0][6:0] level_b0,
  input  logic [63:0][6:0] level_b1,
  output logic [63:0][6:0] distance_a,
  output logic [63:0]      carry_a,
  output logic [63:0][6:0] distance_b,
  output logic [63:0]      carry_b,
  output logic             out_valid,
  output logic             out_last,
  output logic [1:0]       out_macro,
  output logic [2:0]       out_area,
  output logic [7:0]       out_step
);

  // A distance leaves as the ones' complement of a negative difference plus a carry bit, so
  // |y - L| = distance + carry. The ACS adders take the carry as their carry-in.
  function automatic logic [7:0] difference(input logic [5:0] sample, input logic [6:0] level);
    difference = {{2{sample[5]}}, sample} - {level[6], level};
  endfunction

  // lane b is used by ACS stage 1 and lane a one cycle later by stage 2
  logic [5:0] late_sample_a;
  logic       late_blank_a;
  logic       late_gen;

  always_ff @(posedge clk) begin
    late_sample_a <= sample_a;
    late_blank_a  <= blank_a;
    late_gen      <= gen;
  end

  for (genvar k = 0; k < 64; k++) begin : g_level
    logic [7:0] difference_a;
    logic [7:0] difference_b;

    assign difference_a = difference(late_sample_a, late_gen ? level_a1[k] : level_a0[k]);
    assign difference_b = difference(sample_b, gen ? level_b1[k] : level_b0[k]);

    always_ff @(posedge clk) begin
      distance_a[k] <= late_blank_a ? 7'd0 : difference_a[6:0] ^ {7{difference_a[7]}};
      carry_a[k]    <= !late_blank_a && difference_a[7];
      distance_b[k] <= blank_b ? 7'd0 : difference_b[6:0] ^ {7{difference_b[7]}};
      carry_b[k]    <= !blank_b && difference_b[7];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_last  <= in_last;
    out_macro <= in_macro;
    out_area  <= in_area;
    out_step  <= in_step;
  end

endmodule

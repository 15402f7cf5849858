module mlse_best_state (
  input  logic              clk,
  input  logic              reset,
  input  logic [15:0][9:0]  path_metric,
  input  logic              in_valid,
  input  logic [1:0]        in_macro,
  input  logic [2:0]        in_area,
  output logic              best_valid,
  output logic [3:0]        best_state,
  output logic [1:0]        best_macro,
  output logic [2:0]        best_area
);

  function automatic logic less(input logic [9:0] u, input logic [9:0] v);
    // verilator lint_off UNUSEDSIGNAL
    logic [9:0] difference;
    // verilator lint_on UNUSEDSIGNAL
    difference = u - v;
    less = difference[9];
  endfunction

  // smallest of each group of four states, lower index on a tie
  logic [3:0][9:0] group_metric_next;
  logic [3:0][1:0] group_index_next;

  for (genvar group = 0; group < 4; group++) begin : g_group
    logic [3:0][9:0] metric;
    logic            pick_low;
    logic            pick_high;
    logic            pick;
    logic [9:0]      low;
    logic [9:0]      high;

    assign metric    = path_metric[4 * group +: 4];
    assign pick_low  = less(metric[1], metric[0]);
    assign pick_high = less(metric[3], metric[2]);
    assign low       = pick_low ? metric[1] : metric[0];
    assign high      = pick_high ? metric[3] : metric[2];
    assign pick      = less(high, low);

    assign group_metric_next[group] = pick ? high : low;
    assign group_index_next[group]  = pick ? {1'b1, pick_high} : {1'b0, pick_low};
  end

  logic [3:0][9:0] group_metric;
  logic [3:0][1:0] group_index;
  logic            group_valid;
  logic [1:0]      group_macro;
  logic [2:0]      group_area;

  always_ff @(posedge clk) begin
    if (reset) begin
      group_valid <= 1'b0;
      best_valid  <= 1'b0;
    end else begin
      group_valid <= in_valid;
      best_valid  <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      group_metric <= group_metric_next;
      group_index  <= group_index_next;
      group_macro  <= in_macro;
      group_area   <= in_area;
    end
  end

  // best of the four groups
  logic        pick_low;
  logic        pick_high;
  logic        pick;
  logic [9:0]  low;
  logic [9:0]  high;
  logic [1:0]  group;

  assign pick_low  = less(group_metric[1], group_metric[0]);
  assign pick_high = less(group_metric[3], group_metric[2]);
  assign low       = pick_low ? group_metric[1] : group_metric[0];
  assign high      = pick_high ? group_metric[3] : group_metric[2];
  assign pick      = less(high, low);
  assign group     = pick ? {1'b1, pick_high} : {1'b0, pick_low};

  always_ff @(posedge clk) begin
    if (group_valid) begin
      best_state <= {group, group_index[group]};
      best_macro <= group_macro;
      best_area  <= group_area;
    end
  end

endmodule

module mlse_acs (
  input  logic              clk,
  input  logic              reset,
  input  logic [63:0][6:0]  distance_a,
  input  logic [63:0]       carry_a,
  input  logic [63:0][6:0]  distance_b,
  input  logic [63:0]       carry_b,
  input  logic              in_valid,
  input  logic              issue_valid,
  input  logic              issue_first,
  input  logic              in_last,
  input  logic [1:0]        in_macro,
  input  logic [2:0]        in_area,
  input  logic [7:0]        in_step,
  output logic [15:0][9:0]  final_metric,
  output logic              final_valid,
  output logic [1:0]        final_macro,
  output logic [2:0]        final_area,
  output logic              write_enable,
  output logic [1:0]        write_macro,
  output logic [7:0]        write_address,
  output logic [63:0]       write_data
);

  // modulo-1024 order: u < v when (u - v) has bit 9 set
  function automatic logic less(input logic [9:0] u, input logic [9:0] v);
    // verilator lint_off UNUSEDSIGNAL
    logic [9:0] difference;
    // verilator lint_on UNUSEDSIGNAL
    difference = u - v;
    less = difference[9];
  endfunction

  // Stage 1 adds only the lane b distance and stage 2 adds the lane a distance, which is common to
  // the four candidates of a group (a' fixed). A common offset changes no modulo comparison, so the
  // group winner, its index and every tie come out as for the full branch metric.
  logic [15:0][3:0][9:0] group_metric_next;
  logic [15:0][3:0][1:0] group_index_next;
  logic [15:0][9:0]      path_metric;

  for (genvar next = 0; next < 16; next++) begin : g_stage_1
    for (genvar group = 0; group < 4; group++) begin : g_group
      logic [3:0][9:0] candidate;
      logic            pick_low;
      logic            pick_high;
      logic            pick;
      logic [9:0]      low;
      logic [9:0]      high;

      for (genvar i = 0; i < 4; i++) begin : g_candidate
        localparam int DB = 16 * (next % 4) + 4 * i + next / 4;
        assign candidate[i] = path_metric[4 * group + i] + {3'd0, distance_b[DB]} + {9'd0, carry_b[DB]};
      end

      assign pick_low  = less(candidate[1], candidate[0]);
      assign pick_high = less(candidate[3], candidate[2]);
      assign low       = pick_low ? candidate[1] : candidate[0];
      assign high      = pick_high ? candidate[3] : candidate[2];
      assign pick      = less(high, low);

      assign group_metric_next[next][group] = pick ? high : low;
      assign group_index_next[next][group]  = pick ? {1'b1, pick_high} : {1'b0, pick_low};
    end
  end

  logic [15:0][3:0][9:0] group_metric;
  logic [15:0][3:0][1:0] group_index;
  logic [15:0][9:0]      hold_metric;
  logic                  stage_valid;
  logic                  stage_last;
  logic [1:0]            stage_macro;
  logic [2:0]            stage_area;
  logic [7:0]            stage_step;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    group_metric <= group_metric_next;
    group_index  <= group_index_next;
    stage_last   <= in_last;
    stage_macro  <= in_macro;
    stage_area   <= in_area;
    stage_step   <= in_step;
  end

  // A bubble must hand the slot's metrics back two cycles later, and the single metric register
  // holds the other slot in between, so they wait in a copy.
  always_ff @(posedge clk) begin
    if (!in_valid) begin
      hold_metric <= path_metric;
    end
  end

  // stage 2: best of the four groups, new metric and 4-bit pointer
  logic [15:0][9:0] metric_next;
  logic [15:0][3:0] pointer_next;

  for (genvar next = 0; next < 16; next++) begin : g_stage_2
    logic [3:0][9:0] metric;
    logic [3:0][1:0] index;
    logic            pick_low;
    logic            pick_high;
    logic            pick;
    logic [9:0]      low;
    logic [9:0]      high;
    logic [1:0]      group;

    for (genvar j = 0; j < 4; j++) begin : g_group
      localparam int DA = 16 * (next / 4) + 4 * j + next % 4;
      assign metric[j] = group_metric[next][j] + {3'd0, distance_a[DA]} + {9'd0, carry_a[DA]};
    end

    assign index     = group_index[next];
    assign pick_low  = less(metric[1], metric[0]);
    assign pick_high = less(metric[3], metric[2]);
    assign low       = pick_low ? metric[1] : metric[0];
    assign high      = pick_high ? metric[3] : metric[2];
    assign pick      = less(high, low);
    assign group     = pick ? {1'b1, pick_high} : {1'b0, pick_low};

    assign metric_next[next]  = pick ? high : low;
    assign pointer_next[next] = {group, index[group]};
  end

  // The metrics of a slot whose next step opens a window are cleared here rather than at the
  // stage 1 operands, which keeps the first-step select off the add and compare path.
  logic zero_metric;

  assign zero_metric = issue_valid && issue_first;

  always_ff @(posedge clk) begin
    if (zero_metric) begin
      path_metric <= '0;
    end else if (stage_valid) begin
      path_metric <= metric_next;
    end else begin
      path_metric <= hold_metric;
    end
  end

  // the register above may be cleared for the next window, so the best-state search takes a copy
  always_ff @(posedge clk) begin
    if (stage_valid && stage_last) begin
      final_metric <= metric_next;
    end
  end

  always_ff @(posedge clk) begin
    write_data    <= pointer_next;
    write_macro   <= stage_macro;
    write_address <= stage_step;
    final_macro   <= stage_macro;
    final_area    <= stage_area;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable <= 1'b0;
      final_valid  <= 1'b0;
    end else begin
      write_enable <= stage_valid;
      final_valid  <= stage_valid && stage_last;
    end
  end

endmodule

module mlse_level_table (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             update,
  input  logic             update_table,
  input  logic [5:0]       main_a,
  input  logic [5:0]       post_a,
  input  logic [5:0]       xtalk_a,
  input  logic [5:0]       main_b,
  input  logic [5:0]       post_b,
  input  logic [5:0]       xtalk_b,
  output logic             built,
  output logic [63:0][6:0] level_a0,
  output logic [63:0][6:0] level_a1,
  output logic [63:0][6:0] level_b0,
  output logic [63:0][6:0] level_b1
);

  // tap times symbol amplitude (2d - 3)
  function automatic logic [7:0] term(input logic [5:0] tap, input logic [1:0] symbol);
    logic [7:0] single;
    logic [7:0] triple;
    single = {{2{tap[5]}}, tap};
    triple = single + {single[6:0], 1'b0};
    case (symbol)
      2'd0:    term = -triple;
      2'd1:    term = -single;
      2'd2:    term = single;
      default: term = triple;
    endcase
  endfunction

  function automatic logic [9:0] widen(input logic [7:0] value);
    widen = {{2{value[7]}}, value};
  endfunction

  // clamp the sum to -64 .. 63
  function automatic logic [6:0] saturate(input logic [9:0] sum);
    if (sum[9] && sum[8:6] != 3'b111) begin
      saturate = 7'b1000000;
    end else if (!sum[9] && sum[8:6] != 3'b000) begin
      saturate = 7'b0111111;
    end else begin
      saturate = sum[6:0];
    end
  endfunction

  // build sequence
  logic       building;
  logic       table_select;
  logic [5:0] build_index;
  logic       shifting;
  logic       shift_last;
  logic [5:0] tap_main_a;
  logic [5:0] tap_post_a;
  logic [5:0] tap_xtalk_a;
  logic [5:0] tap_main_b;
  logic [5:0] tap_post_b;
  logic [5:0] tap_xtalk_b;

  always_ff @(posedge clk) begin
    if (reset) begin
      building     <= 1'b0;
      table_select <= 1'b0;
      build_index  <= 6'd0;
      shifting     <= 1'b0;
      shift_last   <= 1'b0;
      built        <= 1'b0;
    end else begin
      shifting   <= building;
      shift_last <= building && build_index == 6'd63;
      if (update) begin
        building     <= 1'b1;
        table_select <= update_table;
        build_index  <= 6'd0;
        built        <= 1'b0;
      end else if (building) begin
        build_index <= build_index + 6'd1;
        if (build_index == 6'd63) begin
          building <= 1'b0;
        end
      end
      if (shift_last && !update) begin
        built <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (update) begin
      tap_main_a  <= main_a;
      tap_post_a  <= post_a;
      tap_xtalk_a <= xtalk_a;
      tap_main_b  <= main_b;
      tap_post_b  <= post_b;
      tap_xtalk_b <= xtalk_b;
    end
  end

  // level of index {first, second, third}: lane a {a, a', b}, lane b {b, b', a}
  logic [7:0] main_term_a;
  logic [7:0] post_term_a;
  logic [7:0] xtalk_term_a;
  logic [7:0] main_term_b;
  logic [7:0] post_term_b;
  logic [7:0] xtalk_term_b;
  logic [6:0] new_level_a;
  logic [6:0] new_level_b;

  always_ff @(posedge clk) begin
    main_term_a  <= term(tap_main_a, build_index[5:4]);
    post_term_a  <= term(tap_post_a, build_index[3:2]);
    xtalk_term_a <= term(tap_xtalk_a, build_index[1:0]);
    main_term_b  <= term(tap_main_b, build_index[5:4]);
    post_term_b  <= term(tap_post_b, build_index[3:2]);
    xtalk_term_b <= term(tap_xtalk_b, build_index[1:0]);
  end

  assign new_level_a = saturate(widen(main_term_a) + widen(post_term_a) + widen(xtalk_term_a));
  assign new_level_b = saturate(widen(main_term_b) + widen(post_term_b) + widen(xtalk_term_b));

  // Each table is a shift register clocked only while it is built. Levels enter at index 63 in index
  // order, so after 64 shifts every level sits at its own index.
  logic gated_clock_0;
  logic gated_clock_1;

  mlse_clock_gate u_gate_0 (
    .clk         (clk),
    .enable      (shifting && !table_select),
    .test_enable (scan_en),
    .gated_clk   (gated_clock_0)
  );

  mlse_clock_gate u_gate_1 (
    .clk         (clk),
    .enable      (shifting && table_select),
    .test_enable (scan_en),
    .gated_clk   (gated_clock_1)
  );

  always_ff @(posedge gated_clock_0) begin
    level_a0 <= {new_level_a, level_a0[63:1]};
    level_b0 <= {new_level_b, level_b0[63:1]};
  end

  always_ff @(posedge gated_clock_1) begin
    level_a1 <= {new_level_a, level_a1[63:1]};
    level_b1 <= {new_level_b, level_b1[63:1]};
  end

endmodule

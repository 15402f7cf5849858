module mlse_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        win_valid,
  input  logic        win_first,
  input  logic        win_gen,
  input  logic        win_cancel,
  input  logic [47:0] win_lane_a,
  input  logic [47:0] win_lane_b,
  input  logic [7:0]  win_blank_a,
  input  logic [7:0]  win_blank_b,
  output logic        win_free,
  input  logic        tap_update,
  input  logic        tap_table,
  input  logic [5:0]  tap_main_a,
  input  logic [5:0]  tap_post_a,
  input  logic [5:0]  tap_xtalk_a,
  input  logic [5:0]  tap_main_b,
  input  logic [5:0]  tap_post_b,
  input  logic [5:0]  tap_xtalk_b,
  output logic        tap_built,
  input  logic        res_req,
  output logic        res_valid,
  output logic [31:0] res_data,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  scan_out
);

  logic reset;

  mlse_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (reset)
  );

  // port registers
  logic        beat_valid;
  logic        beat_first;
  logic        beat_cancel;
  logic        beat_gen;
  logic [47:0] beat_lane_a;
  logic [47:0] beat_lane_b;
  logic [7:0]  beat_blank_a;
  logic [7:0]  beat_blank_b;
  logic        update_request;
  logic        update_table;
  logic [5:0]  update_main_a;
  logic [5:0]  update_post_a;
  logic [5:0]  update_xtalk_a;
  logic [5:0]  update_main_b;
  logic [5:0]  update_post_b;
  logic [5:0]  update_xtalk_b;
  logic        result_request;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid     <= 1'b0;
      beat_first     <= 1'b0;
      beat_cancel    <= 1'b0;
      update_request <= 1'b0;
      result_request <= 1'b0;
    end else begin
      beat_valid     <= win_valid;
      beat_first     <= win_first;
      beat_cancel    <= win_cancel;
      update_request <= tap_update;
      result_request <= res_req;
    end
  end

  always_ff @(posedge clk) begin
    beat_gen       <= win_gen;
    beat_lane_a    <= win_lane_a;
    beat_lane_b    <= win_lane_b;
    beat_blank_a   <= win_blank_a;
    beat_blank_b   <= win_blank_b;
    update_table   <= tap_table;
    update_main_a  <= tap_main_a;
    update_post_a  <= tap_post_a;
    update_xtalk_a <= tap_xtalk_a;
    update_main_b  <= tap_main_b;
    update_post_b  <= tap_post_b;
    update_xtalk_b <= tap_xtalk_b;
  end

  // window buffer
  logic        buffer_write_enable;
  logic [6:0]  buffer_write_address;
  logic [55:0] buffer_write_lane_a;
  logic [55:0] buffer_write_lane_b;
  logic        buffer_read_enable;
  logic [6:0]  buffer_read_address;
  logic [55:0] buffer_read_lane_a;
  logic [55:0] buffer_read_lane_b;
  logic        commit_valid;
  logic        commit_slot;
  logic [1:0]  commit_region;
  logic        commit_gen;
  logic [2:0]  commit_area;
  logic [1:0]  fill_region;
  logic [5:0]  fill_count;
  logic        region_done;
  logic [1:0]  region_done_index;

  mlse_window_control u_window_control (
    .clk               (clk),
    .reset             (reset),
    .beat_valid        (beat_valid),
    .beat_first        (beat_first),
    .beat_gen          (beat_gen),
    .beat_cancel       (beat_cancel),
    .beat_lane_a       (beat_lane_a),
    .beat_lane_b       (beat_lane_b),
    .beat_blank_a      (beat_blank_a),
    .beat_blank_b      (beat_blank_b),
    .write_enable      (buffer_write_enable),
    .write_address     (buffer_write_address),
    .write_lane_a      (buffer_write_lane_a),
    .write_lane_b      (buffer_write_lane_b),
    .commit_valid      (commit_valid),
    .commit_slot       (commit_slot),
    .commit_region     (commit_region),
    .commit_gen        (commit_gen),
    .commit_area       (commit_area),
    .fill_region       (fill_region),
    .fill_count        (fill_count),
    .region_done       (region_done),
    .region_done_index (region_done_index),
    .win_free          (win_free)
  );

  mlse_window_ram u_window_ram (
    .clk           (clk),
    .write_enable  (buffer_write_enable),
    .write_address (buffer_write_address),
    .write_lane_a  (buffer_write_lane_a),
    .write_lane_b  (buffer_write_lane_b),
    .read_enable   (buffer_read_enable),
    .read_address  (buffer_read_address),
    .read_lane_a   (buffer_read_lane_a),
    .read_lane_b   (buffer_read_lane_b)
  );

  // step issue for both slots
  logic [5:0] sample_a;
  logic [5:0] sample_b;
  logic       sample_blank_a;
  logic       sample_blank_b;
  logic       sample_gen;
  logic       sample_valid;
  logic       sample_first;
  logic       sample_last;
  logic [1:0] sample_macro;
  logic [2:0] sample_area;
  logic [7:0] sample_step;

  mlse_slot_control u_slot_control (
    .clk               (clk),
    .reset             (reset),
    .commit_valid      (commit_valid),
    .commit_slot       (commit_slot),
    .commit_region     (commit_region),
    .commit_gen        (commit_gen),
    .commit_area       (commit_area),
    .fill_region       (fill_region),
    .fill_count        (fill_count),
    .read_enable       (buffer_read_enable),
    .read_address      (buffer_read_address),
    .read_lane_a       (buffer_read_lane_a),
    .read_lane_b       (buffer_read_lane_b),
    .region_done       (region_done),
    .region_done_index (region_done_index),
    .sample_a          (sample_a),
    .sample_b          (sample_b),
    .blank_a           (sample_blank_a),
    .blank_b           (sample_blank_b),
    .sample_gen        (sample_gen),
    .step_valid        (sample_valid),
    .step_first        (sample_first),
    .step_last         (sample_last),
    .step_macro        (sample_macro),
    .step_area         (sample_area),
    .step_index        (sample_step)
  );

  // level tables
  logic [63:0][6:0] level_a0;
  logic [63:0][6:0] level_a1;
  logic [63:0][6:0] level_b0;
  logic [63:0][6:0] level_b1;

  mlse_level_table u_level_table (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .update       (update_request),
    .update_table (update_table),
    .main_a       (update_main_a),
    .post_a       (update_post_a),
    .xtalk_a      (update_xtalk_a),
    .main_b       (update_main_b),
    .post_b       (update_post_b),
    .xtalk_b      (update_xtalk_b),
    .built        (tap_built),
    .level_a0     (level_a0),
    .level_a1     (level_a1),
    .level_b0     (level_b0),
    .level_b1     (level_b1)
  );

  // branch metrics
  logic [63:0][6:0] distance_a;
  logic [63:0]      carry_a;
  logic [63:0][6:0] distance_b;
  logic [63:0]      carry_b;
  logic             distance_valid;
  logic             distance_last;
  logic [1:0]       distance_macro;
  logic [2:0]       distance_area;
  logic [7:0]       distance_step;

  mlse_bmu u_bmu (
    .clk        (clk),
    .reset      (reset),
    .sample_a   (sample_a),
    .sample_b   (sample_b),
    .blank_a    (sample_blank_a),
    .blank_b    (sample_blank_b),
    .gen        (sample_gen),
    .in_valid   (sample_valid),
    .in_last    (sample_last),
    .in_macro   (sample_macro),
    .in_area    (sample_area),
    .in_step    (sample_step),
    .level_a0   (level_a0),
    .level_a1   (level_a1),
    .level_b0   (level_b0),
    .level_b1   (level_b1),
    .distance_a (distance_a),
    .carry_a    (carry_a),
    .distance_b (distance_b),
    .carry_b    (carry_b),
    .out_valid  (distance_valid),
    .out_last   (distance_last),
    .out_macro  (distance_macro),
    .out_area   (distance_area),
    .out_step   (distance_step)
  );

  // add-compare-select
  logic [15:0][9:0] final_metric;
  logic             final_valid;
  logic [1:0]       final_macro;
  logic [2:0]       final_area;
  logic             survivor_write_enable;
  logic [1:0]       survivor_write_macro;
  logic [7:0]       survivor_write_address;
  logic [63:0]      survivor_write_data;

  mlse_acs u_acs (
    .clk           (clk),
    .reset         (reset),
    .distance_a    (distance_a),
    .carry_a       (carry_a),
    .distance_b    (distance_b),
    .carry_b       (carry_b),
    .in_valid      (distance_valid),
    .issue_valid   (sample_valid),
    .issue_first   (sample_first),
    .in_last       (distance_last),
    .in_macro      (distance_macro),
    .in_area       (distance_area),
    .in_step       (distance_step),
    .final_metric  (final_metric),
    .final_valid   (final_valid),
    .final_macro   (final_macro),
    .final_area    (final_area),
    .write_enable  (survivor_write_enable),
    .write_macro   (survivor_write_macro),
    .write_address (survivor_write_address),
    .write_data    (survivor_write_data)
  );

  logic       best_valid;
  logic [3:0] best_state;
  logic [1:0] best_macro;
  logic [2:0] best_area;

  mlse_best_state u_best_state (
    .clk         (clk),
    .reset       (reset),
    .path_metric (final_metric),
    .in_valid    (final_valid),
    .in_macro    (final_macro),
    .in_area     (final_area),
    .best_valid  (best_valid),
    .best_state  (best_state),
    .best_macro  (best_macro),
    .best_area   (best_area)
  );

  // survivor memory and traceback
  logic        survivor_read_enable;
  logic [1:0]  survivor_read_macro;
  logic [7:0]  survivor_read_address;
  logic [63:0] survivor_read_data;

  mlse_survivor_ram u_survivor_ram (
    .clk           (clk),
    .write_enable  (survivor_write_enable),
    .write_macro   (survivor_write_macro),
    .write_address (survivor_write_address),
    .write_data    (survivor_write_data),
    .read_enable   (survivor_read_enable),
    .read_macro    (survivor_read_macro),
    .read_address  (survivor_read_address),
    .read_data     (survivor_read_data)
  );

  logic        decision_write_enable;
  logic [7:0]  decision_write_address;
  logic [31:0] decision_write_data;
  logic        traceback_done;
  logic [2:0]  traceback_done_area;
  logic [3:0]  traceback_busy;

  mlse_traceback u_traceback (
    .clk                (clk),
    .reset              (reset),
    .best_valid         (best_valid),
    .best_state         (best_state),
    .best_macro         (best_macro),
    .best_area          (best_area),
    .read_enable        (survivor_read_enable),
    .read_macro         (survivor_read_macro),
    .read_address       (survivor_read_address),
    .read_data          (survivor_read_data),
    .write_enable       (decision_write_enable),
    .write_address      (decision_write_address),
    .write_data         (decision_write_data),
    .done               (traceback_done),
    .done_area          (traceback_done_area),
    .busy               (traceback_busy)
  );

  // a window waiting for or in traceback keeps its survivor macro
  always_ff @(posedge clk) begin
    if (!reset && survivor_write_enable) begin
      assert (!traceback_busy[survivor_write_macro]);
    end
  end

  // decision memory and result port
  logic        decision_read_enable;
  logic [7:0]  decision_read_address;
  logic [31:0] decision_read_data;

  mlse_decision_ram u_decision_ram (
    .clk           (clk),
    .write_enable  (decision_write_enable),
    .write_address (decision_write_address),
    .write_data    (decision_write_data),
    .read_enable   (decision_read_enable),
    .read_address  (decision_read_address),
    .read_data     (decision_read_data)
  );

  mlse_result_port u_result_port (
    .clk          (clk),
    .reset        (reset),
    .request      (result_request),
    .done         (traceback_done),
    .done_area    (traceback_done_area),
    .write_busy   (decision_write_enable),
    .read_enable  (decision_read_enable),
    .read_address (decision_read_address),
    .read_data    (decision_read_data),
    .res_valid    (res_valid),
    .res_data     (res_data)
  );

  // chains are stitched in the layout flow
  assign scan_out = 4'b0;

endmodule

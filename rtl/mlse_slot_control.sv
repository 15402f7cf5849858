module mlse_slot_control (
  input  logic        clk,
  input  logic        reset,
  input  logic        commit_valid,
  input  logic        commit_slot,
  input  logic [1:0]  commit_region,
  input  logic        commit_gen,
  input  logic [2:0]  commit_area,
  input  logic [1:0]  fill_region,
  input  logic [5:0]  fill_count,
  output logic        read_enable,
  output logic [6:0]  read_address,
  input  logic [55:0] read_lane_a,
  input  logic [55:0] read_lane_b,
  output logic        region_done,
  output logic [1:0]  region_done_index,
  output logic [5:0]  sample_a,
  output logic [5:0]  sample_b,
  output logic        blank_a,
  output logic        blank_b,
  output logic        sample_gen,
  output logic        step_valid,
  output logic        step_first,
  output logic        step_last,
  output logic [1:0]  step_macro,
  output logic [2:0]  step_area,
  output logic [7:0]  step_index
);

  // slot 0 owns the even cycles, slot 1 the odd ones
  logic phase;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // committed windows of each slot in order
  logic [1:0] queue_region [2][8];
  logic       queue_gen    [2][8];
  logic [2:0] queue_area   [2][8];
  logic [2:0] queue_tail   [2];
  logic [2:0] fetch_head   [2];
  logic [2:0] issue_head   [2];

  // words fetched ahead of the steps
  logic [4:0]   fetch_word      [2];
  logic [1:0]   claimed         [2];
  logic [111:0] word_buffer     [2][2];
  logic         buffer_write_at [2];
  logic         buffer_read_at  [2];
  logic [1:0]   buffered        [2];
  logic         capture_valid;
  logic         capture_slot;
  logic         fetch_slot;

  // window being stepped
  logic [7:0] step        [2];
  logic       macro_bit   [2];
  logic       window_gen  [2];
  logic [2:0] window_area [2];

  // fetch decision
  logic [1:0] fetch_region;
  logic       fetch_written;
  logic       fetch_go;

  assign fetch_region  = queue_region[phase][fetch_head[phase]];
  assign fetch_written = fetch_region != fill_region || fill_count > {1'b0, fetch_word[phase]};
  assign fetch_go      = fetch_head[phase] != queue_tail[phase] && fetch_written && claimed[phase] != 2'd2;

  // issue decision
  logic         issue_go;
  logic [7:0]   issue_step;
  logic         issue_start;
  logic         issue_pop;
  logic [111:0] issue_word;
  logic [2:0]   sample_index;
  logic [47:0]  issue_samples_a;
  logic [47:0]  issue_samples_b;
  logic [7:0]   issue_blanks_a;
  logic [7:0]   issue_blanks_b;

  assign issue_go     = buffered[phase] != 2'd0;
  assign issue_step   = step[phase];
  assign issue_start  = issue_step == 8'd0;
  assign issue_pop    = issue_go && issue_step[2:0] == 3'd7;
  assign issue_word   = word_buffer[phase][buffer_read_at[phase]];
  assign sample_index = issue_step[2:0];

  assign issue_samples_a = issue_word[47:0];
  assign issue_blanks_a  = issue_word[55:48];
  assign issue_samples_b = issue_word[103:56];
  assign issue_blanks_b  = issue_word[111:104];

  // buffer read request and capture
  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable   <= 1'b0;
      capture_valid <= 1'b0;
      region_done   <= 1'b0;
    end else begin
      read_enable   <= fetch_go;
      capture_valid <= read_enable;
      region_done   <= fetch_go && fetch_word[phase] == 5'd31;
    end
  end

  always_ff @(posedge clk) begin
    read_address      <= {fetch_region, fetch_word[phase]};
    region_done_index <= fetch_region;
    fetch_slot        <= phase;
    capture_slot      <= fetch_slot;
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      word_buffer[capture_slot][buffer_write_at[capture_slot]] <= {read_lane_b, read_lane_a};
    end
  end

  logic [1:0] fetch_here;
  logic [1:0] pop_here;
  logic [1:0] capture_here;

  assign fetch_here   = {fetch_go && phase, fetch_go && !phase};
  assign pop_here     = {issue_pop && phase, issue_pop && !phase};
  assign capture_here = {capture_valid && capture_slot, capture_valid && !capture_slot};

  // queue, fetch and issue state
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < 2; s++) begin
        queue_tail[s]      <= 3'd0;
        fetch_head[s]      <= 3'd0;
        issue_head[s]      <= 3'd0;
        fetch_word[s]      <= 5'd0;
        claimed[s]         <= 2'd0;
        buffered[s]        <= 2'd0;
        buffer_write_at[s] <= 1'b0;
        buffer_read_at[s]  <= 1'b0;
        step[s]            <= 8'd0;
        macro_bit[s]       <= 1'b0;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        claimed[s]  <= claimed[s] + {1'b0, fetch_here[s]} - {1'b0, pop_here[s]};
        buffered[s] <= buffered[s] + {1'b0, capture_here[s]} - {1'b0, pop_here[s]};
        if (capture_here[s]) begin
          buffer_write_at[s] <= !buffer_write_at[s];
        end
        if (pop_here[s]) begin
          buffer_read_at[s] <= !buffer_read_at[s];
        end
        if (commit_valid && commit_slot == s[0]) begin
          queue_tail[s] <= queue_tail[s] + 3'd1;
        end
      end
      if (fetch_go) begin
        fetch_word[phase] <= fetch_word[phase] + 5'd1;
        if (fetch_word[phase] == 5'd31) begin
          fetch_head[phase] <= fetch_head[phase] + 3'd1;
        end
      end
      if (issue_go) begin
        step[phase] <= issue_step + 8'd1;
        if (issue_start) begin
          macro_bit[phase] <= !macro_bit[phase];
        end
        if (issue_step == 8'd255) begin
          issue_head[phase] <= issue_head[phase] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit_valid) begin
      queue_region[commit_slot][queue_tail[commit_slot]] <= commit_region;
      queue_gen[commit_slot][queue_tail[commit_slot]]    <= commit_gen;
      queue_area[commit_slot][queue_tail[commit_slot]]   <= commit_area;
    end
    if (issue_go && issue_start) begin
      window_gen[phase]  <= queue_gen[phase][issue_head[phase]];
      window_area[phase] <= queue_area[phase][issue_head[phase]];
    end
  end

  // step registers towards the branch metrics
  always_ff @(posedge clk) begin
    if (reset) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= issue_go;
    end
  end

  always_ff @(posedge clk) begin
    sample_a   <= issue_samples_a[6 * sample_index +: 6];
    blank_a    <= issue_blanks_a[sample_index];
    sample_b   <= issue_samples_b[6 * sample_index +: 6];
    blank_b    <= issue_blanks_b[sample_index];
    step_first <= issue_start;
    step_last  <= issue_step == 8'd255;
    step_index <= issue_step;
    step_macro <= {phase, issue_start ? !macro_bit[phase] : macro_bit[phase]};
    sample_gen <= issue_start ? queue_gen[phase][issue_head[phase]] : window_gen[phase];
    step_area  <= issue_start ? queue_area[phase][issue_head[phase]] : window_area[phase];
  end

endmodule

module mlse_window_control (
  input  logic        clk,
  input  logic        reset,
  input  logic        beat_valid,
  input  logic        beat_first,
  input  logic        beat_gen,
  input  logic        beat_cancel,
  input  logic [47:0] beat_lane_a,
  input  logic [47:0] beat_lane_b,
  input  logic [7:0]  beat_blank_a,
  input  logic [7:0]  beat_blank_b,
  output logic        write_enable,
  output logic [6:0]  write_address,
  output logic [55:0] write_lane_a,
  output logic [55:0] write_lane_b,
  output logic        commit_valid,
  output logic        commit_slot,
  output logic [1:0]  commit_region,
  output logic        commit_gen,
  output logic [2:0]  commit_area,
  output logic [1:0]  fill_region,
  output logic [5:0]  fill_count,
  input  logic        region_done,
  input  logic [1:0]  region_done_index,
  output logic        win_free
);

  logic       filling;
  logic       fill_slot;
  logic       fill_gen;
  logic [1:0] next_region;
  logic       next_slot;
  logic [2:0] next_area;
  logic [2:0] outstanding;
  logic [3:0] finished;
  logic [1:0] free_region;
  logic       open;
  logic       append;
  logic       commit;
  logic       release_region;

  // buffer write
  assign open   = beat_valid && beat_first;
  assign append = beat_valid && !beat_first && filling;
  assign commit = append && fill_count == 6'd4;

  assign write_enable  = open || append;
  assign write_address = open ? {next_region, 5'd0} : {fill_region, fill_count[4:0]};
  assign write_lane_a  = {beat_blank_a, beat_lane_a};
  assign write_lane_b  = {beat_blank_b, beat_lane_b};

  // open, fill, commit and cancel
  always_ff @(posedge clk) begin
    if (reset) begin
      filling      <= 1'b0;
      fill_region  <= 2'd0;
      fill_count   <= 6'd0;
      fill_slot    <= 1'b0;
      fill_gen     <= 1'b0;
      next_region  <= 2'd0;
      next_slot    <= 1'b0;
      next_area    <= 3'd0;
      commit_valid <= 1'b0;
    end else begin
      commit_valid <= commit;
      if (open) begin
        filling     <= 1'b1;
        fill_region <= next_region;
        fill_count  <= 6'd1;
        fill_slot   <= next_slot;
        fill_gen    <= beat_gen;
        next_slot   <= !next_slot;
      end else if (append) begin
        fill_count <= fill_count + 6'd1;
        if (fill_count == 6'd31) begin
          filling <= 1'b0;
        end
      end else if (beat_cancel) begin
        filling <= 1'b0;
      end
      if (commit) begin
        next_region <= fill_region + 2'd1;
        next_area   <= next_area + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    commit_slot   <= fill_slot;
    commit_region <= fill_region;
    commit_gen    <= fill_gen;
    commit_area   <= next_area;
  end

  // Regions are returned in the order they were committed, even when the other slot finishes first. The
  // top counts free regions and a cancelled window leaves its region to the next one, so an in-order
  // release is what guarantees that the region the next window takes is really free.
  assign release_region = finished[free_region];

  always_ff @(posedge clk) begin
    if (reset) begin
      finished    <= 4'd0;
      free_region <= 2'd0;
      outstanding <= 3'd0;
      win_free    <= 1'b0;
    end else begin
      win_free <= release_region;
      if (region_done) begin
        finished[region_done_index] <= 1'b1;
      end
      if (release_region) begin
        finished[free_region] <= 1'b0;
        free_region           <= free_region + 2'd1;
      end
      outstanding <= outstanding + {2'd0, commit} - {2'd0, release_region};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && open) begin
      assert (outstanding != 3'd4);
    end
  end

endmodule

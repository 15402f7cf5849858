module mlse_cluster #(
  parameter int NUM_ENGINES = 6
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     fclk,
  input  logic                     frst_n,

  // feed
  input  logic                     feed_valid,
  output logic                     feed_ready,
  input  logic                     feed_start,
  input  logic [47:0]              feed_lane_a,
  input  logic [47:0]              feed_lane_b,

  // decisions
  output logic                     dec_valid,
  output logic                     dec_start,
  output logic [15:0]              dec_lane_a,
  output logic [15:0]              dec_lane_b,

  // AHB-Lite subordinate
  input  logic                     hsel,
  input  logic [4:0]               haddr,
  input  logic [1:0]               htrans,
  input  logic                     hwrite,
  input  logic [2:0]               hsize,
  input  logic [2:0]               hburst,
  input  logic [3:0]               hprot,
  input  logic [31:0]              hwdata,
  input  logic                     hready,
  output logic                     hreadyout,
  output logic [31:0]              hrdata,
  output logic                     hresp,

  // scan
  input  logic                     scan_en,
  input  logic [4*NUM_ENGINES+4:0] scan_in,
  output logic [4*NUM_ENGINES+4:0] scan_out
);

  localparam int FLUSH_CYCLES = 24;

  // engine e stands in column e mod COLUMNS, north row first; six windows in
  // flight per engine, four in its window buffers and two past its ACS
  localparam int COLUMNS     = (NUM_ENGINES + 1) / 2;
  localparam int ORDER_DEPTH = 6 * NUM_ENGINES;

  // resets
  logic core_reset;
  logic fabric_reset;
  logic core_in_reset;

  mlse_reset_sync u_core_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (core_reset)
  );

  mlse_reset_sync u_fabric_reset (
    .clk   (fclk),
    .rst_n (frst_n),
    .reset (fabric_reset)
  );

  mlse_sync #(
    .WIDTH(1)
  ) u_core_reset_flag (
    .clk   (fclk),
    .reset (fabric_reset),
    .d     (core_reset),
    .q     (core_in_reset)
  );

  // fabric registers and crossings
  logic [17:0] tap_a;
  logic [17:0] tap_b;
  logic [11:0] deskew;
  logic        update_request;
  logic        update_busy;
  logic [33:0] fabric_status;
  logic        update_req;
  logic [47:0] update_word;
  logic        update_ack;
  logic        need_taps;
  logic        held_valid;
  logic [47:0] held_word;
  logic        apply_done;
  logic        status_req;
  logic [33:0] status_word;
  logic        status_ack;
  logic [33:0] core_status;
  logic        status_ready_seen;

  mlse_ahb_regs #(
    .NUM_ENGINES  (NUM_ENGINES),
    .FLUSH_CYCLES (FLUSH_CYCLES)
  ) u_ahb_regs (
    .fclk                 (fclk),
    .reset                (fabric_reset),
    .hsel                 (hsel),
    .haddr                (haddr),
    .htrans               (htrans),
    .hwrite               (hwrite),
    .hsize                (hsize),
    .hwdata               (hwdata),
    .hready               (hready),
    .hreadyout            (hreadyout),
    .hrdata               (hrdata),
    .hresp                (hresp),
    .tap_a                (tap_a),
    .tap_b                (tap_b),
    .deskew               (deskew),
    .update_request       (update_request),
    .core_in_reset        (core_in_reset),
    .update_busy          (update_busy),
    .status_ready         (fabric_status[33]),
    .status_applying      (fabric_status[32]),
    .status_generation    (fabric_status[31:24]),
    .status_update_window (fabric_status[23:0])
  );

  mlse_update_send u_update_send (
    .fclk           (fclk),
    .reset          (fabric_reset),
    .update_request (update_request),
    .tap_a          (tap_a),
    .tap_b          (tap_b),
    .deskew         (deskew),
    .need_taps      (need_taps),
    .core_in_reset  (core_in_reset),
    .ack            (update_ack),
    .req            (update_req),
    .word           (update_word),
    .update_busy    (update_busy)
  );

  mlse_update_receive u_update_receive (
    .clk        (clk),
    .reset      (core_reset),
    .req        (update_req),
    .word       (update_word),
    .apply_done (apply_done),
    .ack        (update_ack),
    .need_taps  (need_taps),
    .held_valid (held_valid),
    .held_word  (held_word)
  );

  mlse_status_send u_status_send (
    .clk        (clk),
    .reset      (core_reset),
    .status     (core_status),
    .ack        (status_ack),
    .req        (status_req),
    .word       (status_word),
    .ready_seen (status_ready_seen)
  );

  mlse_status_receive u_status_receive (
    .fclk          (fclk),
    .reset         (fabric_reset),
    .core_in_reset (core_in_reset),
    .req           (status_req),
    .word          (status_word),
    .ack           (status_ack),
    .status        (fabric_status)
  );

  // tap generations
  logic                   tap_update;
  logic                   tap_table;
  logic [35:0]            tap_value;
  logic [NUM_ENGINES-1:0] tap_built;
  logic                   table_current;
  logic                   older_drained;
  logic                   switch_request;
  logic                   switch_done;
  logic [23:0]            kept_windows;
  logic                   taps_loaded;
  logic [5:0]             delay_a;
  logic [5:0]             delay_b;

  mlse_tap_control #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_tap_control (
    .clk            (clk),
    .reset          (core_reset),
    .held_valid     (held_valid),
    .held_word      (held_word),
    .apply_done     (apply_done),
    .tap_update     (tap_update),
    .tap_table      (tap_table),
    .tap_value      (tap_value),
    .tap_built      (tap_built),
    .table_current  (table_current),
    .older_drained  (older_drained),
    .switch_request (switch_request),
    .switch_done    (switch_done),
    .kept_windows   (kept_windows),
    .taps_loaded    (taps_loaded),
    .delay_a        (delay_a),
    .delay_b        (delay_b),
    .status         (core_status)
  );

  // feed and deskew
  //
  // beats are taken only once the fabric mirror shows READY, so that GENERATION reads 1 when feed_ready rises
  logic         feed_enable;
  logic         feed_entry_valid;
  logic [109:0] feed_entry;
  logic         feed_entry_pop;
  logic [2:0]   deal_count;
  logic         deskew_valid;
  logic [127:0] deskew_data;

  assign feed_enable = taps_loaded & status_ready_seen;

  mlse_feed #(
    .FLUSH_CYCLES (FLUSH_CYCLES)
  ) u_feed (
    .clk         (clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .feed_valid  (feed_valid),
    .feed_start  (feed_start),
    .feed_lane_a (feed_lane_a),
    .feed_lane_b (feed_lane_b),
    .feed_ready  (feed_ready),
    .taps_loaded (feed_enable),
    .delay_a     (delay_a),
    .delay_b     (delay_b),
    .entry_valid (feed_entry_valid),
    .entry       (feed_entry),
    .entry_pop   (feed_entry_pop)
  );

  mlse_deskew u_deskew (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .entry_valid  (feed_entry_valid),
    .entry        (feed_entry),
    .entry_pop    (feed_entry_pop),
    .output_count (deal_count),
    .out_valid    (deskew_valid),
    .out_data     (deskew_data)
  );

  // dealer
  logic [NUM_ENGINES-1:0] win_free;
  logic [NUM_ENGINES-1:0] area_return;
  logic                   window_collected;
  logic                   collected_table;
  logic                   order_push;
  logic [22:0]            order_entry;
  logic [NUM_ENGINES-1:0] collector_area_return;
  logic                   collector_window_collected;
  logic                   collector_collected_table;
  logic                   collector_order_push;
  logic [22:0]            collector_order_entry;
  logic [47:0]            beat_lane_a;
  logic [47:0]            beat_lane_b;
  logic [7:0]             beat_blank_a;
  logic [7:0]             beat_blank_b;
  logic [NUM_ENGINES-1:0] win_valid;
  logic [NUM_ENGINES-1:0] win_first;
  logic                   win_gen;
  logic [NUM_ENGINES-1:0] win_cancel;

  mlse_dealer #(
    .NUM_ENGINES (NUM_ENGINES),
    .ORDER_DEPTH (ORDER_DEPTH)
  ) u_dealer (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .in_push          (deskew_valid),
    .in_data          (deskew_data),
    .in_count         (deal_count),
    .win_free         (win_free),
    .area_return      (area_return),
    .window_collected (window_collected),
    .collected_table  (collected_table),
    .order_push       (order_push),
    .order_entry      (order_entry),
    .beat_lane_a      (beat_lane_a),
    .beat_lane_b      (beat_lane_b),
    .beat_blank_a     (beat_blank_a),
    .beat_blank_b     (beat_blank_b),
    .win_valid        (win_valid),
    .win_first        (win_first),
    .win_gen          (win_gen),
    .win_cancel       (win_cancel),
    .switch_request   (switch_request),
    .switch_done      (switch_done),
    .table_current    (table_current),
    .older_drained    (older_drained),
    .kept_windows     (kept_windows)
  );

  // collector
  logic [NUM_ENGINES-1:0] res_req;
  logic [COLUMNS-1:0]     res_valid;
  logic [31:0]            res_data [COLUMNS];

  mlse_collector #(
    .NUM_ENGINES (NUM_ENGINES),
    .ORDER_DEPTH (ORDER_DEPTH),
    .COLUMNS     (COLUMNS)
  ) u_collector (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .order_push       (collector_order_push),
    .order_entry      (collector_order_entry),
    .res_req          (res_req),
    .res_valid        (res_valid),
    .res_data         (res_data),
    .area_return      (collector_area_return),
    .window_collected (collector_window_collected),
    .collected_table  (collector_collected_table),
    .dec_valid        (dec_valid),
    .dec_start        (dec_start),
    .dec_lane_a       (dec_lane_a),
    .dec_lane_b       (dec_lane_b)
  );

  // spine
  logic [47:0]            engine_lane_a [NUM_ENGINES];
  logic [47:0]            engine_lane_b [NUM_ENGINES];
  logic [7:0]             engine_blank_a [NUM_ENGINES];
  logic [7:0]             engine_blank_b [NUM_ENGINES];
  logic [NUM_ENGINES-1:0] engine_win_valid;
  logic [NUM_ENGINES-1:0] engine_win_first;
  logic [NUM_ENGINES-1:0] engine_win_gen;
  logic [NUM_ENGINES-1:0] engine_win_cancel;
  logic [NUM_ENGINES-1:0] engine_tap_update;
  logic [NUM_ENGINES-1:0] engine_tap_table;
  logic [35:0]            engine_tap_value [NUM_ENGINES];
  logic [NUM_ENGINES-1:0] engine_res_req;
  logic [NUM_ENGINES-1:0] engine_win_free;
  logic [NUM_ENGINES-1:0] engine_tap_built;
  logic [NUM_ENGINES-1:0] engine_res_valid;
  logic [31:0]            engine_res_data [NUM_ENGINES];

  mlse_spine #(
    .NUM_ENGINES (NUM_ENGINES),
    .COLUMNS     (COLUMNS)
  ) u_spine (
    .clk               (clk),
    .reset             (core_reset),
    .beat_lane_a       (beat_lane_a),
    .beat_lane_b       (beat_lane_b),
    .beat_blank_a      (beat_blank_a),
    .beat_blank_b      (beat_blank_b),
    .win_valid         (win_valid),
    .win_first         (win_first),
    .win_gen           (win_gen),
    .win_cancel        (win_cancel),
    .tap_update        (tap_update),
    .tap_table         (tap_table),
    .tap_value         (tap_value),
    .order_push        (order_push),
    .order_entry       (order_entry),
    .area_return       (collector_area_return),
    .window_collected  (collector_window_collected),
    .collected_table   (collector_collected_table),
    .res_req           (res_req),
    .engine_lane_a     (engine_lane_a),
    .engine_lane_b     (engine_lane_b),
    .engine_blank_a    (engine_blank_a),
    .engine_blank_b    (engine_blank_b),
    .engine_win_valid  (engine_win_valid),
    .engine_win_first  (engine_win_first),
    .engine_win_gen    (engine_win_gen),
    .engine_win_cancel (engine_win_cancel),
    .engine_tap_update (engine_tap_update),
    .engine_tap_table  (engine_tap_table),
    .engine_tap_value  (engine_tap_value),
    .engine_res_req    (engine_res_req),
    .engine_win_free   (engine_win_free),
    .engine_tap_built  (engine_tap_built),
    .engine_res_valid  (engine_res_valid),
    .engine_res_data   (engine_res_data),
    .win_free          (win_free),
    .tap_built         (tap_built),
    .spine_order_push       (collector_order_push),
    .spine_order_entry      (collector_order_entry),
    .spine_area_return      (area_return),
    .spine_window_collected (window_collected),
    .spine_collected_table  (collected_table),
    .res_valid         (res_valid),
    .res_data          (res_data)
  );

  // engines
  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
    mlse_engine u_engine (
      .clk         (clk),
      .rst_n       (rst_n),
      .win_valid   (engine_win_valid[e]),
      .win_first   (engine_win_first[e]),
      .win_gen     (engine_win_gen[e]),
      .win_cancel  (engine_win_cancel[e]),
      .win_lane_a  (engine_lane_a[e]),
      .win_lane_b  (engine_lane_b[e]),
      .win_blank_a (engine_blank_a[e]),
      .win_blank_b (engine_blank_b[e]),
      .win_free    (engine_win_free[e]),
      .tap_update  (engine_tap_update[e]),
      .tap_table   (engine_tap_table[e]),
      .tap_main_a  (engine_tap_value[e][5:0]),
      .tap_post_a  (engine_tap_value[e][11:6]),
      .tap_xtalk_a (engine_tap_value[e][17:12]),
      .tap_main_b  (engine_tap_value[e][23:18]),
      .tap_post_b  (engine_tap_value[e][29:24]),
      .tap_xtalk_b (engine_tap_value[e][35:30]),
      .tap_built   (engine_tap_built[e]),
      .res_req     (engine_res_req[e]),
      .res_valid   (engine_res_valid[e]),
      .res_data    (engine_res_data[e]),
      .scan_en     (scan_en),
      .scan_in     (scan_in[4*e +: 4]),
      .scan_out    (scan_out[4*e +: 4])
    );
  end

  // the top's own chains are stitched in the layout flow
  assign scan_out[4*NUM_ENGINES +: 5] = '0;

endmodule

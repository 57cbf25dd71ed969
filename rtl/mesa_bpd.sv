// Mesa-BPD top level

module mesa_bpd
  import bpd_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_tref,
  input  logic        rst_tref_n,

  input  logic [11:0] in_i0,
  input  logic [11:0] in_q0,
  input  logic [11:0] in_i1,
  input  logic [11:0] in_q1,
  input  logic        in_tag,
  input  logic        in_valid,

  output logic [63:0] rpt_data,
  output logic        rpt_valid,
  input  logic        rpt_ready,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Reset synchronizers
  logic core_rst_n;
  logic tref_rst_n;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_tref_reset (
    .clk       (clk_tref),
    .rst_n_in  (rst_tref_n),
    .scan_mode (scan_mode),
    .rst_n_out (tref_rst_n)
  );

  // Scan chains are stitched in the layout, so the outputs stay low here
  assign scan_out = '0;

  // Station time
  logic [31:0] station_time;
  logic        station_time_valid;

  bpd_time u_time (
    .clk_tref           (clk_tref),
    .tref_rst_n         (tref_rst_n),
    .clk_core           (clk_core),
    .core_rst_n         (core_rst_n),
    .rst_tref_n         (rst_tref_n),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .station_time       (station_time),
    .station_time_valid (station_time_valid)
  );

  // Input unit
  logic        ring_wr_valid;
  logic [8:0]  ring_wr_index;
  logic [47:0] ring_wr_word;
  logic        ring_wr_ready;
  logic        quarter_done;
  logic [1:0]  quarter_done_index;
  logic [1:0]  quarter_sel;
  logic [30:0] quarter_power0;
  logic [30:0] quarter_power1;
  logic [31:0] quarter_time;
  logic        quarter_time_valid;
  logic        pilot_wr_valid;
  logic [7:0]  pilot_wr_bin;
  logic [63:0] pilot_wr_word;
  logic        pilot_wr_active;
  logic        detect_enable;
  logic [14:0] threshold;
  logic [7:0]  fraction;
  logic [6:0]  pair_window;
  logic [3:0]  echo_gap;
  logic        block_done;
  logic [15:0] block_cycles;
  logic        block_skipped;
  logic        block_gap;
  logic        pilot_mixing;
  logic        report_queued;
  logic        report_dropped;
  logic        resp_valid;
  logic [63:0] resp_data;

  bpd_input u_input (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .in_i0              (in_i0),
    .in_q0              (in_q0),
    .in_i1              (in_i1),
    .in_q1              (in_q1),
    .in_tag             (in_tag),
    .in_valid           (in_valid),
    .station_time       (station_time),
    .station_time_valid (station_time_valid),
    .ring_wr_valid      (ring_wr_valid),
    .ring_wr_index      (ring_wr_index),
    .ring_wr_word       (ring_wr_word),
    .ring_wr_ready      (ring_wr_ready),
    .quarter_done       (quarter_done),
    .quarter_done_index (quarter_done_index),
    .quarter_sel        (quarter_sel),
    .quarter_power0     (quarter_power0),
    .quarter_power1     (quarter_power1),
    .quarter_time       (quarter_time),
    .quarter_time_valid (quarter_time_valid),
    .pilot_wr_valid     (pilot_wr_valid),
    .pilot_wr_bin       (pilot_wr_bin),
    .pilot_wr_word      (pilot_wr_word),
    .pilot_wr_active    (pilot_wr_active),
    .detect_enable      (detect_enable),
    .threshold          (threshold),
    .fraction           (fraction),
    .pair_window        (pair_window),
    .echo_gap           (echo_gap),
    .block_done         (block_done),
    .block_cycles       (block_cycles),
    .block_skipped      (block_skipped),
    .report_queued      (report_queued),
    .report_dropped     (report_dropped),
    .pilot_mixing       (pilot_mixing),
    .resp_valid         (resp_valid),
    .resp_data          (resp_data)
  );

  // Ring
  logic        load_en;
  logic [1:0]  load_old_quarter;
  logic [6:0]  load_index;
  logic        load_valid;
  logic [47:0] load_old_word;
  logic [47:0] load_new_word;

  bpd_ring u_ring (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .wr_valid         (ring_wr_valid),
    .wr_index         (ring_wr_index),
    .wr_word          (ring_wr_word),
    .wr_ready         (ring_wr_ready),
    .load_en          (load_en),
    .load_old_quarter (load_old_quarter),
    .load_index       (load_index),
    .load_valid       (load_valid),
    .load_old_word    (load_old_word),
    .load_new_word    (load_new_word)
  );

  // Pilot memory
  logic        pilot_rd_en;
  logic [7:0]  pilot_rd_bin;
  logic        pilot_rd_stall;
  logic        pilot_rd_valid;
  logic [63:0] pilot_rd_word;

  bpd_pilot u_pilot (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .wr_valid  (pilot_wr_valid),
    .wr_bin    (pilot_wr_bin),
    .wr_word   (pilot_wr_word),
    .wr_active (pilot_wr_active),
    .rd_en     (pilot_rd_en),
    .rd_bin    (pilot_rd_bin),
    .rd_stall  (pilot_rd_stall),
    .rd_valid  (pilot_rd_valid),
    .rd_word   (pilot_rd_word)
  );

  // Sequencer
  logic                                 load_start;
  logic [6:0]                           load_write_index;
  logic [3:0]                           read_enable;
  logic [3:0][1:0]                      read_bank;
  logic [3:0][7:0]                      read_address;
  logic [LANES-1:0]                     pilot_bottom;
  logic [LANES-1:0]                     lane_issue_valid;
  logic [LANES-1:0][1:0]                lane_mode;
  logic [LANES-1:0][1:0]                lane_shift;
  logic [LANES-1:0][6:0]                lane_twiddle_index;
  logic [LANES-1:0][LANE_TAG_WIDTH-1:0] lane_tag;
  logic [LANES-1:0]                     lane_out_valid;
  logic [LANES-1:0][1:0]                lane_out_range;
  logic [LANES-1:0][LANE_TAG_WIDTH-1:0] lane_tag_out;
  logic [LANES-1:0][13:0]               lane_a_re;
  logic [LANES-1:0][13:0]               lane_a_im;
  logic [LANES-1:0][13:0]               lane_b_re;
  logic [LANES-1:0][13:0]               lane_b_im;
  logic [LANES-1:0][15:0]               lane_pilot_re;
  logic [LANES-1:0][15:0]               lane_pilot_im;
  logic [LANES-1:0][13:0]               lane_out0_re;
  logic [LANES-1:0][13:0]               lane_out0_im;
  logic [LANES-1:0][13:0]               lane_out1_re;
  logic [LANES-1:0][13:0]               lane_out1_im;
  logic                                 detect_channel;
  logic [5:0]                           exponent_top;
  logic [5:0]                           exponent_bottom;
  logic                                 peak_read_valid;
  logic                                 peak_read_pass;
  logic [6:0]                           peak_read_lag;
  logic [31:0]                          block_time;
  logic                                 block_time_valid;

  logic        recip_write_valid;
  logic [1:0]  recip_write_bank;
  logic [7:0]  recip_write_address;
  logic [31:0] recip_write_data;
  logic        recip_read_valid;
  logic [1:0]  recip_read_bank;
  logic [7:0]  recip_read_address;
  logic [31:0] recip_read_word;
  logic        metric_write_valid;
  logic [1:0]  metric_write_bank;
  logic [7:0]  metric_write_address;
  logic [31:0] metric_write_data;
  logic [31:0] peak_word0;
  logic [31:0] peak_word1;

  logic        peak_start;
  logic        peak_valid;
  logic        peak_pass;
  logic [6:0]  peak_lag;
  logic [14:0] peak_m0_top;
  logic [14:0] peak_m0_bottom;
  logic [14:0] peak_m1_top;
  logic [14:0] peak_m1_bottom;
  logic        peak_done;

  bpd_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .quarter_done       (quarter_done),
    .quarter_done_index (quarter_done_index),
    .quarter_sel        (quarter_sel),
    .quarter_time       (quarter_time),
    .quarter_time_valid (quarter_time_valid),
    .load_start         (load_start),
    .load_en            (load_en),
    .load_old_quarter   (load_old_quarter),
    .load_index         (load_index),
    .load_write_index   (load_write_index),
    .pilot_rd_en        (pilot_rd_en),
    .pilot_rd_bin       (pilot_rd_bin),
    .pilot_rd_stall     (pilot_rd_stall),
    .read_enable        (read_enable),
    .read_bank          (read_bank),
    .read_address       (read_address),
    .pilot_bottom       (pilot_bottom),
    .lane_issue_valid   (lane_issue_valid),
    .lane_mode          (lane_mode),
    .lane_shift         (lane_shift),
    .lane_twiddle_index (lane_twiddle_index),
    .lane_tag           (lane_tag),
    .lane_out_valid     (lane_out_valid),
    .lane_out_range     (lane_out_range),
    .lane_tag_out       (lane_tag_out),
    .detect_channel     (detect_channel),
    .exponent_top       (exponent_top),
    .exponent_bottom    (exponent_bottom),
    .peak_read_valid    (peak_read_valid),
    .peak_read_pass     (peak_read_pass),
    .peak_read_lag      (peak_read_lag),
    .peak_done          (peak_done),
    .block_done         (block_done),
    .block_cycles       (block_cycles),
    .block_skipped      (block_skipped),
    .block_gap          (block_gap),
    .block_time         (block_time),
    .block_time_valid   (block_time_valid),
    .pilot_mixing       (pilot_mixing)
  );

  // Butterfly lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    bpd_lane #(
      .TAG_WIDTH (LANE_TAG_WIDTH)
    ) u_lane (
      .clk           (clk_core),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .issue_valid   (lane_issue_valid[lane]),
      .mode          (lane_mode[lane]),
      .shift         (lane_shift[lane]),
      .twiddle_index (lane_twiddle_index[lane]),
      .a_re          (lane_a_re[lane]),
      .a_im          (lane_a_im[lane]),
      .b_re          (lane_b_re[lane]),
      .b_im          (lane_b_im[lane]),
      .pilot_re      (lane_pilot_re[lane]),
      .pilot_im      (lane_pilot_im[lane]),
      .tag_in        (lane_tag[lane]),
      .out_valid     (lane_out_valid[lane]),
      .out0_re       (lane_out0_re[lane]),
      .out0_im       (lane_out0_im[lane]),
      .out1_re       (lane_out1_re[lane]),
      .out1_im       (lane_out1_im[lane]),
      .out_range     (lane_out_range[lane]),
      .tag_out       (lane_tag_out[lane])
    );
  end

  // Bank crossbar and banks
  bpd_xbar #(
    .LANES (LANES)
  ) u_xbar (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .read_enable          (read_enable),
    .read_bank            (read_bank),
    .read_address         (read_address),
    .pilot_bottom         (pilot_bottom),
    .pilot_rd_valid       (pilot_rd_valid),
    .pilot_rd_word        (pilot_rd_word),
    .load_valid           (load_valid),
    .load_old_word        (load_old_word),
    .load_new_word        (load_new_word),
    .load_write_index     (load_write_index),
    .lane_a_re            (lane_a_re),
    .lane_a_im            (lane_a_im),
    .lane_b_re            (lane_b_re),
    .lane_b_im            (lane_b_im),
    .lane_pilot_re        (lane_pilot_re),
    .lane_pilot_im        (lane_pilot_im),
    .lane_out_valid       (lane_out_valid),
    .lane_out0_re         (lane_out0_re),
    .lane_out0_im         (lane_out0_im),
    .lane_out1_re         (lane_out1_re),
    .lane_out1_im         (lane_out1_im),
    .lane_tag_out         (lane_tag_out),
    .recip_write_valid    (recip_write_valid),
    .recip_write_bank     (recip_write_bank),
    .recip_write_address  (recip_write_address),
    .recip_write_data     (recip_write_data),
    .recip_read_valid     (recip_read_valid),
    .recip_read_bank      (recip_read_bank),
    .recip_read_address   (recip_read_address),
    .recip_read_word      (recip_read_word),
    .metric_write_valid   (metric_write_valid),
    .metric_write_bank    (metric_write_bank),
    .metric_write_address (metric_write_address),
    .metric_write_data    (metric_write_data),
    .peak_word0           (peak_word0),
    .peak_word1           (peak_word1)
  );

  // Detection
  bpd_detect #(
    .LANES (LANES)
  ) u_detect (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .load_start           (load_start),
    .quarter_power0       (quarter_power0),
    .quarter_power1       (quarter_power1),
    .load_valid           (load_valid),
    .load_old_word        (load_old_word),
    .load_new_word        (load_new_word),
    .recip_write_valid    (recip_write_valid),
    .recip_write_bank     (recip_write_bank),
    .recip_write_address  (recip_write_address),
    .recip_write_data     (recip_write_data),
    .lane_out_valid       (lane_out_valid),
    .lane_out0_re         (lane_out0_re),
    .lane_out0_im         (lane_out0_im),
    .lane_tag_out         (lane_tag_out),
    .detect_channel       (detect_channel),
    .exponent_top         (exponent_top),
    .exponent_bottom      (exponent_bottom),
    .recip_read_valid     (recip_read_valid),
    .recip_read_bank      (recip_read_bank),
    .recip_read_address   (recip_read_address),
    .recip_read_word      (recip_read_word),
    .metric_write_valid   (metric_write_valid),
    .metric_write_bank    (metric_write_bank),
    .metric_write_address (metric_write_address),
    .metric_write_data    (metric_write_data),
    .peak_read_valid      (peak_read_valid),
    .peak_read_pass       (peak_read_pass),
    .peak_read_lag        (peak_read_lag),
    .peak_word0           (peak_word0),
    .peak_word1           (peak_word1),
    .peak_start           (peak_start),
    .peak_valid           (peak_valid),
    .peak_pass            (peak_pass),
    .peak_lag             (peak_lag),
    .peak_m0_top          (peak_m0_top),
    .peak_m0_bottom       (peak_m0_bottom),
    .peak_m1_top          (peak_m1_top),
    .peak_m1_bottom       (peak_m1_bottom),
    .peak_done            (peak_done)
  );

  // Peak search
  logic        offer_valid_top;
  logic [15:0] offer_peak_top;
  logic [6:0]  offer_start_top;
  logic [15:0] offer_t2_top;
  logic        offer_picked_top;
  logic [6:0]  offer_pick_lag_top;
  logic        end_open_top;
  logic [6:0]  end_start_top;
  logic        offer_valid_bottom;
  logic [15:0] offer_peak_bottom;
  logic [6:0]  offer_start_bottom;
  logic [15:0] offer_t2_bottom;
  logic        offer_picked_bottom;
  logic [6:0]  offer_pick_lag_bottom;
  logic        end_open_bottom;
  logic [6:0]  end_start_bottom;
  logic        pick_valid;
  logic [6:0]  lag_index;
  logic        lag_above_top;
  logic        lag_above_bottom;
  logic [15:0] lag_sum_top;
  logic [15:0] lag_sum_bottom;
  logic        pass_done;

  bpd_peak u_peak (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .peak_start            (peak_start),
    .block_gap             (block_gap),
    .peak_valid            (peak_valid),
    .peak_pass             (peak_pass),
    .peak_lag              (peak_lag),
    .peak_m0_top           (peak_m0_top),
    .peak_m0_bottom        (peak_m0_bottom),
    .peak_m1_top           (peak_m1_top),
    .peak_m1_bottom        (peak_m1_bottom),
    .peak_done             (peak_done),
    .detect_enable         (detect_enable),
    .threshold             (threshold),
    .fraction              (fraction),
    .echo_gap              (echo_gap),
    .offer_valid_top       (offer_valid_top),
    .offer_peak_top        (offer_peak_top),
    .offer_start_top       (offer_start_top),
    .offer_t2_top          (offer_t2_top),
    .offer_picked_top      (offer_picked_top),
    .offer_pick_lag_top    (offer_pick_lag_top),
    .end_open_top          (end_open_top),
    .end_start_top         (end_start_top),
    .offer_valid_bottom    (offer_valid_bottom),
    .offer_peak_bottom     (offer_peak_bottom),
    .offer_start_bottom    (offer_start_bottom),
    .offer_t2_bottom       (offer_t2_bottom),
    .offer_picked_bottom   (offer_picked_bottom),
    .offer_pick_lag_bottom (offer_pick_lag_bottom),
    .end_open_bottom       (end_open_bottom),
    .end_start_bottom      (end_start_bottom),
    .pick_valid            (pick_valid),
    .lag_index             (lag_index),
    .lag_above_top         (lag_above_top),
    .lag_above_bottom      (lag_above_bottom),
    .lag_sum_top           (lag_sum_top),
    .lag_sum_bottom        (lag_sum_bottom),
    .pass_done             (pass_done)
  );

  // Pairing
  logic        det_valid;
  logic [63:0] det_data;
  logic        pair_busy;

  bpd_pair u_pair (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .peak_start            (peak_start),
    .block_gap             (block_gap),
    .detect_enable         (detect_enable),
    .pair_window           (pair_window),
    .block_time            (block_time),
    .block_time_valid      (block_time_valid),
    .offer_valid_top       (offer_valid_top),
    .offer_peak_top        (offer_peak_top),
    .offer_start_top       (offer_start_top),
    .offer_t2_top          (offer_t2_top),
    .offer_picked_top      (offer_picked_top),
    .offer_pick_lag_top    (offer_pick_lag_top),
    .end_open_top          (end_open_top),
    .end_start_top         (end_start_top),
    .offer_valid_bottom    (offer_valid_bottom),
    .offer_peak_bottom     (offer_peak_bottom),
    .offer_start_bottom    (offer_start_bottom),
    .offer_t2_bottom       (offer_t2_bottom),
    .offer_picked_bottom   (offer_picked_bottom),
    .offer_pick_lag_bottom (offer_pick_lag_bottom),
    .end_open_bottom       (end_open_bottom),
    .end_start_bottom      (end_start_bottom),
    .pick_valid            (pick_valid),
    .lag_index             (lag_index),
    .lag_above_top         (lag_above_top),
    .lag_above_bottom      (lag_above_bottom),
    .lag_sum_top           (lag_sum_top),
    .lag_sum_bottom        (lag_sum_bottom),
    .pass_done             (pass_done),
    .det_valid             (det_valid),
    .det_data              (det_data),
    .pair_busy             (pair_busy)
  );

  // Report stream
  bpd_report u_report (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .det_valid      (det_valid),
    .det_data       (det_data),
    .resp_valid     (resp_valid),
    .resp_data      (resp_data),
    .report_queued  (report_queued),
    .report_dropped (report_dropped),
    .rpt_data       (rpt_data),
    .rpt_valid      (rpt_valid),
    .rpt_ready      (rpt_ready)
  );

endmodule

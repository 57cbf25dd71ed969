// Peak pairing

module bpd_pair (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        peak_start,
  input  logic        block_gap,
  input  logic        detect_enable,
  input  logic [6:0]  pair_window,
  input  logic [31:0] block_time,
  input  logic        block_time_valid,

  input  logic        offer_valid_top,
  input  logic [15:0] offer_peak_top,
  input  logic [6:0]  offer_start_top,
  input  logic [15:0] offer_t2_top,
  input  logic        offer_picked_top,
  input  logic [6:0]  offer_pick_lag_top,
  input  logic        end_open_top,
  input  logic [6:0]  end_start_top,

  input  logic        offer_valid_bottom,
  input  logic [15:0] offer_peak_bottom,
  input  logic [6:0]  offer_start_bottom,
  input  logic [15:0] offer_t2_bottom,
  input  logic        offer_picked_bottom,
  input  logic [6:0]  offer_pick_lag_bottom,
  input  logic        end_open_bottom,
  input  logic [6:0]  end_start_bottom,

  input  logic        pick_valid,
  input  logic [6:0]  lag_index,
  input  logic        lag_above_top,
  input  logic        lag_above_bottom,
  input  logic [15:0] lag_sum_top,
  input  logic [15:0] lag_sum_bottom,
  input  logic        pass_done,

  output logic        det_valid,
  output logic [63:0] det_data,
  output logic        pair_busy
);

  // Activity and clock gate
  logic busy;
  logic decide;
  logic gated_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (peak_start) begin
      busy <= detect_enable;
    end else if (decide) begin
      busy <= 1'b0;
    end
  end

  assign pair_busy = busy;

  // The gate also opens while rst_n is low, so gated registers with a reset see
  // clock edges during reset even when a simulation starts with rst_n already low.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (peak_start || busy || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Sample the window and the block times
  logic [6:0]  window_block;
  logic [31:0] time_current;
  logic        time_current_valid;
  logic [31:0] time_previous;
  logic        time_previous_valid;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_block <= '0;
      time_current <= '0;
      time_current_valid <= 1'b0;
      time_previous <= '0;
      time_previous_valid <= 1'b0;
    end else if (peak_start) begin
      window_block <= pair_window;
      time_current <= block_time;
      time_current_valid <= block_time_valid;
      time_previous <= time_current;
      time_previous_valid <= time_current_valid;
    end
  end

  // Ranked peaks of this block
  logic [3:0]       rank_valid_top;
  logic [3:0][15:0] rank_peak_top;
  logic [3:0]       rank_picked_top;
  logic [3:0]       rank_previous_top;
  logic [3:0][6:0]  rank_pick_lag_top;
  logic [3:0]       rank_valid_bottom;
  logic [3:0][15:0] rank_peak_bottom;
  logic [3:0]       rank_picked_bottom;
  logic [3:0]       rank_previous_bottom;
  logic [3:0][6:0]  rank_pick_lag_bottom;

  bpd_rank u_rank_top (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .clear          (peak_start),
    .offer_valid    (offer_valid_top),
    .offer_peak     (offer_peak_top),
    .offer_start    (offer_start_top),
    .offer_t2       (offer_t2_top),
    .offer_picked   (offer_picked_top),
    .offer_pick_lag (offer_pick_lag_top),
    .pick_valid     (pick_valid),
    .lag_index      (lag_index),
    .lag_above      (lag_above_top),
    .lag_sum        (lag_sum_top),
    .entry_valid    (rank_valid_top),
    .entry_peak     (rank_peak_top),
    .entry_picked   (rank_picked_top),
    .entry_previous (rank_previous_top),
    .entry_pick_lag (rank_pick_lag_top)
  );

  bpd_rank u_rank_bottom (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .clear          (peak_start),
    .offer_valid    (offer_valid_bottom),
    .offer_peak     (offer_peak_bottom),
    .offer_start    (offer_start_bottom),
    .offer_t2       (offer_t2_bottom),
    .offer_picked   (offer_picked_bottom),
    .offer_pick_lag (offer_pick_lag_bottom),
    .pick_valid     (pick_valid),
    .lag_index      (lag_index),
    .lag_above      (lag_above_bottom),
    .lag_sum        (lag_sum_bottom),
    .entry_valid    (rank_valid_bottom),
    .entry_peak     (rank_peak_bottom),
    .entry_picked   (rank_picked_bottom),
    .entry_previous (rank_previous_bottom),
    .entry_pick_lag (rank_pick_lag_bottom)
  );

  // Peaks held from the previous block
  logic [3:0]       held_valid_top;
  logic [3:0][15:0] held_peak_top;
  logic [3:0][6:0]  held_lag_top;
  logic [3:0]       held_valid_bottom;
  logic [3:0][15:0] held_peak_bottom;
  logic [3:0][6:0]  held_lag_bottom;

  // List the candidates, held peaks first, positions counted from the previous block
  logic [7:0]       top_valid;
  logic [7:0][15:0] top_peak;
  logic [7:0][7:0]  top_position;
  logic [7:0]       bottom_valid;
  logic [7:0][15:0] bottom_peak;
  logic [7:0][7:0]  bottom_position;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      top_valid[i] = held_valid_top[i];
      top_peak[i] = held_peak_top[i];
      top_position[i] = {1'b0, held_lag_top[i]};
      top_valid[i+4] = rank_valid_top[i];
      top_peak[i+4] = rank_peak_top[i];
      top_position[i+4] = {!rank_previous_top[i], rank_pick_lag_top[i]};
      bottom_valid[i] = held_valid_bottom[i];
      bottom_peak[i] = held_peak_bottom[i];
      bottom_position[i] = {1'b0, held_lag_bottom[i]};
      bottom_valid[i+4] = rank_valid_bottom[i];
      bottom_peak[i+4] = rank_peak_bottom[i];
      bottom_position[i+4] = {!rank_previous_bottom[i], rank_pick_lag_bottom[i]};
    end
  end

  // Step through the 64 pairs
  logic       search_running;
  logic [5:0] search_index;
  logic       select_valid;
  logic       select_last;
  logic       measure_valid;
  logic       measure_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_running <= 1'b0;
      search_index <= '0;
      select_valid <= 1'b0;
      select_last <= 1'b0;
      measure_valid <= 1'b0;
      measure_last <= 1'b0;
      decide <= 1'b0;
    end else begin
      if (pass_done && busy) begin
        search_running <= 1'b1;
        search_index <= '0;
      end else if (search_running) begin
        search_running <= (search_index != 6'd63);
        search_index <= search_index + 6'd1;
      end
      select_valid <= search_running;
      select_last <= search_running && (search_index == 6'd63);
      measure_valid <= select_valid;
      measure_last <= select_last;
      decide <= measure_last;
    end
  end

  // Select one top and one bottom peak
  logic        select_top_valid;
  logic [15:0] select_top_peak;
  logic [7:0]  select_top_position;
  logic [2:0]  select_top_index;
  logic        select_bottom_valid;
  logic [15:0] select_bottom_peak;
  logic [7:0]  select_bottom_position;
  logic [2:0]  select_bottom_index;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_top_valid <= 1'b0;
      select_top_peak <= '0;
      select_top_position <= '0;
      select_top_index <= '0;
      select_bottom_valid <= 1'b0;
      select_bottom_peak <= '0;
      select_bottom_position <= '0;
      select_bottom_index <= '0;
    end else begin
      select_top_valid <= top_valid[search_index[5:3]];
      select_top_peak <= top_peak[search_index[5:3]];
      select_top_position <= top_position[search_index[5:3]];
      select_top_index <= search_index[5:3];
      select_bottom_valid <= bottom_valid[search_index[2:0]];
      select_bottom_peak <= bottom_peak[search_index[2:0]];
      select_bottom_position <= bottom_position[search_index[2:0]];
      select_bottom_index <= search_index[2:0];
    end
  end

  // Add the metrics and test the distance
  logic        measure_qualifies;
  logic [16:0] measure_sum;
  logic [7:0]  measure_top_position;
  logic [7:0]  measure_bottom_position;
  logic [2:0]  measure_top_index;
  logic [2:0]  measure_bottom_index;
  logic [8:0]  top_reach;
  logic [8:0]  bottom_reach;

  assign top_reach = {1'b0, select_top_position} + {2'b0, window_block};
  assign bottom_reach = {1'b0, select_bottom_position} + {2'b0, window_block};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      measure_qualifies <= 1'b0;
      measure_sum <= '0;
      measure_top_position <= '0;
      measure_bottom_position <= '0;
      measure_top_index <= '0;
      measure_bottom_index <= '0;
    end else begin
      measure_qualifies <= select_top_valid && select_bottom_valid
                           && ({1'b0, select_bottom_position} <= top_reach)
                           && ({1'b0, select_top_position} <= bottom_reach);
      measure_sum <= {1'b0, select_top_peak} + {1'b0, select_bottom_peak};
      measure_top_position <= select_top_position;
      measure_bottom_position <= select_bottom_position;
      measure_top_index <= select_top_index;
      measure_bottom_index <= select_bottom_index;
    end
  end

  // Keep the strongest pair, ties to the earlier top, then the earlier bottom
  logic        best_found;
  logic [16:0] best_sum;
  logic [7:0]  best_top_position;
  logic [7:0]  best_bottom_position;
  logic [2:0]  best_top_index;
  logic [2:0]  best_bottom_index;
  logic        better;

  always_comb begin
    better = measure_valid && measure_qualifies;
    if (best_found) begin
      if (measure_sum != best_sum) begin
        better = better && (measure_sum > best_sum);
      end else if (measure_top_position != best_top_position) begin
        better = better && (measure_top_position < best_top_position);
      end else begin
        better = better && (measure_bottom_position < best_bottom_position);
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_found <= 1'b0;
      best_sum <= '0;
      best_top_position <= '0;
      best_bottom_position <= '0;
      best_top_index <= '0;
      best_bottom_index <= '0;
    end else if (pass_done) begin
      best_found <= 1'b0;
    end else if (better) begin
      best_found <= 1'b1;
      best_sum <= measure_sum;
      best_top_position <= measure_top_position;
      best_bottom_position <= measure_bottom_position;
      best_top_index <= measure_top_index;
      best_bottom_index <= measure_bottom_index;
    end
  end

  // Find the first late lag of each pilot
  // A window of the other pilot that is still open at the block end can have its pick as early as
  // its first lag, so a peak within the pairing window of that lag is late as well.
  logic [7:0] late_top;
  logic [7:0] late_bottom;

  assign late_top = end_open_bottom ? {1'b0, end_start_bottom} : 8'd128;
  assign late_bottom = end_open_top ? {1'b0, end_start_top} : 8'd128;

  // Defer a pair of this block that a partner in the next block could still beat
  // Defer and hold nothing when a skipped block follows, because the next block that runs does not
  // continue these lags.
  logic top_late;
  logic bottom_late;
  logic deferred;
  logic report;

  assign top_late = ({1'b0, best_top_position[6:0]} + {1'b0, window_block}) >= late_top;
  assign bottom_late = ({1'b0, best_bottom_position[6:0]} + {1'b0, window_block}) >= late_bottom;
  assign deferred = best_found && best_top_position[7] && best_bottom_position[7] && (top_late || bottom_late)
                    && !block_gap;
  assign report = best_found && !deferred;

  // Format the report
  logic [7:0]  delay;
  logic [31:0] report_time;
  logic        report_time_valid;

  assign delay = best_bottom_position - best_top_position;
  assign report_time = best_top_position[7] ? time_current : time_previous;
  assign report_time_valid = best_top_position[7] ? time_current_valid : time_previous_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_valid <= 1'b0;
    end else begin
      det_valid <= decide && report;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      det_data <= '0;
    end else if (decide && report) begin
      det_data <= {1'b1, report_time_valid, best_top_position[6:0], delay, best_sum[16:2], report_time};
    end
  end

  // Hold late and deferred peaks of this block, drop the reported ones
  for (genvar i = 0; i < 4; i++) begin : g_held
    logic top_late_entry;
    logic bottom_late_entry;
    logic top_chosen;
    logic bottom_chosen;
    logic top_keep;
    logic bottom_keep;

    assign top_late_entry = (({1'b0, rank_pick_lag_top[i]} + {1'b0, window_block}) >= late_top) && !block_gap;
    assign bottom_late_entry = (({1'b0, rank_pick_lag_bottom[i]} + {1'b0, window_block}) >= late_bottom)
                               && !block_gap;
    assign top_chosen = best_found && (best_top_index == 3'(i + 4));
    assign bottom_chosen = best_found && (best_bottom_index == 3'(i + 4));
    assign top_keep = rank_valid_top[i] && !rank_previous_top[i] && (top_chosen ? deferred : top_late_entry);
    assign bottom_keep = rank_valid_bottom[i] && !rank_previous_bottom[i]
                         && (bottom_chosen ? deferred : bottom_late_entry);

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        held_valid_top[i] <= 1'b0;
        held_peak_top[i] <= '0;
        held_lag_top[i] <= '0;
        held_valid_bottom[i] <= 1'b0;
        held_peak_bottom[i] <= '0;
        held_lag_bottom[i] <= '0;
      end else if (peak_start && !detect_enable) begin
        held_valid_top[i] <= 1'b0;
        held_valid_bottom[i] <= 1'b0;
      end else if (decide) begin
        held_valid_top[i] <= top_keep;
        held_peak_top[i] <= rank_peak_top[i];
        held_lag_top[i] <= rank_pick_lag_top[i];
        held_valid_bottom[i] <= bottom_keep;
        held_peak_bottom[i] <= rank_peak_bottom[i];
        held_lag_bottom[i] <= rank_pick_lag_bottom[i];
      end
    end
  end

  // Check the block order and that every ranked window has its pick
  assert property (@(posedge clk) disable iff (!rst_n) !(peak_start && busy))
    else $error("bpd_pair: peak_start before the pair decision");

  assert property (@(posedge clk) disable iff (!rst_n)
    !(pass_done && busy) || (&(~rank_valid_top | rank_picked_top) && &(~rank_valid_bottom | rank_picked_bottom)))
    else $error("bpd_pair: ranked window without a pick at the end of the second pass");

endmodule

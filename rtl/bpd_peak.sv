// Peak pass front end

module bpd_peak (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        peak_start,
  input  logic        block_gap,
  input  logic        peak_valid,
  input  logic        peak_pass,
  input  logic [6:0]  peak_lag,
  input  logic [14:0] peak_m0_top,
  input  logic [14:0] peak_m0_bottom,
  input  logic [14:0] peak_m1_top,
  input  logic [14:0] peak_m1_bottom,
  input  logic        peak_done,

  input  logic        detect_enable,
  input  logic [14:0] threshold,
  input  logic [7:0]  fraction,
  input  logic [3:0]  echo_gap,

  output logic        offer_valid_top,
  output logic [15:0] offer_peak_top,
  output logic [6:0]  offer_start_top,
  output logic [15:0] offer_t2_top,
  output logic        offer_picked_top,
  output logic [6:0]  offer_pick_lag_top,
  output logic        end_open_top,
  output logic [6:0]  end_start_top,

  output logic        offer_valid_bottom,
  output logic [15:0] offer_peak_bottom,
  output logic [6:0]  offer_start_bottom,
  output logic [15:0] offer_t2_bottom,
  output logic        offer_picked_bottom,
  output logic [6:0]  offer_pick_lag_bottom,
  output logic        end_open_bottom,
  output logic [6:0]  end_start_bottom,

  output logic        pick_valid,
  output logic [6:0]  lag_index,
  output logic        lag_above_top,
  output logic        lag_above_bottom,
  output logic [15:0] lag_sum_top,
  output logic [15:0] lag_sum_bottom,
  output logic        pass_done
);

  // Activity and clock gate
  logic active;
  logic gated_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (peak_start) begin
      active <= detect_enable;
    end else if (pass_done) begin
      active <= 1'b0;
    end
  end

  // The gate also opens while rst_n is low, so gated registers with a reset see
  // clock edges during reset even when a simulation starts with rst_n already low.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (peak_start || active || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Sample the configuration
  logic [14:0] threshold_block;
  logic [7:0]  fraction_block;
  logic [3:0]  echo_gap_block;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_block <= '0;
      fraction_block <= '0;
      echo_gap_block <= '0;
    end else if (peak_start) begin
      threshold_block <= threshold;
      fraction_block <= fraction;
      echo_gap_block <= echo_gap;
    end
  end

  // Register the metric stream
  logic        input_valid;
  logic        input_pass;
  logic        input_done;
  logic [6:0]  input_lag;
  logic [14:0] input_m0_top;
  logic [14:0] input_m0_bottom;
  logic [14:0] input_m1_top;
  logic [14:0] input_m1_bottom;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_done <= 1'b0;
    end else begin
      input_valid <= peak_valid && active;
      input_done <= peak_done && active;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_pass <= 1'b0;
      input_lag <= '0;
      input_m0_top <= '0;
      input_m0_bottom <= '0;
      input_m1_top <= '0;
      input_m1_bottom <= '0;
    end else begin
      input_pass <= peak_pass;
      input_lag <= peak_lag;
      input_m0_top <= peak_m0_top;
      input_m0_bottom <= peak_m0_bottom;
      input_m1_top <= peak_m1_top;
      input_m1_bottom <= peak_m1_bottom;
    end
  end

  // Sum the channels and test the threshold
  logic window_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      pick_valid <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      window_valid <= input_valid && !input_pass;
      pick_valid <= input_valid && input_pass;
      pass_done <= input_done;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_index <= '0;
      lag_above_top <= 1'b0;
      lag_above_bottom <= 1'b0;
      lag_sum_top <= '0;
      lag_sum_bottom <= '0;
    end else begin
      lag_index <= input_lag;
      lag_above_top <= (input_m0_top >= threshold_block) || (input_m1_top >= threshold_block);
      lag_above_bottom <= (input_m0_bottom >= threshold_block) || (input_m1_bottom >= threshold_block);
      lag_sum_top <= {1'b0, input_m0_top} + {1'b0, input_m1_top};
      lag_sum_bottom <= {1'b0, input_m0_bottom} + {1'b0, input_m1_bottom};
    end
  end

  // Windows of each pilot
  bpd_window u_window_top (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .block_start    (peak_start),
    .block_gap      (block_gap),
    .detect_enable  (detect_enable),
    .echo_gap       (echo_gap_block),
    .fraction       (fraction_block),
    .lag_valid      (window_valid),
    .lag            (lag_index),
    .lag_above      (lag_above_top),
    .lag_sum        (lag_sum_top),
    .offer_valid    (offer_valid_top),
    .offer_peak     (offer_peak_top),
    .offer_start    (offer_start_top),
    .offer_t2       (offer_t2_top),
    .offer_picked   (offer_picked_top),
    .offer_pick_lag (offer_pick_lag_top),
    .end_open       (end_open_top),
    .end_start      (end_start_top)
  );

  bpd_window u_window_bottom (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .block_start    (peak_start),
    .block_gap      (block_gap),
    .detect_enable  (detect_enable),
    .echo_gap       (echo_gap_block),
    .fraction       (fraction_block),
    .lag_valid      (window_valid),
    .lag            (lag_index),
    .lag_above      (lag_above_bottom),
    .lag_sum        (lag_sum_bottom),
    .offer_valid    (offer_valid_bottom),
    .offer_peak     (offer_peak_bottom),
    .offer_start    (offer_start_bottom),
    .offer_t2       (offer_t2_bottom),
    .offer_picked   (offer_picked_bottom),
    .offer_pick_lag (offer_pick_lag_bottom),
    .end_open       (end_open_bottom),
    .end_start      (end_start_bottom)
  );

  // Check that blocks do not overlap
  assert property (@(posedge clk) disable iff (!rst_n) !(peak_start && active))
    else $error("bpd_peak: peak_start during a peak pass");

endmodule

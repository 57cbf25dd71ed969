// Detection datapath

module bpd_detect
  import bpd_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // Window power
  input  logic                                 load_start,
  input  logic [30:0]                          quarter_power0,
  input  logic [30:0]                          quarter_power1,
  input  logic                                 load_valid,
  input  logic [47:0]                          load_old_word,
  input  logic [47:0]                          load_new_word,
  output logic                                 recip_write_valid,
  output logic [1:0]                           recip_write_bank,
  output logic [7:0]                           recip_write_address,
  output logic [31:0]                          recip_write_data,

  // Last inverse stage results
  input  logic [LANES-1:0]                     lane_out_valid,
  input  logic [LANES-1:0][13:0]               lane_out0_re,
  input  logic [LANES-1:0][13:0]               lane_out0_im,
  input  logic [LANES-1:0][LANE_TAG_WIDTH-1:0] lane_tag_out,
  input  logic                                 detect_channel,
  input  logic [5:0]                           exponent_top,
  input  logic [5:0]                           exponent_bottom,

  // Metric store
  output logic                                 recip_read_valid,
  output logic [1:0]                           recip_read_bank,
  output logic [7:0]                           recip_read_address,
  input  logic [31:0]                          recip_read_word,
  output logic                                 metric_write_valid,
  output logic [1:0]                           metric_write_bank,
  output logic [7:0]                           metric_write_address,
  output logic [31:0]                          metric_write_data,

  // Peak pass
  input  logic                                 peak_read_valid,
  input  logic                                 peak_read_pass,
  input  logic [6:0]                           peak_read_lag,
  input  logic [31:0]                          peak_word0,
  input  logic [31:0]                          peak_word1,
  output logic                                 peak_start,
  output logic                                 peak_valid,
  output logic                                 peak_pass,
  output logic [6:0]                           peak_lag,
  output logic [14:0]                          peak_m0_top,
  output logic [14:0]                          peak_m0_bottom,
  output logic [14:0]                          peak_m1_top,
  output logic [14:0]                          peak_m1_bottom,
  output logic                                 peak_done
);

  localparam int DELAY = XBAR_READ_LATENCY;
  localparam int ACTIVE_CYCLES = RECIP_LATENCY + METRIC_LATENCY + 12;
  localparam int ACTIVE_WIDTH = $clog2(ACTIVE_CYCLES + 1);

  // Clock gate of the datapath registers
  logic                    gated_clk;
  logic                    result_in;
  logic                    activity;
  logic [ACTIVE_WIDTH-1:0] active_count;
  logic                    gate_enable;

  // Window power
  logic                    sample_valid;
  logic [7:0][11:0]        sample;
  logic                    square_valid;
  logic [7:0][22:0]        square;
  logic                    delta_valid;
  logic [1:0]              recip_valid;
  logic [1:0][15:0]        recip_word;
  logic [6:0]              recip_lag;

  // Lag pipeline of the last stage
  logic                    pair_valid;
  logic [6:0]              pair_lag;
  logic [13:0]             top_re;
  logic [13:0]             top_im;
  logic [13:0]             bottom_re;
  logic [13:0]             bottom_im;
  logic [DELAY:1]          lag_valid;
  logic [DELAY:1][6:0]     lag_index;
  logic [DELAY:1][55:0]    lag_data;
  logic [15:0]             channel_recip;
  logic [1:0]              metric_valid;
  logic [1:0][14:0]        metric;
  logic [6:0]              metric_lag;
  logic                    write_valid;
  logic [6:0]              write_lag;
  logic [29:0]             write_metrics;

  // Peak pass
  logic                    pass_valid;
  logic                    pass_second;
  logic [6:0]              pass_lag;
  logic [31:0]             pass_word0;
  logic [31:0]             pass_word1;

  function automatic logic [11:0] magnitude_of(input logic [11:0] value);
    return value[11] ? 12'(-value) : value;
  endfunction

  // Square of a magnitude, each cross product taken once. Bit 11 is set only for 2048.
  function automatic logic [22:0] square_of(input logic [11:0] magnitude);
    logic [21:0] sum;
    sum = '0;
    for (int i = 0; i < 11; i++) begin
      sum = sum + (22'(magnitude[i]) << (2 * i));
      for (int j = i + 1; j < 11; j++) begin
        sum = sum + (22'(magnitude[i] & magnitude[j]) << (i + j + 1));
      end
    end
    return magnitude[11] ? 23'h400000 : {1'b0, sum};
  endfunction

  // Keep the clock running while any datapath stage holds work
  always_comb begin
    result_in = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      lane_tag_t tag;
      tag = lane_tag_t'(lane_tag_out[l]);
      result_in = result_in | (lane_out_valid[l] & tag.result);
    end
  end

  assign activity = load_start | load_valid | result_in | peak_read_valid;
  assign gate_enable = activity | (active_count != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_count <= '0;
    end else if (activity) begin
      active_count <= ACTIVE_WIDTH'(ACTIVE_CYCLES);
    end else if (active_count != '0) begin
      active_count <= active_count - 1'b1;
    end
  end

  // The gate also opens while rst_n is low, so gated registers with a reset see
  // clock edges during reset even when a simulation starts with rst_n already low.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Follow the load through the power pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      square_valid <= 1'b0;
      delta_valid <= 1'b0;
    end else begin
      sample_valid <= load_valid;
      square_valid <= sample_valid;
      delta_valid <= square_valid;
    end
  end

  // Capture the magnitudes of the load samples n and n+128
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
    end else begin
      if (load_valid) begin
        for (int k = 0; k < 4; k++) begin
          sample[k+4] <= magnitude_of(load_old_word[12*k +: 12]);
          sample[k] <= magnitude_of(load_new_word[12*k +: 12]);
        end
      end
    end
  end

  // Square every part
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      square <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        square[k] <= square_of(sample[k]);
      end
    end
  end

  // Power of each channel
  for (genvar c = 0; c < 2; c++) begin : g_channel
    logic [24:0] delta;
    logic [15:0] power_low;
    logic [14:0] power_high;
    logic        power_carry;
    logic [30:0] power;

    // Step the power: new sample in, old sample out
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        delta <= 25'd0;
      end else begin
        delta <= {2'b00, square[3-2*c]} + {2'b00, square[2-2*c]} - {2'b00, square[7-2*c]} - {2'b00, square[6-2*c]};
      end
    end

    // Window power P(n) = {high + carry, low}, stepped to P(n+1) as it is presented to the reciprocal unit.
    // The carry out of the low half is added one step later, so no add is wider than 17 bits.
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        power_low <= 16'd0;
        power_high <= 15'd0;
        power_carry <= 1'b0;
      end else if (load_start) begin
        power_low <= (c == 0) ? quarter_power0[15:0] : quarter_power1[15:0];
        power_high <= (c == 0) ? quarter_power0[30:16] : quarter_power1[30:16];
        power_carry <= 1'b0;
      end else if (delta_valid) begin
        {power_carry, power_low} <= {1'b0, power_low} + {1'b0, delta[15:0]};
        power_high <= power_high + 15'($signed(delta[24:16])) + 15'(power_carry);
      end
    end

    assign power = {power_high + 15'(power_carry), power_low};

    bpd_recip u_recip (
      .clk       (gated_clk),
      .rst_n     (rst_n),
      .in_valid  (delta_valid),
      .power     (power),
      .out_valid (recip_valid[c]),
      .word      (recip_word[c])
    );
  end

  // Write the reciprocal words of both channels into M[d]
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recip_lag <= 7'd0;
      recip_write_valid <= 1'b0;
      recip_write_bank <= 2'd0;
      recip_write_address <= 8'd0;
      recip_write_data <= 32'd0;
    end else begin
      recip_write_valid <= recip_valid[0];
      if (load_start) begin
        recip_lag <= 7'd0;
      end else if (recip_valid[0]) begin
        recip_lag <= recip_lag + 7'd1;
        recip_write_bank <= bank_of(REGION_M, {1'b0, recip_lag}, 1'b0);
        recip_write_address <= bank_address(REGION_M, {1'b0, recip_lag});
        recip_write_data <= {recip_word[1], recip_word[0]};
      end
    end
  end

  // Pair the top and bottom results of each lag
  if (LANES == 1) begin : g_pair_serial
    lane_tag_t tag;
    assign tag = lane_tag_t'(lane_tag_out[0]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_valid <= 1'b0;
        pair_lag <= 7'd0;
      end else begin
        pair_valid <= lane_out_valid[0] && tag.result && tag.bottom;
        if (lane_out_valid[0] && tag.result && tag.bottom) begin
          pair_lag <= tag.lag;
        end
      end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        top_re <= '0;
        top_im <= '0;
        bottom_re <= '0;
        bottom_im <= '0;
      end else if (lane_out_valid[0] && tag.result) begin
        if (tag.bottom) begin
          bottom_re <= lane_out0_re[0];
          bottom_im <= lane_out0_im[0];
        end else begin
          top_re <= lane_out0_re[0];
          top_im <= lane_out0_im[0];
        end
      end
    end
  end else begin : g_pair_parallel
    lane_tag_t tag;
    assign tag = lane_tag_t'(lane_tag_out[0]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_valid <= 1'b0;
        pair_lag <= 7'd0;
      end else begin
        pair_valid <= lane_out_valid[0] && tag.result;
        if (lane_out_valid[0] && tag.result) begin
          pair_lag <= tag.lag;
        end
      end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        top_re <= '0;
        top_im <= '0;
        bottom_re <= '0;
        bottom_im <= '0;
      end else if (lane_out_valid[0] && tag.result) begin
        top_re <= lane_out0_re[0];
        top_im <= lane_out0_im[0];
        bottom_re <= lane_out0_re[1];
        bottom_im <= lane_out0_im[1];
      end
    end

    lane_tag_t bottom_tag;
    assign bottom_tag = lane_tag_t'(lane_tag_out[1]);

    assert property (@(posedge clk) disable iff (!rst_n)
                     !(lane_out_valid[0] && tag.result)
                     || (lane_out_valid[1] && bottom_tag.result && bottom_tag.bottom && bottom_tag.lag == tag.lag))
      else $error("last stage results of the two lanes are not aligned");
  end

  // Read the reciprocal word of the lag
  assign recip_read_valid = pair_valid;
  assign recip_read_bank = bank_of(REGION_M, {1'b0, pair_lag}, 1'b0);
  assign recip_read_address = bank_address(REGION_M, {1'b0, pair_lag});

  // Carry the results while the reciprocal word is read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_valid <= '0;
      lag_index <= '0;
    end else begin
      lag_valid[1] <= pair_valid;
      lag_index[1] <= pair_lag;
      for (int p = 2; p <= DELAY; p++) begin
        lag_valid[p] <= lag_valid[p-1];
        lag_index[p] <= lag_index[p-1];
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_data <= '0;
    end else begin
      lag_data[1] <= {top_re, top_im, bottom_re, bottom_im};
      for (int p = 2; p <= DELAY; p++) begin
        lag_data[p] <= lag_data[p-1];
      end
    end
  end

  // Channel metrics of both pilots
  assign channel_recip = detect_channel ? recip_read_word[31:16] : recip_read_word[15:0];

  bpd_metric u_metric_top (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .in_valid  (lag_valid[DELAY]),
    .re        (lag_data[DELAY][55:42]),
    .im        (lag_data[DELAY][41:28]),
    .recip     (channel_recip),
    .exponent  (exponent_top),
    .out_valid (metric_valid[0]),
    .metric    (metric[0])
  );

  bpd_metric u_metric_bottom (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .in_valid  (lag_valid[DELAY]),
    .re        (lag_data[DELAY][27:14]),
    .im        (lag_data[DELAY][13:0]),
    .recip     (channel_recip),
    .exponent  (exponent_bottom),
    .out_valid (metric_valid[1]),
    .metric    (metric[1])
  );

  // Lag of each metric, delayed with the metric units
  logic [METRIC_LATENCY:1][6:0] metric_lag_delay;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_lag_delay <= '0;
    end else begin
      metric_lag_delay[1] <= lag_index[DELAY];
      for (int p = 2; p <= METRIC_LATENCY; p++) begin
        metric_lag_delay[p] <= metric_lag_delay[p-1];
      end
    end
  end

  assign metric_lag = metric_lag_delay[METRIC_LATENCY];

  // Pad to an odd read-to-write distance, so the read of lag d and the write of lag e never share a bank
  if (METRIC_PAD == 1) begin : g_pad
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_valid <= 1'b0;
      end else begin
        write_valid <= metric_valid[0];
      end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        write_lag <= 7'd0;
        write_metrics <= '0;
      end else begin
        write_lag <= metric_lag;
        write_metrics <= {metric[1], metric[0]};
      end
    end
  end else begin : g_no_pad
    assign write_valid = metric_valid[0];
    assign write_lag = metric_lag;
    assign write_metrics = {metric[1], metric[0]};
  end

  // Write channel 0 metrics to M[128+e] and channel 1 metrics to C0[e]
  logic [6:0] written_lag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_write_valid <= 1'b0;
      metric_write_bank <= 2'd0;
      metric_write_address <= 8'd0;
      metric_write_data <= 32'd0;
      written_lag <= 7'd0;
    end else begin
      metric_write_valid <= write_valid;
      if (write_valid) begin
        written_lag <= write_lag;
        metric_write_data <= {1'b0, write_metrics[29:15], 1'b0, write_metrics[14:0]};
        if (detect_channel) begin
          metric_write_bank <= bank_of(REGION_C0, {1'b0, write_lag}, 1'b0);
          metric_write_address <= bank_address(REGION_C0, {1'b0, write_lag});
        end else begin
          metric_write_bank <= bank_of(REGION_M, {1'b1, write_lag}, 1'b0);
          metric_write_address <= bank_address(REGION_M, {1'b1, write_lag});
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) DETECT_READ_TO_WRITE % 2 == 1)
    else $error("detection read-to-write distance %0d is even", DETECT_READ_TO_WRITE);

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(recip_read_valid && metric_write_valid) || pair_lag[0] != written_lag[0])
    else $error("reciprocal read of lag %0d meets metric write of lag %0d", pair_lag, written_lag);

  // Forward both metric words of each lag to the peak search
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_start <= 1'b0;
      pass_valid <= 1'b0;
      pass_second <= 1'b0;
      pass_lag <= 7'd0;
      peak_valid <= 1'b0;
      peak_pass <= 1'b0;
      peak_lag <= 7'd0;
      peak_done <= 1'b0;
    end else begin
      peak_start <= peak_read_valid && !peak_read_pass && peak_read_lag == 7'd0;
      pass_valid <= peak_read_valid;
      pass_second <= peak_read_pass;
      pass_lag <= peak_read_lag;
      peak_valid <= pass_valid;
      peak_pass <= pass_second;
      peak_lag <= pass_lag;
      peak_done <= peak_valid && peak_pass && peak_lag == 7'd127;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_word0 <= 32'd0;
      pass_word1 <= 32'd0;
      peak_m0_top <= 15'd0;
      peak_m0_bottom <= 15'd0;
      peak_m1_top <= 15'd0;
      peak_m1_bottom <= 15'd0;
    end else begin
      pass_word0 <= peak_word0;
      pass_word1 <= peak_word1;
      peak_m0_top <= pass_word0[14:0];
      peak_m0_bottom <= pass_word0[30:16];
      peak_m1_top <= pass_word1[14:0];
      peak_m1_bottom <= pass_word1[30:16];
    end
  end

endmodule

// Search window of one pilot

module bpd_window (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        block_start,
  input  logic        block_gap,
  input  logic        detect_enable,
  input  logic [3:0]  echo_gap,
  input  logic [7:0]  fraction,

  input  logic        lag_valid,
  input  logic [6:0]  lag,
  input  logic        lag_above,
  input  logic [15:0] lag_sum,

  output logic        offer_valid,
  output logic [15:0] offer_peak,
  output logic [6:0]  offer_start,
  output logic [15:0] offer_t2,
  output logic        offer_picked,
  output logic [6:0]  offer_pick_lag,

  output logic        end_open,
  output logic [6:0]  end_start
);

  localparam int RECORDS = 8;

  // Open window
  logic        window_open;
  logic        window_carried;
  logic        window_recording;
  logic [6:0]  window_start;
  logic [6:0]  window_length;
  logic [3:0]  window_gap;
  logic [15:0] window_peak;

  // Rising prefix maxima
  logic [3:0]  record_count;
  logic [15:0] record_sum [RECORDS];
  logic [6:0]  record_lag [RECORDS];

  logic        opening;
  logic        continuing;
  logic        rising;
  logic        closing;
  logic        record_write;
  logic [2:0]  record_index;
  logic [15:0] peak_next;

  // Decide the step of this lag
  always_comb begin
    opening = lag_valid && !window_open && lag_above;
    continuing = lag_valid && window_open;
    rising = lag_above && (lag_sum > window_peak);
    closing = continuing && ((window_length == 7'd63) || (!lag_above && (window_gap >= echo_gap)));
    peak_next = (opening || (continuing && rising)) ? lag_sum : window_peak;
  end

  // Keep maxima only for windows that open at lag 65 or later, the only ones that can reach the
  // block end. A carried window closes by lag 62, so its maxima are read before any window of
  // the new block can overwrite them.
  always_comb begin
    record_write = (opening && (lag > 7'd64)) || (continuing && rising && window_recording);
    if (opening) begin
      record_index = 3'd0;
    end else if (record_count[3]) begin
      record_index = 3'd7;
    end else begin
      record_index = record_count[2:0];
    end
  end

  // Track the window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      window_carried <= 1'b0;
      window_recording <= 1'b0;
      window_start <= '0;
      window_length <= '0;
      window_gap <= '0;
      window_peak <= '0;
    end else if (block_start) begin
      window_open <= window_open && detect_enable && !block_gap;
      window_carried <= window_open && detect_enable && !block_gap;
      window_recording <= 1'b0;
      window_start <= '0;
    end else if (opening) begin
      window_open <= 1'b1;
      window_carried <= 1'b0;
      window_recording <= (lag > 7'd64);
      window_start <= lag;
      window_length <= 7'd1;
      window_gap <= '0;
      window_peak <= peak_next;
    end else if (continuing) begin
      window_open <= !closing;
      window_length <= window_length + 7'd1;
      window_gap <= lag_above ? 4'd0 : window_gap + 4'd1;
      window_peak <= peak_next;
    end
  end

  // Report a window open at the block end
  // These hold from the last lag of the first pass to the next block start, which the pair decision
  // precedes.
  assign end_open = window_open;
  assign end_start = window_start;

  // Record the maxima
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_count <= '0;
    end else if (record_write) begin
      if (opening) begin
        record_count <= 4'd1;
      end else if (!record_count[3]) begin
        record_count <= record_count + 4'd1;
      end
    end
  end

  for (genvar i = 0; i < RECORDS; i++) begin : g_record
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        record_sum[i] <= '0;
        record_lag[i] <= '0;
      end else if (record_write && (record_index == i)) begin
        record_sum[i] <= lag_sum;
        record_lag[i] <= lag;
      end
    end
  end

  // Closed window
  logic        close_valid;
  logic        close_carried;
  logic [15:0] close_peak;
  logic [6:0]  close_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
      close_carried <= 1'b0;
      close_peak <= '0;
      close_start <= '0;
    end else begin
      close_valid <= closing;
      if (closing) begin
        close_carried <= window_carried;
        close_peak <= peak_next;
        close_start <= window_start;
      end
    end
  end

  // Multiply the peak by the fraction, partial products
  logic        product_valid;
  logic        product_carried;
  logic [15:0] product_peak;
  logic [6:0]  product_start;
  logic [19:0] product_low;
  logic [19:0] product_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_carried <= 1'b0;
      product_peak <= '0;
      product_start <= '0;
      product_low <= '0;
      product_high <= '0;
    end else begin
      product_valid <= close_valid;
      if (close_valid) begin
        product_carried <= close_carried;
        product_peak <= close_peak;
        product_start <= close_start;
        product_low <= close_peak * fraction[3:0];
        product_high <= close_peak * fraction[7:4];
      end
    end
  end

  // Sum the partial products
  logic        threshold_valid;
  logic        threshold_carried;
  logic [15:0] threshold_peak;
  logic [6:0]  threshold_start;
  logic [15:0] threshold_t2;
  logic [23:0] product;

  assign product = {4'd0, product_low} + {product_high, 4'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_valid <= 1'b0;
      threshold_carried <= 1'b0;
      threshold_peak <= '0;
      threshold_start <= '0;
      threshold_t2 <= '0;
    end else begin
      threshold_valid <= product_valid;
      if (product_valid) begin
        threshold_carried <= product_carried;
        threshold_peak <= product_peak;
        threshold_start <= product_start;
        threshold_t2 <= product[23:8];
      end
    end
  end

  // Pick a carried window from its maxima
  logic [RECORDS-1:0] record_hit;
  logic               carried_picked;
  logic [6:0]         carried_pick_lag;

  always_comb begin
    for (int i = 0; i < RECORDS; i++) begin
      record_hit[i] = threshold_carried && (i < record_count) && (record_sum[i] >= threshold_t2);
    end
    carried_picked = |record_hit;
    carried_pick_lag = '0;
    for (int i = RECORDS - 1; i >= 0; i--) begin
      if (record_hit[i]) begin
        carried_pick_lag = record_lag[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      offer_peak <= '0;
      offer_start <= '0;
      offer_t2 <= '0;
      offer_picked <= 1'b0;
      offer_pick_lag <= '0;
    end else begin
      offer_valid <= threshold_valid;
      if (threshold_valid) begin
        offer_peak <= threshold_peak;
        offer_start <= threshold_start;
        offer_t2 <= threshold_t2;
        offer_picked <= carried_picked;
        offer_pick_lag <= carried_picked ? carried_pick_lag : threshold_start;
      end
    end
  end

  // Carried maxima must not change before they are read
  assert property (@(posedge clk) disable iff (!rst_n)
    !(((close_valid && close_carried) || (product_valid && product_carried)) && record_write))
    else $error("bpd_window: maxima of a carried window overwritten before its pick");

endmodule

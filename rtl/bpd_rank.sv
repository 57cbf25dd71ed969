// Ranked peaks of one pilot

module bpd_rank (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             clear,

  input  logic             offer_valid,
  input  logic [15:0]      offer_peak,
  input  logic [6:0]       offer_start,
  input  logic [15:0]      offer_t2,
  input  logic             offer_picked,
  input  logic [6:0]       offer_pick_lag,

  input  logic             pick_valid,
  input  logic [6:0]       lag_index,
  input  logic             lag_above,
  input  logic [15:0]      lag_sum,

  output logic [3:0]       entry_valid,
  output logic [3:0][15:0] entry_peak,
  output logic [3:0]       entry_picked,
  output logic [3:0]       entry_previous,
  output logic [3:0][6:0]  entry_pick_lag
);

  localparam int ENTRIES = 4;

  logic [3:0][6:0]  entry_start;
  logic [3:0][15:0] entry_t2;

  // Compare the offer with every entry
  logic        insert_valid;
  logic [3:0]  insert_keep;
  logic [15:0] insert_peak;
  logic [6:0]  insert_start;
  logic [15:0] insert_t2;
  logic        insert_picked;
  logic [6:0]  insert_pick_lag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      insert_valid <= 1'b0;
      insert_keep <= '0;
      insert_peak <= '0;
      insert_start <= '0;
      insert_t2 <= '0;
      insert_picked <= 1'b0;
      insert_pick_lag <= '0;
    end else begin
      insert_valid <= offer_valid && !clear;
      if (offer_valid) begin
        for (int i = 0; i < ENTRIES; i++) begin
          insert_keep[i] <= entry_valid[i] && (entry_peak[i] >= offer_peak);
        end
        insert_peak <= offer_peak;
        insert_start <= offer_start;
        insert_t2 <= offer_t2;
        insert_picked <= offer_picked;
        insert_pick_lag <= offer_pick_lag;
      end
    end
  end

  // Find the picks of this lag
  logic [3:0]       hit;
  logic [3:0]       picked_next;
  logic [3:0][6:0]  pick_lag_next;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      hit[i] = pick_valid && lag_above && entry_valid[i] && !entry_picked[i]
               && (lag_index >= entry_start[i]) && (lag_sum >= entry_t2[i]);
      picked_next[i] = entry_picked[i] || hit[i];
      pick_lag_next[i] = hit[i] ? lag_index : entry_pick_lag[i];
    end
  end

  // Shift the weaker entries down and place the offer
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    localparam int ABOVE = (i == 0) ? 0 : i - 1;
    logic take_offer;
    logic take_above;

    if (i == 0) begin : g_first
      assign take_offer = insert_valid && !insert_keep[0];
      assign take_above = 1'b0;
    end else begin : g_rest
      assign take_offer = insert_valid && !insert_keep[i] && insert_keep[ABOVE];
      assign take_above = insert_valid && !insert_keep[ABOVE];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[i] <= 1'b0;
        entry_peak[i] <= '0;
        entry_start[i] <= '0;
        entry_t2[i] <= '0;
        entry_picked[i] <= 1'b0;
        entry_previous[i] <= 1'b0;
        entry_pick_lag[i] <= '0;
      end else if (clear) begin
        entry_valid[i] <= 1'b0;
      end else if (take_offer) begin
        entry_valid[i] <= 1'b1;
        entry_peak[i] <= insert_peak;
        entry_start[i] <= insert_start;
        entry_t2[i] <= insert_t2;
        entry_picked[i] <= insert_picked;
        entry_previous[i] <= insert_picked;
        entry_pick_lag[i] <= insert_pick_lag;
      end else if (take_above) begin
        entry_valid[i] <= entry_valid[ABOVE];
        entry_peak[i] <= entry_peak[ABOVE];
        entry_start[i] <= entry_start[ABOVE];
        entry_t2[i] <= entry_t2[ABOVE];
        entry_picked[i] <= picked_next[ABOVE];
        entry_previous[i] <= entry_previous[ABOVE];
        entry_pick_lag[i] <= pick_lag_next[ABOVE];
      end else begin
        entry_picked[i] <= picked_next[i];
        entry_pick_lag[i] <= pick_lag_next[i];
      end
    end
  end

  // Windows of one pilot close at least two lags apart, so the shift of one offer is done before
  // the next offer is compared and no bypass is needed
  assert property (@(posedge clk) disable iff (!rst_n) !(offer_valid && insert_valid))
    else $error("bpd_rank: offers on consecutive cycles");

endmodule

// Station time

module bpd_time (
  input  logic        clk_tref,
  input  logic        tref_rst_n,
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        rst_tref_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  output logic [31:0] station_time,
  output logic        station_time_valid
);

  // Count the reference in binary and in Gray code
  logic [31:0] count;
  logic [31:0] count_next;
  logic [31:0] gray_count;

  assign count_next = count + 32'd1;

  always_ff @(posedge clk_tref or negedge tref_rst_n) begin
    if (!tref_rst_n) begin
      count      <= '0;
      gray_count <= '0;
    end else begin
      count      <= count_next;
      gray_count <= count_next ^ (count_next >> 1);
    end
  end

  // Cross into clk_core
  logic [31:0] gray_sync;

  sync_2ff #(
    .WIDTH (32)
  ) u_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (gray_count),
    .q     (gray_sync)
  );

  // Decode the Gray count
  logic [31:0] decoded;

  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      decoded[bit_index] = ^(gray_sync >> bit_index);
    end
  end

  // Watch the reference reset from the core side
  logic tref_running;

  reset_sync u_tref_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_tref_n),
    .scan_mode (scan_mode),
    .rst_n_out (tref_running)
  );

  // Register the reset view at core edges
  logic tref_running_core;

  always_ff @(posedge clk_core) begin
    tref_running_core <= tref_running;
  end

  // Count core edges since the reference reset was last seen
  logic [1:0] quiet_edges;
  logic       time_ready;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      quiet_edges <= '0;
    end else if (!tref_running) begin
      quiet_edges <= '0;
    end else if (quiet_edges != 2'd3) begin
      quiet_edges <= quiet_edges + 2'd1;
    end
  end

  // The counter clears as soon as rst_tref_n falls, and the first synchronizer
  // stage can take a mix of old and cleared bits at the next core edge, which a
  // load at the third edge would take. The registered view changes only at core
  // edges and reads low from the second edge after the fall at the latest, so a
  // load takes a count sampled before the fall or none. The quiet count keeps a
  // count sampled in reset from being taken after the release.
  logic time_update;

  assign time_update = tref_running_core & quiet_edges[1];

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      station_time <= '0;
      time_ready   <= 1'b0;
    end else begin
      if (time_update) begin
        station_time <= decoded;
      end
      time_ready <= tref_running & (quiet_edges == 2'd3);
    end
  end

  assign station_time_valid = time_ready & tref_running;

endmodule

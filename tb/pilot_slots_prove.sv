// Pilot write slot proof

module pilot_slots_prove (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wr_valid,
  input  logic [7:0]  wr_bin,
  input  logic [63:0] wr_word,
  input  logic        read_request,
  input  logic [7:0]  read_bin
);

  logic        wr_active;
  logic        rd_en;
  logic        rd_stall;
  logic        rd_valid;
  logic [63:0] rd_word;
  logic        waiting;

  // Issue reads as the sequencer does
  assign rd_en   = read_request && !rd_stall;
  assign waiting = read_request && rd_stall;

  bpd_pilot u_pilot (
    .clk       (clk),
    .rst_n     (rst_n),
    .wr_valid  (wr_valid),
    .wr_bin    (wr_bin),
    .wr_word   (wr_word),
    .wr_active (wr_active),
    .rd_en     (rd_en),
    .rd_bin    (read_bin),
    .rd_stall  (rd_stall),
    .rd_valid  (rd_valid),
    .rd_word   (rd_word)
  );

  // Record the previous edge
  logic [1:0] edges = 2'd0;
  logic       last_rst_n;
  logic       last_wr_valid;
  logic [1:0] last_wr_ram;
  logic       last_rd_en;
  logic [7:0] last_read_bin;
  logic       last_waiting;

  always_ff @(posedge clk) begin
    if (edges != 2'd2) begin
      edges <= edges + 2'd1;
    end
    last_rst_n    <= rst_n;
    last_wr_valid <= wr_valid;
    last_wr_ram   <= wr_bin[7:6];
    last_rd_en    <= rd_en;
    last_read_bin <= read_bin;
    last_waiting  <= waiting;
  end

  // Constrain the streams
  always_comb begin
    if (edges != 2'd0) begin
      // Keep requests for one SRAM off consecutive edges
      assume (!(last_wr_valid && wr_valid && last_wr_ram == wr_bin[7:6]));

      // Clear both requests at an edge in reset
      if (!last_rst_n) begin
        assume (!wr_valid);
        assume (!read_request);
      end

      // Hold a waiting read
      // The sequencer keeps the bin through a reset too, since that register
      // has none, while its request clears.
      if (last_waiting) begin
        assume (read_bin == last_read_bin);
        if (last_rst_n) begin
          assume (read_request);
        end
      end
    end
  end

  // Check the write slots
  // Start at the second edge, because the deferred write registers have no
  // reset. A deferred write held at the first edge may come from power-up, while
  // one held later always comes from a request that the rule covers.
  always_comb begin
    if (edges == 2'd2) begin
      // Wait only after a read of the same SRAM
      assert (!waiting || (last_rd_en && last_read_bin[7:6] == read_bin[7:6]));

      // Never wait twice in a row
      assert (!(waiting && last_waiting));
    end
  end

  // Cover a wait and dense traffic
  always_comb begin
    if (edges == 2'd2) begin
      cover (waiting);
      cover (waiting && wr_valid);
      cover (last_wr_valid && wr_valid && last_rd_en && rd_en);
    end
  end

endmodule

// Input ring

module bpd_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wr_valid,
  input  logic [8:0]  wr_index,
  input  logic [47:0] wr_word,
  output logic        wr_ready,
  input  logic        load_en,
  input  logic [1:0]  load_old_quarter,
  input  logic [6:0]  load_index,
  output logic        load_valid,
  output logic [47:0] load_old_word,
  output logic [47:0] load_new_word
);

  // Hold sample writes during a load
  logic       write_taken;
  logic [1:0] load_new_quarter;

  assign wr_ready         = ~load_en;
  assign write_taken      = wr_valid & ~load_en;
  assign load_new_quarter = load_old_quarter + 2'd1;

  // Place quarter q in SRAM q[0] at word {q[1], n[6:0]}
  logic [47:0] ram_rdata [2];
  logic [47:0] read_data [2];

  for (genvar ram = 0; ram < 2; ram++) begin : g_ring
    logic       ram_write;
    logic       ram_en;
    logic [7:0] load_address;
    logic [7:0] ram_address;

    assign ram_write    = write_taken & (wr_index[7] == ram[0]);
    assign ram_en       = load_en | ram_write;
    assign load_address = (load_old_quarter[0] == ram[0]) ? {load_old_quarter[1], load_index}
                                                          : {load_new_quarter[1], load_index};
    assign ram_address  = load_en ? load_address : {wr_index[8], wr_index[6:0]};

    sram_ring u_ram (
      .clk   (clk),
      .en    (ram_en),
      .write (ram_write),
      .addr  (ram_address),
      .wdata (wr_word),
      .rdata (ram_rdata[ram])
    );

    // Register the SRAM output at its pins
    // The data is used only with load_valid, so it has no reset.
    always_ff @(posedge clk) begin
      read_data[ram] <= ram_rdata[ram];
    end
  end

  // Align load_valid and the old quarter's side with the data
  logic load_pending;
  logic old_side_pending;
  logic old_side;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pending     <= 1'b0;
      load_valid       <= 1'b0;
      old_side_pending <= 1'b0;
      old_side         <= 1'b0;
    end else begin
      load_pending     <= load_en;
      load_valid       <= load_pending;
      old_side_pending <= load_old_quarter[0];
      old_side         <= old_side_pending;
    end
  end

  assign load_old_word = old_side ? read_data[1] : read_data[0];
  assign load_new_word = old_side ? read_data[0] : read_data[1];

endmodule

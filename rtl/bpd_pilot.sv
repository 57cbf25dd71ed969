// Pilot memory

module bpd_pilot (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wr_valid,
  input  logic [7:0]  wr_bin,
  input  logic [63:0] wr_word,
  input  logic        rd_en,
  input  logic [7:0]  rd_bin,
  output logic        rd_stall,
  output logic        rd_valid,
  output logic [63:0] rd_word
);

  // Give the single port to the write
  logic read_taken;

  assign rd_stall   = wr_valid;
  assign read_taken = rd_en & ~wr_valid;

  // Place bin k in word k mod 64 of SRAM k div 64
  logic [63:0] ram_rdata [4];
  logic [63:0] read_data [4];

  for (genvar ram = 0; ram < 4; ram++) begin : g_pilot
    logic       ram_write;
    logic       ram_read;
    logic [5:0] ram_address;

    assign ram_write   = wr_valid & (wr_bin[7:6] == ram[1:0]);
    assign ram_read    = read_taken & (rd_bin[7:6] == ram[1:0]);
    assign ram_address = wr_valid ? wr_bin[5:0] : rd_bin[5:0];

    sram_pilot u_ram (
      .clk   (clk),
      .en    (ram_write | ram_read),
      .write (ram_write),
      .addr  (ram_address),
      .wdata (wr_word),
      .rdata (ram_rdata[ram])
    );

    // Register the SRAM output at its pins
    // The data is used only with rd_valid, so it has no reset.
    always_ff @(posedge clk) begin
      read_data[ram] <= ram_rdata[ram];
    end
  end

  // Align rd_valid and the SRAM select with the data
  logic       read_pending;
  logic [1:0] select_pending;
  logic [1:0] select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending   <= 1'b0;
      rd_valid       <= 1'b0;
      select_pending <= '0;
      select         <= '0;
    end else begin
      read_pending   <= read_taken;
      rd_valid       <= read_pending;
      select_pending <= rd_bin[7:6];
      select         <= select_pending;
    end
  end

  assign rd_word = read_data[select];

  // Check the sequencer's side of the stall
  assert property (@(posedge clk) disable iff (!rst_n) !(rd_en && wr_valid))
    else $error("pilot read issued in a pilot write cycle");

endmodule

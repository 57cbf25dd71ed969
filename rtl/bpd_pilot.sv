// Pilot memory

module bpd_pilot (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wr_valid,
  input  logic [7:0]  wr_bin,
  input  logic [63:0] wr_word,
  output logic        wr_active,
  input  logic        rd_en,
  input  logic [7:0]  rd_bin,
  output logic        rd_stall,
  output logic        rd_valid,
  output logic [63:0] rd_word
);

  // Defer a write that meets a read or the deferred write on its SRAM
  // These registers drive the SRAM pins, so none of them has an asynchronous
  // reset. The deferred write is cleared through wr_valid, which the core reset
  // clears at the next edge, so a request already made still lands whole.
  logic        deferred_valid;
  logic [7:0]  deferred_bin;
  logic [63:0] deferred_word;
  logic        write_blocked;
  logic        write_now;

  assign rd_stall      = deferred_valid & (deferred_bin[7:6] == rd_bin[7:6]);
  assign write_blocked = (rd_en & (rd_bin[7:6] == wr_bin[7:6])) | (deferred_valid & (deferred_bin[7:6] == wr_bin[7:6]));
  assign write_now     = wr_valid & ~write_blocked;
  assign wr_active     = write_now | deferred_valid;

  always_ff @(posedge clk) begin
    deferred_valid <= wr_valid & write_blocked;
    deferred_bin   <= wr_bin;
    deferred_word  <= wr_word;
  end

  // Place bin k in word k mod 64 of SRAM k div 64
  logic [63:0] ram_rdata [4];
  logic [63:0] read_data [4];

  for (genvar ram = 0; ram < 4; ram++) begin : g_pilot
    logic        deferred_write;
    logic        request_write;
    logic        ram_read;
    logic [5:0]  ram_address;
    logic [63:0] ram_wdata;

    assign deferred_write = deferred_valid & (deferred_bin[7:6] == ram[1:0]);
    assign request_write  = write_now & (wr_bin[7:6] == ram[1:0]);
    assign ram_read       = rd_en & (rd_bin[7:6] == ram[1:0]);

    always_comb begin
      if (deferred_write) begin
        ram_address = deferred_bin[5:0];
      end else if (request_write) begin
        ram_address = wr_bin[5:0];
      end else begin
        ram_address = rd_bin[5:0];
      end
    end

    assign ram_wdata = deferred_write ? deferred_word : wr_word;

    sram_pilot u_ram (
      .clk   (clk),
      .en    (deferred_write | request_write | ram_read),
      .write (deferred_write | request_write),
      .addr  (ram_address),
      .wdata (ram_wdata),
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
      read_pending   <= rd_en;
      rd_valid       <= read_pending;
      select_pending <= rd_bin[7:6];
      select         <= select_pending;
    end
  end

  assign rd_word = read_data[select];

  // Check the sequencer's side of the stall
  assert property (@(posedge clk) disable iff (!rst_n) !(rd_en && rd_stall))
    else $error("pilot read issued against the deferred write on its SRAM");

endmodule

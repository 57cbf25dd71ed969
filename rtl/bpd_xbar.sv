// Bank crossbar

module bpd_xbar
  import bpd_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  // Operand reads from the sequencer
  input  logic [3:0]                           read_enable,
  input  logic [3:0][1:0]                      read_bank,
  input  logic [3:0][7:0]                      read_address,
  input  logic [LANES-1:0]                     pilot_bottom,

  // Pilot memory
  input  logic                                 pilot_rd_valid,
  input  logic [63:0]                          pilot_rd_word,

  // Ring load
  input  logic                                 load_valid,
  input  logic [47:0]                          load_old_word,
  input  logic [47:0]                          load_new_word,
  input  logic [6:0]                           load_write_index,

  // Lane operands
  output logic [LANES-1:0][13:0]               lane_a_re,
  output logic [LANES-1:0][13:0]               lane_a_im,
  output logic [LANES-1:0][13:0]               lane_b_re,
  output logic [LANES-1:0][13:0]               lane_b_im,
  output logic [LANES-1:0][15:0]               lane_pilot_re,
  output logic [LANES-1:0][15:0]               lane_pilot_im,

  // Lane results
  input  logic [LANES-1:0]                     lane_out_valid,
  input  logic [LANES-1:0][13:0]               lane_out0_re,
  input  logic [LANES-1:0][13:0]               lane_out0_im,
  input  logic [LANES-1:0][13:0]               lane_out1_re,
  input  logic [LANES-1:0][13:0]               lane_out1_im,
  input  logic [LANES-1:0][LANE_TAG_WIDTH-1:0] lane_tag_out,

  // Detection requests
  input  logic                                 recip_write_valid,
  input  logic [1:0]                           recip_write_bank,
  input  logic [7:0]                           recip_write_address,
  input  logic [31:0]                          recip_write_data,
  input  logic                                 recip_read_valid,
  input  logic [1:0]                           recip_read_bank,
  input  logic [7:0]                           recip_read_address,
  output logic [31:0]                          recip_read_word,
  input  logic                                 metric_write_valid,
  input  logic [1:0]                           metric_write_bank,
  input  logic [7:0]                           metric_write_address,
  input  logic [31:0]                          metric_write_data,

  // Peak pass words
  output logic [31:0]                          peak_word0,
  output logic [31:0]                          peak_word1
);

  localparam int SLOTS = 2 * LANES;
  localparam int WRITES = 2 * LANES + 5;
  localparam int LOAD_FIRST = 2 * LANES;
  localparam int METRIC_SOURCE = 2 * LANES + 4;

  // Port B write sources: lane results, load samples, metrics
  logic [WRITES-1:0]       write_valid;
  logic [WRITES-1:0][1:0]  write_bank;
  logic [WRITES-1:0][7:0]  write_address;
  logic [WRITES-1:0][31:0] write_data;

  // Read registers of every bank
  logic [3:0][31:0]       a_read;
  logic [3:0][31:0]       b_read;

  // Selects, decoded with the request and carried to the read registers
  logic [SLOTS-1:0][31:0] operand;
  logic [LANES-1:0]       pilot_select1;
  logic [LANES-1:0]       pilot_select2;
  logic [LANES-1:0]       pilot_select3;
  logic [3:0]             recip_select1;
  logic [3:0]             recip_select2;
  logic [3:0]             recip_select3;
  logic [31:0]            recip_word_d;
  logic [63:0]            pilot_hold;

  // Map the lane results, the load samples n and n+128 of both channels and the metrics
  always_comb begin
    logic [7:0] index_old;
    logic [7:0] index_new;
    lane_tag_t  tag;

    for (int l = 0; l < LANES; l++) begin
      tag = lane_tag_t'(lane_tag_out[l]);
      write_valid[2*l] = lane_out_valid[l] & tag.write0;
      write_bank[2*l] = tag.bank0;
      write_address[2*l] = tag.address0;
      write_data[2*l] = {4'd0, lane_out0_re[l], lane_out0_im[l]};
      write_valid[2*l+1] = lane_out_valid[l] & tag.write1;
      write_bank[2*l+1] = tag.bank1;
      write_address[2*l+1] = tag.address1;
      write_data[2*l+1] = {4'd0, lane_out1_re[l], lane_out1_im[l]};
    end

    index_old = {1'b0, load_write_index};
    index_new = {1'b1, load_write_index};
    for (int s = 0; s < 4; s++) begin
      write_valid[LOAD_FIRST+s] = load_valid;
    end
    write_bank[LOAD_FIRST] = bank_of(REGION_C0, index_old, 1'b0);
    write_address[LOAD_FIRST] = bank_address(REGION_C0, index_old);
    write_data[LOAD_FIRST] = {4'd0, {2{load_old_word[47]}}, load_old_word[47:36],
                              {2{load_old_word[35]}}, load_old_word[35:24]};
    write_bank[LOAD_FIRST+1] = bank_of(REGION_C0, index_new, 1'b0);
    write_address[LOAD_FIRST+1] = bank_address(REGION_C0, index_new);
    write_data[LOAD_FIRST+1] = {4'd0, {2{load_new_word[47]}}, load_new_word[47:36],
                                {2{load_new_word[35]}}, load_new_word[35:24]};
    write_bank[LOAD_FIRST+2] = bank_of(REGION_C1, index_old, 1'b0);
    write_address[LOAD_FIRST+2] = bank_address(REGION_C1, index_old);
    write_data[LOAD_FIRST+2] = {4'd0, {2{load_old_word[23]}}, load_old_word[23:12],
                                {2{load_old_word[11]}}, load_old_word[11:0]};
    write_bank[LOAD_FIRST+3] = bank_of(REGION_C1, index_new, 1'b0);
    write_address[LOAD_FIRST+3] = bank_address(REGION_C1, index_new);
    write_data[LOAD_FIRST+3] = {4'd0, {2{load_new_word[23]}}, load_new_word[23:12],
                                {2{load_new_word[11]}}, load_new_word[11:0]};

    write_valid[METRIC_SOURCE] = metric_write_valid;
    write_bank[METRIC_SOURCE] = metric_write_bank;
    write_address[METRIC_SOURCE] = metric_write_address;
    write_data[METRIC_SOURCE] = metric_write_data;
  end

  // Banks with their pin and read registers
  for (genvar m = 0; m < 4; m++) begin : g_bank
    logic [SLOTS:0]  a_hit;
    logic [WRITES:0] b_hit;
    logic [7:0]      a_addr_d;
    logic [7:0]      b_addr_d;
    logic [31:0]     b_wdata_d;
    logic            a_en_q;
    logic            a_write_q;
    logic [7:0]      a_addr_q;
    logic [31:0]     a_wdata_q;
    logic [31:0]     a_rdata;
    logic [31:0]     a_read_q;
    logic            b_en_q;
    logic            b_write_q;
    logic [7:0]      b_addr_q;
    logic [31:0]     b_wdata_q;
    logic [31:0]     b_rdata;
    logic [31:0]     b_read_q;

    // Route the requests of this bank
    always_comb begin
      for (int k = 0; k < SLOTS; k++) begin
        a_hit[k] = read_enable[k] && read_bank[k] == 2'(m);
      end
      a_hit[SLOTS] = recip_write_valid && recip_write_bank == 2'(m);
      a_addr_d = a_hit[SLOTS] ? recip_write_address : 8'd0;
      for (int k = 0; k < SLOTS; k++) begin
        a_addr_d = a_addr_d | (a_hit[k] ? read_address[k] : 8'd0);
      end

      for (int w = 0; w < WRITES; w++) begin
        b_hit[w] = write_valid[w] && write_bank[w] == 2'(m);
      end
      b_hit[WRITES] = recip_read_valid && recip_read_bank == 2'(m);
      b_addr_d = b_hit[WRITES] ? recip_read_address : 8'd0;
      b_wdata_d = 32'd0;
      for (int w = 0; w < WRITES; w++) begin
        b_addr_d = b_addr_d | (b_hit[w] ? write_address[w] : 8'd0);
        b_wdata_d = b_wdata_d | (b_hit[w] ? write_data[w] : 32'd0);
      end
    end

    // Register the pins
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        a_en_q <= 1'b0;
        a_write_q <= 1'b0;
        a_addr_q <= 8'd0;
        a_wdata_q <= 32'd0;
        b_en_q <= 1'b0;
        b_write_q <= 1'b0;
        b_addr_q <= 8'd0;
        b_wdata_q <= 32'd0;
      end else begin
        a_en_q <= |a_hit;
        a_write_q <= a_hit[SLOTS];
        a_addr_q <= a_addr_d;
        a_wdata_q <= recip_write_data;
        b_en_q <= |b_hit;
        b_write_q <= |b_hit[WRITES-1:0];
        b_addr_q <= b_addr_d;
        b_wdata_q <= b_wdata_d;
      end
    end

    sram_bank u_bank (
      .clk     (clk),
      .a_en    (a_en_q),
      .a_write (a_write_q),
      .a_addr  (a_addr_q),
      .a_wdata (a_wdata_q),
      .a_rdata (a_rdata),
      .b_en    (b_en_q),
      .b_write (b_write_q),
      .b_addr  (b_addr_q),
      .b_wdata (b_wdata_q),
      .b_rdata (b_rdata)
    );

    // Register the macro outputs
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        a_read_q <= 32'd0;
        b_read_q <= 32'd0;
      end else begin
        a_read_q <= a_rdata;
        b_read_q <= b_rdata;
      end
    end

    assign a_read[m] = a_read_q;
    assign b_read[m] = b_read_q;

    // Check the port rules
    assert property (@(posedge clk) disable iff (!rst_n) (a_hit & (a_hit - 1'b1)) == '0)
      else $error("bank %0d port A: two requests in one cycle", m);
    assert property (@(posedge clk) disable iff (!rst_n) (b_hit & (b_hit - 1'b1)) == '0)
      else $error("bank %0d port B: two requests in one cycle", m);
    assert property (@(posedge clk) disable iff (!rst_n)
                     !(a_en_q && b_en_q && (a_write_q || b_write_q) && a_addr_q == b_addr_q))
      else $error("bank %0d: read and write of address %0h in one cycle", m, a_addr_q);
  end

  // Select each operand from the read register of its bank
  for (genvar k = 0; k < SLOTS; k++) begin : g_operand
    logic [3:0]  select1;
    logic [3:0]  select2;
    logic [3:0]  select3;
    logic [31:0] word;
    logic [31:0] operand_q;

    always_comb begin
      word = 32'd0;
      for (int m = 0; m < 4; m++) begin
        word = word | (select3[m] ? a_read[m] : 32'd0);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        select1 <= 4'd0;
        select2 <= 4'd0;
        select3 <= 4'd0;
        operand_q <= 32'd0;
      end else begin
        select1 <= 4'b0001 << read_bank[k];
        select2 <= select1;
        select3 <= select2;
        operand_q <= word;
      end
    end

    assign operand[k] = operand_q;
  end

  // Select the pilot halves and the reciprocal words
  always_comb begin
    recip_word_d = 32'd0;
    for (int m = 0; m < 4; m++) begin
      recip_word_d = recip_word_d | (recip_select3[m] ? b_read[m] : 32'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_select1 <= '0;
      pilot_select2 <= '0;
      pilot_select3 <= '0;
      recip_select1 <= 4'd0;
      recip_select2 <= 4'd0;
      recip_select3 <= 4'd0;
      pilot_hold <= 64'd0;
      lane_pilot_re <= '0;
      lane_pilot_im <= '0;
      recip_read_word <= 32'd0;
    end else begin
      pilot_select1 <= pilot_bottom;
      pilot_select2 <= pilot_select1;
      pilot_select3 <= pilot_select2;
      recip_select1 <= 4'b0001 << recip_read_bank;
      recip_select2 <= recip_select1;
      recip_select3 <= recip_select2;
      if (pilot_rd_valid) begin
        pilot_hold <= pilot_rd_word;
      end
      for (int l = 0; l < LANES; l++) begin
        lane_pilot_re[l] <= pilot_select3[l] ? pilot_hold[63:48] : pilot_hold[31:16];
        lane_pilot_im[l] <= pilot_select3[l] ? pilot_hold[47:32] : pilot_hold[15:0];
      end
      recip_read_word <= recip_word_d;
    end
  end

  // Operands to lanes and to detection
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign lane_a_re[l] = operand[2*l][27:14];
    assign lane_a_im[l] = operand[2*l][13:0];
    assign lane_b_re[l] = operand[2*l+1][27:14];
    assign lane_b_im[l] = operand[2*l+1][13:0];
  end

  assign peak_word0 = operand[0];
  assign peak_word1 = operand[1];

endmodule

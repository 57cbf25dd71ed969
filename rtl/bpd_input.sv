// Input unit

module bpd_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [11:0] in_i0,
  input  logic [11:0] in_q0,
  input  logic [11:0] in_i1,
  input  logic [11:0] in_q1,
  input  logic        in_tag,
  input  logic        in_valid,
  input  logic [31:0] station_time,
  input  logic        station_time_valid,
  output logic        ring_wr_valid,
  output logic [8:0]  ring_wr_index,
  output logic [47:0] ring_wr_word,
  input  logic        ring_wr_ready,
  output logic        quarter_done,
  output logic [1:0]  quarter_done_index,
  input  logic [1:0]  quarter_sel,
  output logic [30:0] quarter_power0,
  output logic [30:0] quarter_power1,
  output logic [31:0] quarter_time,
  output logic        quarter_time_valid,
  output logic        pilot_wr_valid,
  output logic [7:0]  pilot_wr_bin,
  output logic [63:0] pilot_wr_word,
  input  logic        pilot_wr_active,
  output logic        detect_enable,
  output logic [14:0] threshold,
  output logic [7:0]  fraction,
  output logic [6:0]  pair_window,
  output logic [3:0]  echo_gap,
  input  logic        block_done,
  input  logic [15:0] block_cycles,
  input  logic        block_skipped,
  input  logic        report_queued,
  input  logic        report_dropped,
  input  logic        pilot_mixing,
  output logic        resp_valid,
  output logic [63:0] resp_data
);

  localparam logic [7:0] ADDRESS_ID           = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL      = 8'h01;
  localparam logic [7:0] ADDRESS_THRESHOLD    = 8'h02;
  localparam logic [7:0] ADDRESS_FRACTION     = 8'h03;
  localparam logic [7:0] ADDRESS_WINDOW       = 8'h04;
  localparam logic [7:0] ADDRESS_ECHO_GAP     = 8'h05;
  localparam logic [7:0] ADDRESS_STATUS       = 8'h10;
  localparam logic [7:0] ADDRESS_BLOCK_CYCLES = 8'h11;
  localparam logic [7:0] ADDRESS_BLOCK_COUNT  = 8'h12;
  localparam logic [7:0] ADDRESS_REPORT_COUNT = 8'h13;
  localparam logic [7:0] ADDRESS_STATION_TIME = 8'h14;

  localparam logic [31:0] BLOCK_ID = 32'h4D42_5044;

  // A window open at a block end began at lag 65 or later, and the pair unit holds a peak for one block
  // only, so a pairing window over 65 could lose a pair. Writes above the limit set the limit.
  localparam logic [6:0] WINDOW_LIMIT = 7'd64;

  // Register the ports
  logic        word_valid;
  logic        word_tag;
  logic [47:0] word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_tag   <= 1'b0;
    end else begin
      word_valid <= in_valid;
      word_tag   <= in_tag;
    end
  end

  // The word feeds the pilot SRAM pins through the write request, so it has no
  // reset and loads at every edge.
  always_ff @(posedge clk) begin
    word <= {in_i0, in_q0, in_i1, in_q1};
  end

  // Decode the word
  logic        sample_taken;
  logic        packet_taken;
  logic [3:0]  opcode;
  logic [7:0]  address;
  logic [31:0] data;
  logic        register_write;
  logic        register_read;
  logic        pilot_stage;
  logic        pilot_write;

  assign sample_taken   = word_valid & ~word_tag;
  assign packet_taken   = word_valid & word_tag;
  assign opcode         = word[47:44];
  assign address        = word[39:32];
  assign data           = word[31:0];
  assign register_write = packet_taken & (opcode == 4'h1);
  assign register_read  = packet_taken & (opcode == 4'h2);
  assign pilot_stage    = packet_taken & (opcode == 4'h3);
  assign pilot_write    = packet_taken & (opcode == 4'h4);

  // Track the write FIFO
  logic [3:0] fifo_count;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic       fifo_full;
  logic       push;
  logic       pop;
  logic       sample_dropped;

  // Drop a sample that meets a full FIFO even if an entry leaves in the same
  // cycle. The drop then never waits on the late ring_wr_ready.
  assign fifo_full      = fifo_count[3];
  assign push           = sample_taken & ~fifo_full;
  assign sample_dropped = sample_taken & fifo_full;
  assign ring_wr_valid  = (fifo_count != 4'd0);
  assign pop            = ring_wr_valid & ring_wr_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count    <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      fifo_count <= fifo_count + {3'd0, push} - {3'd0, pop};
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
    end
  end

  // Store FIFO entries
  logic        storage_clk;
  logic [47:0] fifo_word [8];

  // The gate also opens while rst_n is low, so gated registers with a reset see
  // clock edges during reset even when a simulation starts with rst_n already low.
  clock_gate u_fifo_gate (
    .clk         (clk),
    .enable      (push || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (storage_clk)
  );

  // Entries are read only after a push has written them, so they have no reset.
  always_ff @(posedge storage_clk) begin
    fifo_word[write_pointer] <= word;
  end

  assign ring_wr_word = fifo_word[read_pointer];

  // Count ring indices at the push and at the ring write
  logic [8:0] sample_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_index  <= '0;
      ring_wr_index <= '0;
    end else begin
      if (push) begin
        sample_index <= sample_index + 9'd1;
      end
      if (pop) begin
        ring_wr_index <= ring_wr_index + 9'd1;
      end
    end
  end

  assign quarter_done       = pop & (ring_wr_index[6:0] == 7'd127);
  assign quarter_done_index = ring_wr_index[8:7];

  // Capture the quarter time with its first sample
  logic [31:0] time_store [4];
  logic [3:0]  time_valid_store;
  logic        quarter_start;

  assign quarter_start = push & (sample_index[6:0] == 7'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        time_store[quarter] <= '0;
      end
      time_valid_store <= '0;
    end else if (quarter_start) begin
      time_store[sample_index[8:7]]       <= station_time;
      time_valid_store[sample_index[8:7]] <= station_time_valid;
    end
  end

  // Split i0, q0, i1, q1 at bit 6 into 6 by 6 products
  logic              square_valid;
  logic [1:0]        square_quarter;
  logic              square_first;
  logic signed [11:0] high_square [4];
  logic signed [12:0] cross_product [4];
  logic [11:0]        low_square [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid   <= 1'b0;
      square_quarter <= '0;
      square_first   <= 1'b0;
    end else begin
      square_valid   <= push;
      square_quarter <= sample_index[8:7];
      square_first   <= (sample_index[6:0] == 7'd0);
    end
  end

  // Products, squares and sums are used only behind their valid bits, so they have no reset.
  for (genvar component = 0; component < 4; component++) begin : g_square
    logic signed [5:0] high_part;
    logic        [5:0] low_part;

    assign high_part = word[47 - 12 * component -: 6];
    assign low_part  = word[41 - 12 * component -: 6];

    always_ff @(posedge clk) begin
      high_square[component]   <= high_part * high_part;
      cross_product[component] <= high_part * $signed({1'b0, low_part});
      low_square[component]    <= low_part * low_part;
    end
  end

  // Assemble each square
  logic [23:0] square_value [4];
  logic [22:0] square [4];
  logic        assembled_valid;
  logic [1:0]  assembled_quarter;
  logic        assembled_first;

  // The split gives x^2 = 4096 h^2 + 128 h l + l^2 with h signed and l
  // unsigned. Partial sums can be negative, but the result is 0 to 2^22,
  // so 24-bit wrapping arithmetic is exact.
  for (genvar component = 0; component < 4; component++) begin : g_value
    assign square_value[component] = {high_square[component], 12'd0}
                                   + {{4{cross_product[component][12]}}, cross_product[component], 7'd0}
                                   + {12'd0, low_square[component]};

    always_ff @(posedge clk) begin
      square[component] <= square_value[component][22:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assembled_valid   <= 1'b0;
      assembled_quarter <= '0;
      assembled_first   <= 1'b0;
    end else begin
      assembled_valid   <= square_valid;
      assembled_quarter <= square_quarter;
      assembled_first   <= square_first;
    end
  end

  // Sum I^2 + Q^2 per channel
  logic        sum_valid;
  logic [1:0]  sum_quarter;
  logic        sum_first;
  logic [23:0] power_sum0;
  logic [23:0] power_sum1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid   <= 1'b0;
      sum_quarter <= '0;
      sum_first   <= 1'b0;
    end else begin
      sum_valid   <= assembled_valid;
      sum_quarter <= assembled_quarter;
      sum_first   <= assembled_first;
    end
  end

  always_ff @(posedge clk) begin
    power_sum0 <= {1'b0, square[0]} + {1'b0, square[1]};
    power_sum1 <= {1'b0, square[2]} + {1'b0, square[3]};
  end

  // Accumulate the low 16 bits of the current quarter
  logic [15:0] running_low0;
  logic [15:0] running_low1;
  logic [16:0] low_next0;
  logic [16:0] low_next1;
  logic        low_carry0;
  logic        low_carry1;
  logic [7:0]  sum_high0;
  logic [7:0]  sum_high1;
  logic        high_valid;
  logic [1:0]  high_quarter;
  logic        high_first;

  assign low_next0 = {1'b0, sum_first ? 16'd0 : running_low0} + {1'b0, power_sum0[15:0]};
  assign low_next1 = {1'b0, sum_first ? 16'd0 : running_low1} + {1'b0, power_sum1[15:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_low0 <= '0;
      running_low1 <= '0;
      low_carry0   <= 1'b0;
      low_carry1   <= 1'b0;
      sum_high0    <= '0;
      sum_high1    <= '0;
      high_valid   <= 1'b0;
      high_quarter <= '0;
      high_first   <= 1'b0;
    end else begin
      high_valid <= sum_valid;
      if (sum_valid) begin
        running_low0 <= low_next0[15:0];
        running_low1 <= low_next1[15:0];
        low_carry0   <= low_next0[16];
        low_carry1   <= low_next1[16];
        sum_high0    <= power_sum0[23:16];
        sum_high1    <= power_sum1[23:16];
        high_quarter <= sum_quarter;
        high_first   <= sum_first;
      end
    end
  end

  // Accumulate the high 15 bits a cycle later, then store the whole power
  logic [14:0] running_high0;
  logic [14:0] running_high1;
  logic [14:0] high_next0;
  logic [14:0] high_next1;
  logic [30:0] power0_store [4];
  logic [30:0] power1_store [4];

  assign high_next0 = (high_first ? 15'd0 : running_high0) + {7'd0, sum_high0} + {14'd0, low_carry0};
  assign high_next1 = (high_first ? 15'd0 : running_high1) + {7'd0, sum_high1} + {14'd0, low_carry1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_high0 <= '0;
      running_high1 <= '0;
      for (int quarter = 0; quarter < 4; quarter++) begin
        power0_store[quarter] <= '0;
        power1_store[quarter] <= '0;
      end
    end else if (high_valid) begin
      running_high0              <= high_next0;
      running_high1              <= high_next1;
      power0_store[high_quarter] <= {high_next0, running_low0};
      power1_store[high_quarter] <= {high_next1, running_low1};
    end
  end

  // Read the selected quarter
  assign quarter_power0     = power0_store[quarter_sel];
  assign quarter_power1     = power1_store[quarter_sel];
  assign quarter_time       = time_store[quarter_sel];
  assign quarter_time_valid = time_valid_store[quarter_sel];

  // Write the configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_enable <= 1'b0;
      threshold     <= 15'h0800;
      fraction      <= 8'h80;
      pair_window   <= 7'd48;
      echo_gap      <= 4'd8;
    end else if (register_write) begin
      case (address)
        ADDRESS_CONTROL:   detect_enable <= data[0];
        ADDRESS_THRESHOLD: threshold     <= data[14:0];
        ADDRESS_FRACTION:  fraction      <= data[7:0];
        ADDRESS_WINDOW:    pair_window   <= (data[6:0] > WINDOW_LIMIT) ? WINDOW_LIMIT : data[6:0];
        ADDRESS_ECHO_GAP:  echo_gap      <= data[3:0];
        default: ;
      endcase
    end
  end

  // Set and clear the status flags
  // A new event wins over a clear in the same cycle.
  logic       overrun_flag;
  logic       report_dropped_flag;
  logic       block_skipped_flag;
  logic       pilot_mixed_flag;
  logic [4:0] status_clear;

  assign status_clear = (register_write && address == ADDRESS_STATUS) ? data[4:0] : 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_flag        <= 1'b0;
      report_dropped_flag <= 1'b0;
      block_skipped_flag  <= 1'b0;
      pilot_mixed_flag    <= 1'b0;
    end else begin
      overrun_flag        <= sample_dropped | (overrun_flag & ~status_clear[0]);
      report_dropped_flag <= report_dropped | (report_dropped_flag & ~status_clear[1]);
      block_skipped_flag  <= block_skipped | (block_skipped_flag & ~status_clear[2]);
      pilot_mixed_flag    <= (pilot_wr_active & pilot_mixing) | (pilot_mixed_flag & ~status_clear[4]);
    end
  end

  // Count blocks and reports
  logic [15:0] longest_block;
  logic [31:0] block_count;
  logic [31:0] report_count;
  logic        longest_clear;

  assign longest_clear = register_write & (address == ADDRESS_BLOCK_CYCLES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      longest_block <= '0;
      block_count   <= '0;
      report_count  <= '0;
    end else begin
      if (block_done && (longest_clear || block_cycles > longest_block)) begin
        longest_block <= block_cycles;
      end else if (longest_clear) begin
        longest_block <= '0;
      end
      if (block_done) begin
        block_count <= block_count + 32'd1;
      end
      if (report_queued) begin
        report_count <= report_count + 32'd1;
      end
    end
  end

  // Select the read value
  logic [31:0] read_value;

  always_comb begin
    case (address)
      ADDRESS_ID:           read_value = BLOCK_ID;
      ADDRESS_CONTROL:      read_value = {31'd0, detect_enable};
      ADDRESS_THRESHOLD:    read_value = {17'd0, threshold};
      ADDRESS_FRACTION:     read_value = {24'd0, fraction};
      ADDRESS_WINDOW:       read_value = {25'd0, pair_window};
      ADDRESS_ECHO_GAP:     read_value = {28'd0, echo_gap};
      ADDRESS_STATUS:       read_value = {27'd0, pilot_mixed_flag, ~station_time_valid, block_skipped_flag, report_dropped_flag, overrun_flag};
      ADDRESS_BLOCK_CYCLES: read_value = {16'd0, longest_block};
      ADDRESS_BLOCK_COUNT:  read_value = block_count;
      ADDRESS_REPORT_COUNT: read_value = report_count;
      ADDRESS_STATION_TIME: read_value = station_time;
      default:              read_value = 32'd0;
    endcase
  end

  // Send the response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
      resp_data  <= '0;
    end else begin
      resp_valid <= register_read;
      if (register_read) begin
        resp_data <= {24'd0, address, read_value};
      end
    end
  end

  // Stage and write pilot bins
  // Every register here reaches the pilot SRAM pins, so the core reset clears
  // them only at a clock edge. The bin and word load at every edge, which keeps
  // a packet taken just before the reset whole or drops it entirely.
  logic [31:0] staged_top;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_top     <= '0;
      pilot_wr_valid <= 1'b0;
    end else begin
      if (pilot_stage) begin
        staged_top <= data;
      end
      pilot_wr_valid <= pilot_write;
    end
  end

  always_ff @(posedge clk) begin
    pilot_wr_bin  <= address;
    pilot_wr_word <= {data, staged_top};
  end

endmodule

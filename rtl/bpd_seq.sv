// Block sequencer

module bpd_seq
  import bpd_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  // Block start
  input  logic                                 quarter_done,
  input  logic [1:0]                           quarter_done_index,
  output logic [1:0]                           quarter_sel,
  input  logic [31:0]                          quarter_time,
  input  logic                                 quarter_time_valid,
  output logic                                 load_start,

  // Ring load
  output logic                                 load_en,
  output logic [1:0]                           load_old_quarter,
  output logic [6:0]                           load_index,
  output logic [6:0]                           load_write_index,

  // Pilot reads
  output logic                                 pilot_rd_en,
  output logic [7:0]                           pilot_rd_bin,
  input  logic                                 pilot_rd_stall,

  // Bank reads
  output logic [3:0]                           read_enable,
  output logic [3:0][1:0]                      read_bank,
  output logic [3:0][7:0]                      read_address,
  output logic [LANES-1:0]                     pilot_bottom,

  // Lane issue
  output logic [LANES-1:0]                     lane_issue_valid,
  output logic [LANES-1:0][1:0]                lane_mode,
  output logic [LANES-1:0][1:0]                lane_shift,
  output logic [LANES-1:0][6:0]                lane_twiddle_index,
  output logic [LANES-1:0][LANE_TAG_WIDTH-1:0] lane_tag,

  // Lane results, for the range trackers
  input  logic [LANES-1:0]                     lane_out_valid,
  input  logic [LANES-1:0][1:0]                lane_out_range,
  input  logic [LANES-1:0][LANE_TAG_WIDTH-1:0] lane_tag_out,

  // Detection
  output logic                                 detect_channel,
  output logic [5:0]                           exponent_top,
  output logic [5:0]                           exponent_bottom,
  output logic                                 peak_read_valid,
  output logic                                 peak_read_pass,
  output logic [6:0]                           peak_read_lag,
  input  logic                                 peak_done,

  // Status
  output logic                                 block_done,
  output logic [15:0]                          block_cycles,
  output logic                                 block_skipped,
  output logic                                 block_gap,
  output logic [31:0]                          block_time,
  output logic                                 block_time_valid,
  output logic                                 pilot_mixing
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_LOAD,
    PHASE_FORWARD,
    PHASE_PRODUCT,
    PHASE_INVERSE,
    PHASE_LAST,
    PHASE_PEAK,
    PHASE_FINISH
  } phase_t;

  typedef struct packed {
    logic       valid;
    phase_t     kind;
    logic       channel;
    logic       second;
    logic [2:0] stage;
    logic [8:0] count;
    logic       pass;
  } descriptor_t;

  typedef struct packed {
    logic       read_first;
    logic [1:0] bank_first;
    logic [7:0] address_first;
    logic       read_partner;
    logic [1:0] bank_partner;
    logic [7:0] address_partner;
    logic       pilot_bottom;
    logic       valid;
    logic [1:0] mode;
    logic [1:0] region;
    logic [6:0] twiddle;
    lane_tag_t  tag;
  } lane_issue_t;

  localparam int WAIT_WIDTH = $clog2(DRAIN_DETECT + DRAIN_LOAD + DRAIN_LANES + 1);

  // Pair index with zeros inserted at bit t and at the second butterfly's bit
  function automatic logic [7:0] spread(input logic [5:0] pair, input logic [2:0] t);
    logic [7:0] value;
    logic [7:0] wide;
    wide = {2'b00, pair};
    if (t <= 3'd1) begin
      value = {pair, 2'b00};
    end else begin
      value = ((wide >> (t - 3'd1)) << (t + 3'd1)) | ((wide & ((8'd1 << (t - 3'd1)) - 8'd1)) << 1);
    end
    return value;
  endfunction

  function automatic logic [7:0] reverse8(input logic [7:0] value);
    logic [7:0] reversed;
    for (int k = 0; k < 8; k++) begin
      reversed[k] = value[7-k];
    end
    return reversed;
  endfunction

  // Expand a descriptor into the bank reads and the controls of one lane
  function automatic lane_issue_t decode_lane(input descriptor_t d, input int lane);
    lane_issue_t x;
    logic [5:0] pair;
    logic [2:0] t;
    logic [7:0] first;
    logic [7:0] partner;
    logic [7:0] j;
    logic [7:0] position;
    logic [1:0] region;
    logic [1:0] target;
    logic       half;
    logic       butterfly;
    logic       bottom;

    x = '0;
    pair = 6'd0;
    t = 3'd0;
    first = 8'd0;
    partner = 8'd0;
    j = 8'd0;
    position = 8'd0;
    region = REGION_C0;
    target = REGION_C0;
    half = (LANES == 1) ? d.count[0] : 1'b0;
    bottom = (LANES == 1) ? half : (lane == 1);

    case (d.kind)
      PHASE_FORWARD, PHASE_INVERSE: begin
        if (d.kind == PHASE_FORWARD) begin
          region = d.second ? REGION_C1 : REGION_C0;
          t = 3'd7 - d.stage;
        end else begin
          region = d.second ? {1'b0, d.channel} : REGION_W;
          t = d.stage;
        end
        pair = (LANES == 1) ? d.count[6:1] : d.count[5:0];
        butterfly = (LANES == 1) ? half : (lane == 1);
        first = spread(pair, t);
        if (butterfly) begin
          first = first | ((t == 3'd0) ? 8'd2 : 8'd1);
        end
        partner = first | (8'd1 << t);
        j = first & ((8'd1 << t) - 8'd1);
        x.read_first = 1'b1;
        x.read_partner = 1'b1;
        x.valid = 1'b1;
        x.mode = (d.kind == PHASE_FORWARD) ? 2'd0 : 2'd1;
        x.region = region;
        if (d.kind == PHASE_FORWARD) begin
          x.twiddle = 7'(j << d.stage);
        end else begin
          x.twiddle = 7'(j << (3'd7 - d.stage));
        end
        x.tag.write0 = 1'b1;
        x.tag.write1 = 1'b1;
      end

      PHASE_PRODUCT: begin
        position = (LANES == 1) ? d.count[8:1] : d.count[7:0];
        region = {1'b0, d.channel};
        target = bottom ? region : REGION_W;
        first = position;
        partner = position;
        x.read_first = lane == 0;
        x.pilot_bottom = bottom;
        x.valid = 1'b1;
        x.mode = 2'd2;
        x.region = region;
        x.tag.write0 = 1'b1;
        x.tag.bank0 = bank_of(target, position, d.channel);
        x.tag.address0 = bank_address(target, position);
      end

      PHASE_LAST: begin
        position = {1'b0, (LANES == 1) ? d.count[7:1] : d.count[6:0]};
        region = bottom ? {1'b0, d.channel} : REGION_W;
        first = position;
        partner = position | 8'd128;
        x.read_first = 1'b1;
        x.read_partner = 1'b1;
        x.valid = 1'b1;
        x.mode = 2'd1;
        x.region = region;
        x.twiddle = position[6:0];
        x.tag.result = 1'b1;
        x.tag.bottom = bottom;
        x.tag.lag = position[6:0];
      end

      PHASE_PEAK: begin
        position = {1'b0, d.count[6:0]};
        first = position | 8'd128;
        partner = position;
        x.read_first = lane == 0;
        x.read_partner = lane == 0;
        region = REGION_M;
      end

      default: begin
      end
    endcase

    // The peak pass reads C0 as the partner of M
    x.bank_first = bank_of(region, first, d.channel);
    x.address_first = bank_address(region, first);
    if (d.kind == PHASE_PEAK) begin
      region = REGION_C0;
    end
    x.bank_partner = bank_of(region, partner, d.channel);
    x.address_partner = bank_address(region, partner);
    if (d.kind == PHASE_FORWARD || d.kind == PHASE_INVERSE) begin
      x.tag.bank0 = x.bank_first;
      x.tag.address0 = x.address_first;
      x.tag.bank1 = x.bank_partner;
      x.tag.address1 = x.address_partner;
    end

    if (!d.valid) begin
      x = '0;
    end
    return x;
  endfunction

  // Block start state
  logic       quarter_seen;
  logic       pending_valid;
  logic [1:0] pending_old_quarter;
  logic       start_now;
  logic       ready_now;

  // Generator state
  phase_t                phase;
  logic                  channel;
  logic                  second;
  logic [2:0]            stage;
  logic [8:0]            count;
  logic [8:0]            last_count;
  logic                  pass;
  logic [WAIT_WIDTH-1:0] wait_count;
  logic                  working;
  logic                  generate_now;
  logic                  stall;
  logic                  advance;
  logic                  issue_go;
  logic [15:0]           block_counter;

  // Issue pipeline
  descriptor_t           next_descriptor;
  descriptor_t           issue_descriptor;
  descriptor_t           read_descriptor;
  descriptor_t           select_descriptor;
  descriptor_t           late_descriptor;
  logic                  pilot_read_q;

  // Block floating point, indexed by region code
  logic [3:0][1:0]       tracker;
  logic [3:0][1:0]       shift;
  logic [3:0][5:0]       exponent;
  logic [3:0][1:0]       seen;
  logic [3:0]            seen_any;
  logic [3:0]            take_shift;
  logic                  product_first;

  logic [6:0]            load_index_delay;

  // Block start rule
  assign ready_now = quarter_done && quarter_seen;
  assign start_now = phase == PHASE_IDLE && pending_valid;
  assign load_start = start_now;
  assign quarter_sel = pending_old_quarter;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quarter_seen <= 1'b0;
      pending_valid <= 1'b0;
      pending_old_quarter <= 2'd0;
      block_skipped <= 1'b0;
    end else begin
      if (quarter_done) begin
        quarter_seen <= 1'b1;
      end
      block_skipped <= ready_now && pending_valid && !start_now;
      if (ready_now) begin
        pending_valid <= 1'b1;
        pending_old_quarter <= quarter_done_index - 2'd1;
      end else if (start_now) begin
        pending_valid <= 1'b0;
      end
    end
  end

  // Mark a block that a skip follows
  logic skip_now;
  logic skip_seen;

  assign skip_now = ready_now && pending_valid && !start_now;

  // Take a skip on the edge that ends the peak pass as well, since the dropped block lies after the
  // running one. The flag then holds until the next block ends, past the pair decision and the next
  // window carry that read it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_seen <= 1'b0;
      block_gap <= 1'b0;
    end else begin
      if (start_now) begin
        skip_seen <= 1'b0;
      end else if (skip_now) begin
        skip_seen <= 1'b1;
      end
      if (phase == PHASE_FINISH && peak_done) begin
        block_gap <= skip_seen || skip_now;
      end
    end
  end

  // Step lengths
  always_comb begin
    case (phase)
      PHASE_FORWARD, PHASE_INVERSE: last_count = 9'(128 / LANES - 1);
      PHASE_PRODUCT: last_count = 9'(512 / LANES - 1);
      PHASE_LAST: last_count = 9'(256 / LANES - 1);
      default: last_count = 9'd127;
    endcase
  end

  // Hold the front of the issue pipeline while the deferred pilot write takes the SRAM of the next read
  assign stall = pilot_read_q && pilot_rd_stall;
  assign advance = !stall;
  assign issue_go = issue_descriptor.valid && !stall;
  assign working = phase != PHASE_IDLE && phase != PHASE_FINISH && wait_count == '0;
  assign generate_now = working && advance;

  always_comb begin
    next_descriptor.valid = working && phase != PHASE_LOAD;
    next_descriptor.kind = phase;
    next_descriptor.channel = channel;
    next_descriptor.second = second;
    next_descriptor.stage = stage;
    next_descriptor.count = count;
    next_descriptor.pass = pass;
  end

  // Phase and step order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      channel <= 1'b0;
      second <= 1'b0;
      stage <= 3'd0;
      count <= 9'd0;
      pass <= 1'b0;
      wait_count <= '0;
      load_old_quarter <= 2'd0;
      block_time <= 32'd0;
      block_time_valid <= 1'b0;
      block_counter <= 16'd0;
      block_done <= 1'b0;
      block_cycles <= 16'd0;
    end else begin
      block_done <= 1'b0;
      if (phase != PHASE_IDLE && block_counter != 16'hFFFF) begin
        block_counter <= block_counter + 16'd1;
      end

      if (start_now) begin
        phase <= PHASE_LOAD;
        channel <= 1'b0;
        second <= 1'b0;
        stage <= 3'd0;
        count <= 9'd0;
        pass <= 1'b0;
        wait_count <= '0;
        load_old_quarter <= pending_old_quarter;
        block_time <= quarter_time;
        block_time_valid <= quarter_time_valid;
        block_counter <= 16'd0;
      end else if (phase == PHASE_FINISH) begin
        if (peak_done) begin
          phase <= PHASE_IDLE;
          block_done <= 1'b1;
          block_cycles <= block_counter;
        end
      end else begin
        if (wait_count != '0 && advance) begin
          wait_count <= wait_count - 1'b1;
        end
        if (generate_now) begin
          if (count != last_count) begin
            count <= count + 9'd1;
          end else begin
            count <= 9'd0;
            case (phase)
              PHASE_LOAD: begin
                phase <= PHASE_FORWARD;
                wait_count <= WAIT_WIDTH'(DRAIN_LOAD);
              end
              PHASE_FORWARD: begin
                second <= !second;
                if (second) begin
                  if (stage == 3'd7) begin
                    phase <= PHASE_PRODUCT;
                    stage <= 3'd0;
                    wait_count <= WAIT_WIDTH'(DRAIN_LANES);
                  end else begin
                    stage <= stage + 3'd1;
                  end
                end
              end
              PHASE_PRODUCT: begin
                phase <= PHASE_INVERSE;
                wait_count <= WAIT_WIDTH'(DRAIN_LANES);
              end
              PHASE_INVERSE: begin
                second <= !second;
                if (second) begin
                  if (stage == 3'd6) begin
                    phase <= PHASE_LAST;
                    stage <= 3'd0;
                    wait_count <= WAIT_WIDTH'(DRAIN_LANES);
                  end else begin
                    stage <= stage + 3'd1;
                  end
                end
              end
              PHASE_LAST: begin
                channel <= 1'b1;
                if (channel) begin
                  phase <= PHASE_PEAK;
                end else begin
                  phase <= PHASE_PRODUCT;
                end
                wait_count <= WAIT_WIDTH'(DRAIN_DETECT);
              end
              PHASE_PEAK: begin
                pass <= 1'b1;
                if (pass) begin
                  phase <= PHASE_FINISH;
                end
              end
              default: begin
              end
            endcase
          end
        end
      end
    end
  end

  // Ring reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_en <= 1'b0;
      load_index <= 7'd0;
      load_index_delay <= 7'd0;
      load_write_index <= 7'd0;
    end else begin
      load_en <= generate_now && phase == PHASE_LOAD;
      load_index <= count[6:0];
      load_index_delay <= load_index;
      load_write_index <= load_index_delay;
    end
  end

  // Issue register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_descriptor <= '0;
    end else if (advance) begin
      issue_descriptor <= next_descriptor;
    end
  end

  // Pilot read
  // These registers reach the pilot SRAM pins, so the core reset clears the
  // read request at a clock edge and the bin has no reset. The stall that holds
  // them comes from registers without reset too.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pilot_read_q <= 1'b0;
    end else if (advance) begin
      pilot_read_q <= next_descriptor.valid && next_descriptor.kind == PHASE_PRODUCT;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      pilot_rd_bin <= reverse8((LANES == 1) ? next_descriptor.count[8:1] : next_descriptor.count[7:0]);
    end
  end

  assign pilot_rd_en = pilot_read_q && !pilot_rd_stall;

  // Track the block's pilot reads
  // The window opens with the block's first pilot read and closes once channel 1's last read is taken,
  // which is the first cycle after the product phase with no read request left.
  logic pilot_window;
  logic pilot_window_close;

  assign pilot_window_close = channel && !pilot_read_q && phase != PHASE_PRODUCT;
  assign pilot_mixing = pilot_window && !pilot_window_close;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_window <= 1'b0;
    end else begin
      pilot_window <= pilot_rd_en || pilot_mixing;
    end
  end

  // Follow the bank read latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_descriptor <= '0;
      select_descriptor <= '0;
      late_descriptor <= '0;
    end else begin
      read_descriptor <= issue_go ? issue_descriptor : '0;
      select_descriptor <= read_descriptor;
      late_descriptor <= select_descriptor;
    end
  end

  // Bank reads and lane controls of each lane
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    lane_issue_t next_lane;
    lane_issue_t late_lane;
    logic        read_first_q;
    logic        read_partner_q;
    logic [1:0]  bank_first_q;
    logic [1:0]  bank_partner_q;
    logic [7:0]  address_first_q;
    logic [7:0]  address_partner_q;
    logic        pilot_bottom_q;

    assign next_lane = decode_lane(next_descriptor, l);
    assign late_lane = decode_lane(late_descriptor, l);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_first_q <= 1'b0;
        read_partner_q <= 1'b0;
        bank_first_q <= 2'd0;
        bank_partner_q <= 2'd0;
        address_first_q <= 8'd0;
        address_partner_q <= 8'd0;
        pilot_bottom_q <= 1'b0;
      end else if (advance) begin
        read_first_q <= next_lane.read_first;
        read_partner_q <= next_lane.read_partner;
        bank_first_q <= next_lane.bank_first;
        bank_partner_q <= next_lane.bank_partner;
        address_first_q <= next_lane.address_first;
        address_partner_q <= next_lane.address_partner;
        pilot_bottom_q <= next_lane.pilot_bottom;
      end
    end

    // Repeat the bank reads of a stalled product, so the stall never reaches the bank pins
    assign read_enable[2*l] = read_first_q;
    assign read_enable[2*l+1] = read_partner_q;
    assign read_bank[2*l] = bank_first_q;
    assign read_bank[2*l+1] = bank_partner_q;
    assign read_address[2*l] = address_first_q;
    assign read_address[2*l+1] = address_partner_q;
    assign pilot_bottom[l] = pilot_bottom_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_issue_valid[l] <= 1'b0;
        lane_mode[l] <= 2'd0;
        lane_shift[l] <= 2'd0;
        lane_twiddle_index[l] <= 7'd0;
        lane_tag[l] <= '0;
      end else begin
        lane_issue_valid[l] <= late_lane.valid;
        lane_mode[l] <= late_lane.mode;
        lane_shift[l] <= shift[late_lane.region];
        lane_twiddle_index[l] <= late_lane.twiddle;
        lane_tag[l] <= late_lane.tag;
      end
    end
  end

  if (LANES == 1) begin : g_unused_slots
    assign read_enable[3:2] = 2'b00;
    assign read_bank[3:2] = '0;
    assign read_address[3:2] = '0;
  end

  // Peak pass reads, in step with the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_read_valid <= 1'b0;
      peak_read_pass <= 1'b0;
      peak_read_lag <= 7'd0;
    end else begin
      peak_read_valid <= late_descriptor.valid && late_descriptor.kind == PHASE_PEAK;
      peak_read_pass <= late_descriptor.pass;
      peak_read_lag <= late_descriptor.count[6:0];
    end
  end

  // Largest range written into each region by the lanes
  always_comb begin
    seen = '0;
    seen_any = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_tag_t tag;
      tag = lane_tag_t'(lane_tag_out[l]);
      if (lane_out_valid[l] && tag.write0) begin
        seen_any[tag.address0[7:6]] = 1'b1;
        if (lane_out_range[l] > seen[tag.address0[7:6]]) begin
          seen[tag.address0[7:6]] = lane_out_range[l];
        end
      end
    end
  end

  // Regions whose shift is taken at the first issue of a step
  always_comb begin
    take_shift = '0;
    product_first = 1'b0;
    if (generate_now && count == 9'd0) begin
      case (phase)
        PHASE_FORWARD: take_shift[{1'b0, second}] = 1'b1;
        PHASE_PRODUCT: begin
          take_shift[{1'b0, channel}] = 1'b1;
          product_first = 1'b1;
        end
        PHASE_INVERSE: take_shift[second ? {1'b0, channel} : REGION_W] = 1'b1;
        PHASE_LAST: begin
          take_shift[{1'b0, channel}] = 1'b1;
          take_shift[REGION_W] = 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  // Range trackers, shifts and exponents
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracker <= '0;
      shift <= '0;
      exponent <= '0;
      detect_channel <= 1'b0;
    end else begin
      for (int r = 0; r < 3; r++) begin
        if (start_now) begin
          tracker[r] <= 2'd0;
          exponent[r] <= 6'd0;
        end else if (take_shift[r]) begin
          tracker[r] <= 2'd0;
          shift[r] <= tracker[r];
          exponent[r] <= exponent[r] + 6'(tracker[r]);
        end else if (seen[r] > tracker[r]) begin
          tracker[r] <= seen[r];
        end
      end
      if (product_first) begin
        tracker[REGION_W] <= 2'd0;
        exponent[REGION_W] <= exponent[channel] + 6'(tracker[channel]);
        detect_channel <= channel;
      end
      if (start_now) begin
        detect_channel <= 1'b0;
      end
    end
  end

  assign exponent_top = exponent[REGION_W];
  assign exponent_bottom = exponent[detect_channel];

  // A step must not take its shift while results for its region are still arriving
  for (genvar r = 0; r < 3; r++) begin : g_tracker_rule
    assert property (@(posedge clk) disable iff (!rst_n) !(take_shift[r] && seen_any[r]))
      else $error("region %0d: shift taken while results are still arriving", r);
  end

endmodule

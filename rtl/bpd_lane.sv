// Butterfly lane

module bpd_lane #(
  parameter int TAG_WIDTH = 32
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 issue_valid,
  input  logic [1:0]           mode,
  input  logic [1:0]           shift,
  input  logic [6:0]           twiddle_index,
  input  logic [13:0]          a_re,
  input  logic [13:0]          a_im,
  input  logic [13:0]          b_re,
  input  logic [13:0]          b_im,
  input  logic [15:0]          pilot_re,
  input  logic [15:0]          pilot_im,
  input  logic [TAG_WIDTH-1:0] tag_in,
  output logic                 out_valid,
  output logic [13:0]          out0_re,
  output logic [13:0]          out0_im,
  output logic [13:0]          out1_re,
  output logic [13:0]          out1_im,
  output logic [1:0]           out_range,
  output logic [TAG_WIDTH-1:0] tag_out
);

  localparam logic [1:0] MODE_FORWARD = 2'd0;
  localparam logic [1:0] MODE_INVERSE = 2'd1;

  // Catch the codes that have no defined function
  assert property (@(posedge clk) disable iff (!rst_n) !(issue_valid && (mode == 2'd3 || shift == 2'd3)))
    else $error("bpd_lane: mode or shift code 3 issued");

  // Valid pipeline on the free clock
  logic [3:0] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      out_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[2:0], issue_valid};
      out_valid <= stage_valid[3];
    end
  end

  // Gate the datapath while nothing is in flight
  logic datapath_enable;
  logic gated_clk;

  assign datapath_enable = issue_valid | (|stage_valid);

  // The gate also opens while rst_n is low, so gated registers with a reset see
  // clock edges during reset even when a simulation starts with rst_n already low.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (datapath_enable || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // The datapath registers below have no reset. Nothing downstream uses them
  // unless the matching valid bit is set, and that bit is only set after the
  // data has been written.

  // Stage 0: input registers
  logic [1:0]           input_mode;
  logic [1:0]           input_shift;
  logic [6:0]           input_index;
  logic signed [13:0]   input_a_re;
  logic signed [13:0]   input_a_im;
  logic signed [13:0]   input_b_re;
  logic signed [13:0]   input_b_im;
  logic signed [15:0]   input_pilot_re;
  logic signed [15:0]   input_pilot_im;
  logic [TAG_WIDTH-1:0] input_tag;

  always_ff @(posedge gated_clk) begin
    input_mode <= mode;
    input_shift <= shift;
    input_index <= twiddle_index;
    input_a_re <= a_re;
    input_a_im <= a_im;
    input_b_re <= b_re;
    input_b_im <= b_im;
    input_pilot_re <= pilot_re;
    input_pilot_im <= pilot_im;
    input_tag <= tag_in;
  end

  // Stage 1: block floating point shift
  logic signed [13:0] a_re_shifted;
  logic signed [13:0] a_im_shifted;
  logic signed [13:0] b_re_shifted;
  logic signed [13:0] b_im_shifted;

  assign a_re_shifted = input_a_re >>> input_shift;
  assign a_im_shifted = input_a_im >>> input_shift;
  assign b_re_shifted = input_b_re >>> input_shift;
  assign b_im_shifted = input_b_im >>> input_shift;

  // Look up the twiddle
  logic [15:0] cos_value;
  logic [15:0] sin_value;

  bpd_twiddle u_twiddle (
    .index     (input_index),
    .cos_value (cos_value),
    .sin_value (sin_value)
  );

  // Encode a weight as radix-4 Booth digits, three select bits per digit:
  // negate, times two, times one
  localparam int DIGITS = 8;

  function automatic logic [3*DIGITS-1:0] booth_encode(input logic [15:0] weight);
    logic [16:0]         weight_bits;
    logic [2:0]          window;
    logic [3*DIGITS-1:0] digits;
    weight_bits = {weight, 1'b0};
    for (int digit = 0; digit < DIGITS; digit++) begin
      window = weight_bits[2*digit +: 3];
      digits[3*digit +: 3] = {window[2], (window == 3'b100) | (window == 3'b011), window[1] ^ window[0]};
    end
    return digits;
  endfunction

  // Select the multiplier operands. Each part is a sum of two products,
  // re = operand_re * weight_re + rotated_im * weight_im and
  // im = rotated_re * weight_im + operand_im * weight_re. The signs of the
  // complex multiply sit in the rotated operands, so the forward butterfly's
  // conjugate twiddle needs no negated sine, only other rotated operands.
  logic signed [14:0] operand_re_next;
  logic signed [14:0] operand_im_next;
  logic signed [14:0] rotated_re_next;
  logic signed [14:0] rotated_im_next;
  logic signed [15:0] weight_re_next;
  logic signed [15:0] weight_im_next;
  logic signed [13:0] direct_re_next;
  logic signed [13:0] direct_im_next;

  always_comb begin
    if (input_mode == MODE_FORWARD) begin
      operand_re_next = 15'(a_re_shifted) - 15'(b_re_shifted);
      operand_im_next = 15'(a_im_shifted) - 15'(b_im_shifted);
      rotated_re_next = 15'(b_re_shifted) - 15'(a_re_shifted);
      rotated_im_next = 15'(a_im_shifted) - 15'(b_im_shifted);
      weight_re_next = cos_value;
      weight_im_next = sin_value;
      direct_re_next = a_re_shifted + b_re_shifted;
      direct_im_next = a_im_shifted + b_im_shifted;
    end else if (input_mode == MODE_INVERSE) begin
      operand_re_next = 15'(b_re_shifted);
      operand_im_next = 15'(b_im_shifted);
      rotated_re_next = 15'(b_re_shifted);
      rotated_im_next = -15'(b_im_shifted);
      weight_re_next = cos_value;
      weight_im_next = sin_value;
      direct_re_next = a_re_shifted;
      direct_im_next = a_im_shifted;
    end else begin
      operand_re_next = 15'(a_re_shifted);
      operand_im_next = 15'(a_im_shifted);
      rotated_re_next = 15'(a_re_shifted);
      rotated_im_next = -15'(a_im_shifted);
      weight_re_next = input_pilot_re;
      weight_im_next = input_pilot_im;
      direct_re_next = '0;
      direct_im_next = '0;
    end
  end

  logic [3*DIGITS-1:0] weight_re_encoded;
  logic [3*DIGITS-1:0] weight_im_encoded;

  assign weight_re_encoded = booth_encode(weight_re_next);
  assign weight_im_encoded = booth_encode(weight_im_next);

  logic [1:0]           operand_mode;
  logic signed [14:0]   operand_re;
  logic signed [14:0]   operand_im;
  logic signed [14:0]   rotated_re;
  logic signed [14:0]   rotated_im;
  logic [3*DIGITS-1:0]  weight_re_digits;
  logic [3*DIGITS-1:0]  weight_im_digits;
  logic signed [13:0]   operand_direct_re;
  logic signed [13:0]   operand_direct_im;
  logic [TAG_WIDTH-1:0] operand_tag;

  always_ff @(posedge gated_clk) begin
    operand_mode <= input_mode;
    operand_re <= operand_re_next;
    operand_im <= operand_im_next;
    rotated_re <= rotated_re_next;
    rotated_im <= rotated_im_next;
    weight_re_digits <= weight_re_encoded;
    weight_im_digits <= weight_im_encoded;
    operand_direct_re <= direct_re_next;
    operand_direct_im <= direct_im_next;
    operand_tag <= input_tag;
  end

  // Stage 2: partial products in carry-save form. The sums are kept modulo
  // 2^29, which holds every result bit used.
  localparam int SUM_WIDTH = 29;
  localparam int PART_ROWS = 2 * DIGITS + 3;

  // Build the row of Booth digit j times x. The row's top bit is inverted, so
  // it needs no sign extension, and a negative digit is left one short of its
  // two's complement. The negation rows and the offset row make up both, and
  // the offset row also holds the rounding constant.
  function automatic logic [SUM_WIDTH-1:0] booth_row(input logic [14:0] x, input logic [3*DIGITS-1:0] digits, input int digit);
    logic [2:0]  select;
    logic [16:0] selected;
    logic [16:0] row;
    select = digits[3*digit +: 3];
    if (select[0]) begin
      selected = {{2{x[14]}}, x};
    end else if (select[1]) begin
      selected = {x[14], x, 1'b0};
    end else begin
      selected = '0;
    end
    row = selected ^ {17{select[2]}};
    return SUM_WIDTH'({~row[16], row[15:0]}) << (2 * digit);
  endfunction

  function automatic logic [SUM_WIDTH-1:0] booth_negations(input logic [3*DIGITS-1:0] digits);
    logic [SUM_WIDTH-1:0] negations;
    negations = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      negations[2*digit] = digits[3*digit+2];
    end
    return negations;
  endfunction

  function automatic logic [SUM_WIDTH-1:0] round_offset();
    logic [SUM_WIDTH-1:0] offset;
    offset = SUM_WIDTH'(1) << 14;
    for (int digit = 0; digit < DIGITS; digit++) begin
      offset = offset - (SUM_WIDTH'(2) << (16 + 2 * digit));
    end
    return offset;
  endfunction

  localparam logic [SUM_WIDTH-1:0] ROUND_OFFSET = round_offset();

  function automatic logic [2*SUM_WIDTH-1:0] compress(input logic [SUM_WIDTH-1:0] first,
                                                      input logic [SUM_WIDTH-1:0] second,
                                                      input logic [SUM_WIDTH-1:0] third);
    logic [SUM_WIDTH-1:0] sum;
    logic [SUM_WIDTH-1:0] carry;
    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
  endfunction

  logic [SUM_WIDTH-1:0] re_rows [PART_ROWS];
  logic [SUM_WIDTH-1:0] im_rows [PART_ROWS];

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_rows
    assign re_rows[digit] = booth_row(operand_re, weight_re_digits, digit);
    assign re_rows[DIGITS + digit] = booth_row(rotated_im, weight_im_digits, digit);
    assign im_rows[digit] = booth_row(rotated_re, weight_im_digits, digit);
    assign im_rows[DIGITS + digit] = booth_row(operand_im, weight_re_digits, digit);
  end

  assign re_rows[2 * DIGITS] = booth_negations(weight_re_digits);
  assign re_rows[2 * DIGITS + 1] = booth_negations(weight_im_digits);
  assign re_rows[2 * DIGITS + 2] = ROUND_OFFSET;
  assign im_rows[2 * DIGITS] = booth_negations(weight_im_digits);
  assign im_rows[2 * DIGITS + 1] = booth_negations(weight_re_digits);
  assign im_rows[2 * DIGITS + 2] = ROUND_OFFSET;

  // Reduce each part to two rows with 3:2 compressors
  logic [SUM_WIDTH-1:0] re_level [PART_ROWS];
  logic [SUM_WIDTH-1:0] im_level [PART_ROWS];
  logic [SUM_WIDTH-1:0] re_next_level [PART_ROWS];
  logic [SUM_WIDTH-1:0] im_next_level [PART_ROWS];

  always_comb begin
    int count;
    int groups;
    for (int row = 0; row < PART_ROWS; row++) begin
      re_level[row] = re_rows[row];
      im_level[row] = im_rows[row];
    end
    count = PART_ROWS;
    for (int pass = 0; pass < 8; pass++) begin
      groups = count / 3;
      for (int row = 0; row < PART_ROWS; row++) begin
        re_next_level[row] = re_level[row];
        im_next_level[row] = im_level[row];
      end
      if (count > 2) begin
        for (int group = 0; group < PART_ROWS / 3; group++) begin
          if (group < groups) begin
            {re_next_level[2*group+1], re_next_level[2*group]}
              = compress(re_level[3*group], re_level[3*group+1], re_level[3*group+2]);
            {im_next_level[2*group+1], im_next_level[2*group]}
              = compress(im_level[3*group], im_level[3*group+1], im_level[3*group+2]);
          end
        end
        for (int row = 0; row < PART_ROWS; row++) begin
          if (row >= 3 * groups && row < count) begin
            re_next_level[row - groups] = re_level[row];
            im_next_level[row - groups] = im_level[row];
          end
        end
        count = count - groups;
      end
      for (int row = 0; row < PART_ROWS; row++) begin
        re_level[row] = re_next_level[row];
        im_level[row] = im_next_level[row];
      end
    end
  end

  logic [1:0]           partial_mode;
  logic [SUM_WIDTH-1:0] partial_re_sum;
  logic [SUM_WIDTH-1:0] partial_re_carry;
  logic [SUM_WIDTH-1:0] partial_im_sum;
  logic [SUM_WIDTH-1:0] partial_im_carry;
  logic signed [13:0]   partial_direct_re;
  logic signed [13:0]   partial_direct_im;
  logic [TAG_WIDTH-1:0] partial_tag;

  always_ff @(posedge gated_clk) begin
    partial_mode <= operand_mode;
    partial_re_sum <= re_level[0];
    partial_re_carry <= re_level[1];
    partial_im_sum <= im_level[0];
    partial_im_carry <= im_level[1];
    partial_direct_re <= operand_direct_re;
    partial_direct_im <= operand_direct_im;
    partial_tag <= operand_tag;
  end

  // Stage 3: add and round the products
  logic [SUM_WIDTH-1:0] product_re_sum;
  logic [SUM_WIDTH-1:0] product_im_sum;

  assign product_re_sum = partial_re_sum + partial_re_carry;
  assign product_im_sum = partial_im_sum + partial_im_carry;

  logic [1:0]           product_mode;
  logic signed [13:0]   product_re;
  logic signed [13:0]   product_im;
  logic signed [13:0]   product_direct_re;
  logic signed [13:0]   product_direct_im;
  logic [TAG_WIDTH-1:0] product_tag;

  always_ff @(posedge gated_clk) begin
    product_mode <= partial_mode;
    product_re <= product_re_sum[28:15];
    product_im <= product_im_sum[28:15];
    product_direct_re <= partial_direct_re;
    product_direct_im <= partial_direct_im;
    product_tag <= partial_tag;
  end

  // Stage 4: butterfly outputs
  logic signed [13:0] out0_re_next;
  logic signed [13:0] out0_im_next;
  logic signed [13:0] out1_re_next;
  logic signed [13:0] out1_im_next;

  always_comb begin
    if (product_mode == MODE_FORWARD) begin
      out0_re_next = product_direct_re;
      out0_im_next = product_direct_im;
      out1_re_next = product_re;
      out1_im_next = product_im;
    end else if (product_mode == MODE_INVERSE) begin
      out0_re_next = product_direct_re + product_re;
      out0_im_next = product_direct_im + product_im;
      out1_re_next = product_direct_re - product_re;
      out1_im_next = product_direct_im - product_im;
    end else begin
      out0_re_next = product_re;
      out0_im_next = product_im;
      out1_re_next = '0;
      out1_im_next = '0;
    end
  end

  // Classify the output range for the next step's shift
  function automatic logic outside_medium(input logic [13:0] value);
    return value[13] ^ value[12];
  endfunction

  function automatic logic outside_small(input logic [13:0] value);
    return (value[13] ^ value[12]) | (value[12] ^ value[11]);
  endfunction

  logic range_wide;
  logic range_medium;

  assign range_wide = outside_medium(out0_re_next) | outside_medium(out0_im_next)
                    | outside_medium(out1_re_next) | outside_medium(out1_im_next);
  assign range_medium = outside_small(out0_re_next) | outside_small(out0_im_next)
                      | outside_small(out1_re_next) | outside_small(out1_im_next);

  always_ff @(posedge gated_clk) begin
    out0_re <= out0_re_next;
    out0_im <= out0_im_next;
    out1_re <= out1_re_next;
    out1_im <= out1_im_next;
    out_range <= range_wide ? 2'd2 : {1'b0, range_medium};
    tag_out <= product_tag;
  end

endmodule

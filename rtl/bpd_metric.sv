// Channel metric

module bpd_metric (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [13:0] re,
  input  logic [13:0] im,
  input  logic [15:0] recip,
  input  logic [5:0]  exponent,
  output logic        out_valid,
  output logic [14:0] metric
);

  // Catch an exponent beyond the largest that the transforms can produce
  assert property (@(posedge clk) disable iff (!rst_n) !(in_valid && exponent > 6'd40))
    else $error("bpd_metric: exponent above 40");

  // Valid pipeline
  logic [4:0] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      out_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[3:0], in_valid};
      out_valid <= stage_valid[4];
    end
  end

  // The datapath registers below have no reset. Each is written in the cycle
  // its valid bit is set, and nothing reads it otherwise.

  // Stage 0: input registers
  logic signed [13:0] input_re;
  logic signed [13:0] input_im;
  logic [15:0]        input_recip;
  logic [5:0]         input_exponent;

  always_ff @(posedge clk) begin
    input_re <= re;
    input_im <= im;
    input_recip <= recip;
    input_exponent <= exponent;
  end

  // Fold the scale into one right shift of the product taken 15 bits wider,
  // 27 + k - 2E. A negative value means a left shift of 15 or more, which
  // saturates any nonzero product.
  logic signed [7:0] scale_shift;

  assign scale_shift = 8'sd27 + 8'($unsigned(input_recip[15:11])) - 8'({input_exponent, 1'b0});

  // Stage 1: squares in carry-save form, modulo 2^28, which holds the largest
  // magnitude 2^27
  localparam int SQUARE_WIDTH = 28;
  localparam int DIGITS = 7;
  localparam int SQUARE_ROWS = 2 * DIGITS + 3;

  // Build the row of radix-4 Booth digit j of x times x. The row's top bit is
  // inverted, so it needs no sign extension, and a negative digit is left one
  // short of its two's complement. The negation rows and the offset row make
  // up both.
  function automatic logic [SQUARE_WIDTH-1:0] square_row(input logic [13:0] x, input int digit);
    logic [14:0] x_bits;
    logic [2:0]  window;
    logic [15:0] selected;
    logic [15:0] row;
    x_bits = {x, 1'b0};
    window = x_bits[2*digit +: 3];
    if (window[1] ^ window[0]) begin
      selected = {{2{x[13]}}, x};
    end else if ((window == 3'b100) | (window == 3'b011)) begin
      selected = {x[13], x, 1'b0};
    end else begin
      selected = '0;
    end
    row = selected ^ {16{window[2]}};
    return SQUARE_WIDTH'({~row[15], row[14:0]}) << (2 * digit);
  endfunction

  function automatic logic [SQUARE_WIDTH-1:0] square_negations(input logic [13:0] x);
    logic [SQUARE_WIDTH-1:0] negations;
    negations = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      negations[2*digit] = x[2*digit+1];
    end
    return negations;
  endfunction

  function automatic logic [SQUARE_WIDTH-1:0] square_offset();
    logic [SQUARE_WIDTH-1:0] offset;
    offset = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      offset = offset - (SQUARE_WIDTH'(2) << (15 + 2 * digit));
    end
    return offset;
  endfunction

  localparam logic [SQUARE_WIDTH-1:0] SQUARE_OFFSET = square_offset();

  function automatic logic [2*SQUARE_WIDTH-1:0] compress_square(input logic [SQUARE_WIDTH-1:0] first,
                                                                input logic [SQUARE_WIDTH-1:0] second,
                                                                input logic [SQUARE_WIDTH-1:0] third);
    logic [SQUARE_WIDTH-1:0] sum;
    logic [SQUARE_WIDTH-1:0] carry;
    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
  endfunction

  logic [SQUARE_WIDTH-1:0] square_rows [SQUARE_ROWS];

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_square_rows
    assign square_rows[digit] = square_row(input_re, digit);
    assign square_rows[DIGITS + digit] = square_row(input_im, digit);
  end

  assign square_rows[2 * DIGITS] = square_negations(input_re);
  assign square_rows[2 * DIGITS + 1] = square_negations(input_im);
  assign square_rows[2 * DIGITS + 2] = SQUARE_OFFSET;

  // Reduce the squares to two rows with 3:2 compressors
  logic [SQUARE_WIDTH-1:0] square_level [SQUARE_ROWS];
  logic [SQUARE_WIDTH-1:0] square_next_level [SQUARE_ROWS];

  always_comb begin
    int count;
    int groups;
    for (int row = 0; row < SQUARE_ROWS; row++) begin
      square_level[row] = square_rows[row];
    end
    count = SQUARE_ROWS;
    for (int pass = 0; pass < 8; pass++) begin
      groups = count / 3;
      for (int row = 0; row < SQUARE_ROWS; row++) begin
        square_next_level[row] = square_level[row];
      end
      if (count > 2) begin
        for (int group = 0; group < SQUARE_ROWS / 3; group++) begin
          if (group < groups) begin
            {square_next_level[2*group+1], square_next_level[2*group]}
              = compress_square(square_level[3*group], square_level[3*group+1], square_level[3*group+2]);
          end
        end
        for (int row = 0; row < SQUARE_ROWS; row++) begin
          if (row >= 3 * groups && row < count) begin
            square_next_level[row - groups] = square_level[row];
          end
        end
        count = count - groups;
      end
      for (int row = 0; row < SQUARE_ROWS; row++) begin
        square_level[row] = square_next_level[row];
      end
    end
  end

  logic [SQUARE_WIDTH-1:0] square_sum;
  logic [SQUARE_WIDTH-1:0] square_carry;
  logic [11:0]             square_mantissa;
  logic [5:0]              square_shift;
  logic                    square_saturate;
  logic                    square_zero;

  always_ff @(posedge clk) begin
    square_sum <= square_level[0];
    square_carry <= square_level[1];
    square_mantissa <= {1'b1, input_recip[10:0]};
    square_shift <= scale_shift[5:0];
    square_saturate <= scale_shift < 0;
    square_zero <= input_recip == 16'hFFFF;
  end

  // Stage 2: squared magnitude
  logic [27:0] magnitude;
  logic [11:0] magnitude_mantissa;
  logic [5:0]  magnitude_shift;
  logic        magnitude_saturate;
  logic        magnitude_zero;

  always_ff @(posedge clk) begin
    magnitude <= square_sum + square_carry;
    magnitude_mantissa <= square_mantissa;
    magnitude_shift <= square_shift;
    magnitude_saturate <= square_saturate;
    magnitude_zero <= square_zero;
  end

  // Stage 3: product with the mantissa in carry-save form, one row per
  // mantissa bit. The product is below 2^39.
  localparam int PRODUCT_WIDTH = 39;
  localparam int PRODUCT_ROWS = 12;

  function automatic logic [2*PRODUCT_WIDTH-1:0] compress_product(input logic [PRODUCT_WIDTH-1:0] first,
                                                                  input logic [PRODUCT_WIDTH-1:0] second,
                                                                  input logic [PRODUCT_WIDTH-1:0] third);
    logic [PRODUCT_WIDTH-1:0] sum;
    logic [PRODUCT_WIDTH-1:0] carry;
    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
  endfunction

  logic [PRODUCT_WIDTH-1:0] product_level [PRODUCT_ROWS];
  logic [PRODUCT_WIDTH-1:0] product_next_level [PRODUCT_ROWS];

  always_comb begin
    int count;
    int groups;
    for (int row = 0; row < PRODUCT_ROWS; row++) begin
      product_level[row] = PRODUCT_WIDTH'(magnitude & {28{magnitude_mantissa[row]}}) << row;
    end
    count = PRODUCT_ROWS;
    for (int pass = 0; pass < 8; pass++) begin
      groups = count / 3;
      for (int row = 0; row < PRODUCT_ROWS; row++) begin
        product_next_level[row] = product_level[row];
      end
      if (count > 2) begin
        for (int group = 0; group < PRODUCT_ROWS / 3; group++) begin
          if (group < groups) begin
            {product_next_level[2*group+1], product_next_level[2*group]}
              = compress_product(product_level[3*group], product_level[3*group+1], product_level[3*group+2]);
          end
        end
        for (int row = 0; row < PRODUCT_ROWS; row++) begin
          if (row >= 3 * groups && row < count) begin
            product_next_level[row - groups] = product_level[row];
          end
        end
        count = count - groups;
      end
      for (int row = 0; row < PRODUCT_ROWS; row++) begin
        product_level[row] = product_next_level[row];
      end
    end
  end

  // Add the low half here, where the reduction leaves time, and the high half
  // with its carry in the next stage
  localparam int LOW_WIDTH = 16;

  logic [LOW_WIDTH:0] low_sum;

  assign low_sum = product_level[0][LOW_WIDTH-1:0] + product_level[1][LOW_WIDTH-1:0];

  logic [PRODUCT_WIDTH-1:LOW_WIDTH] scaled_sum;
  logic [PRODUCT_WIDTH-1:LOW_WIDTH] scaled_carry;
  logic [LOW_WIDTH:0]               scaled_low;
  logic [5:0]                       scaled_shift;
  logic                             scaled_saturate;
  logic                             scaled_zero;

  always_ff @(posedge clk) begin
    scaled_sum <= product_level[0][PRODUCT_WIDTH-1:LOW_WIDTH];
    scaled_carry <= product_level[1][PRODUCT_WIDTH-1:LOW_WIDTH];
    scaled_low <= low_sum;
    scaled_shift <= magnitude_shift;
    scaled_saturate <= magnitude_saturate;
    scaled_zero <= magnitude_zero;
  end

  // Stage 4: product of magnitude and mantissa
  logic [PRODUCT_WIDTH-1:0] product;
  logic [5:0]               product_shift;
  logic                     product_saturate;
  logic                     product_zero;

  always_ff @(posedge clk) begin
    product[PRODUCT_WIDTH-1:LOW_WIDTH] <= scaled_sum + scaled_carry + (PRODUCT_WIDTH - LOW_WIDTH)'(scaled_low[LOW_WIDTH]);
    product[LOW_WIDTH-1:0] <= scaled_low[LOW_WIDTH-1:0];
    product_shift <= scaled_shift;
    product_saturate <= scaled_saturate;
    product_zero <= scaled_zero;
  end

  // Stage 5: shift and saturate
  logic [54:0] shifted;
  logic        overflow;

  assign shifted = {1'b0, product, 15'd0} >> product_shift;
  assign overflow = product_saturate ? (product != '0) : (shifted[54:15] != '0);

  always_ff @(posedge clk) begin
    if (product_zero) begin
      metric <= '0;
    end else if (overflow) begin
      metric <= 15'h7FFF;
    end else begin
      metric <= shifted[14:0];
    end
  end

endmodule

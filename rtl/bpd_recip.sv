// Window power reciprocal

module bpd_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [30:0] power,
  output logic        out_valid,
  output logic [15:0] word
);

  localparam int DIVIDE_STAGES = 6;

  // Valid pipeline
  logic [DIVIDE_STAGES:0] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      out_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[DIVIDE_STAGES-1:0], in_valid};
      out_valid <= stage_valid[DIVIDE_STAGES];
    end
  end

  // The datapath registers below have no reset. Each is written in the cycle
  // its valid bit is set, and nothing reads it otherwise.

  // Register the input
  logic [30:0] input_power;

  always_ff @(posedge clk) begin
    input_power <= power;
  end

  // Find the leading one
  logic [4:0] leading_one;

  always_comb begin
    leading_one = '0;
    for (int i = 0; i < 31; i++) begin
      if (input_power[i]) begin
        leading_one = 5'(i);
      end
    end
  end

  // Move the leading one to bit 30, so the top 12 bits are the divisor
  logic [30:0] normalized;

  assign normalized = input_power << (5'd30 - leading_one);

  // One restoring division step with a dividend bit of one
  function automatic logic [12:0] divide_step(input logic [11:0] remainder, input logic [11:0] divisor);
    logic [12:0] trial;
    logic [12:0] difference;
    trial = {remainder, 1'b1};
    difference = trial - {1'b0, divisor};
    if (trial >= {1'b0, divisor}) begin
      return {1'b1, difference[11:0]};
    end
    return {1'b0, trial[11:0]};
  endfunction

  // Divide 2^23 - 1 by the normalized power, two quotient bits per stage.
  // The remainder starts at 2047, the top eleven bits of the dividend.
  logic        zero_power [DIVIDE_STAGES];
  logic [4:0]  exponent [DIVIDE_STAGES];
  logic [11:0] divisor [DIVIDE_STAGES];
  logic [11:0] remainder [DIVIDE_STAGES];
  logic [11:0] quotient [DIVIDE_STAGES];

  always_ff @(posedge clk) begin
    zero_power[0] <= input_power == '0;
    exponent[0] <= leading_one;
    divisor[0] <= normalized[30:19];
    remainder[0] <= 12'd2047;
    quotient[0] <= '0;
  end

  for (genvar stage = 1; stage < DIVIDE_STAGES; stage++) begin : g_divide
    logic [12:0] first_step;
    logic [12:0] second_step;

    assign first_step = divide_step(remainder[stage-1], divisor[stage-1]);
    assign second_step = divide_step(first_step[11:0], divisor[stage-1]);

    always_ff @(posedge clk) begin
      zero_power[stage] <= zero_power[stage-1];
      exponent[stage] <= exponent[stage-1];
      divisor[stage] <= divisor[stage-1];
      remainder[stage] <= second_step[11:0];
      quotient[stage] <= {quotient[stage-1][9:0], first_step[12], second_step[12]};
    end
  end

  // Last two quotient bits and the output word
  logic [12:0] last_first_step;
  logic [12:0] last_second_step;
  logic [11:0] mantissa;

  assign last_first_step = divide_step(remainder[DIVIDE_STAGES-1], divisor[DIVIDE_STAGES-1]);
  assign last_second_step = divide_step(last_first_step[11:0], divisor[DIVIDE_STAGES-1]);
  assign mantissa = {quotient[DIVIDE_STAGES-1][9:0], last_first_step[12], last_second_step[12]};

  always_ff @(posedge clk) begin
    if (zero_power[DIVIDE_STAGES-1]) begin
      word <= 16'hFFFF;
    end else begin
      word <= {exponent[DIVIDE_STAGES-1], mantissa[10:0]};
    end
  end

endmodule

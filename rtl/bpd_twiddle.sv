// Twiddle lookup

module bpd_twiddle (
  input  logic [6:0]  index,
  output logic [15:0] cos_value,
  output logic [15:0] sin_value
);

  `include "bpd_twiddle_table.svh"

  // Unfold the quarter wave over k = 0 to 127, entry k in bits 16k+15:16k
  function automatic logic [2047:0] unfold_cosine();
    logic [2047:0] table_value;
    for (int k = 0; k < 128; k++) begin
      if (k <= 64) begin
        table_value[16*k +: 16] = quarter_wave(k);
      end else begin
        table_value[16*k +: 16] = -quarter_wave(128 - k);
      end
    end
    return table_value;
  endfunction

  function automatic logic [2047:0] unfold_sine();
    logic [2047:0] table_value;
    for (int k = 0; k < 128; k++) begin
      if (k <= 64) begin
        table_value[16*k +: 16] = quarter_wave(64 - k);
      end else begin
        table_value[16*k +: 16] = quarter_wave(k - 64);
      end
    end
    return table_value;
  endfunction

  // Resolve the fold and the sign at elaboration, so each output is a plain 7-input table
  localparam logic [2047:0] COSINE = unfold_cosine();
  localparam logic [2047:0] SINE = unfold_sine();

  assign cos_value = COSINE[16*index +: 16];
  assign sin_value = SINE[16*index +: 16];

endmodule

// Report unit

module bpd_report (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        det_valid,
  input  logic [63:0] det_data,
  input  logic        resp_valid,
  input  logic [63:0] resp_data,
  output logic        report_queued,
  output logic        report_dropped,
  output logic [63:0] rpt_data,
  output logic        rpt_valid,
  input  logic        rpt_ready
);

  // Queue the report ahead of a response in the same cycle
  logic [3:0] fifo_count;
  logic [2:0] write_pointer;
  logic [2:0] response_pointer;
  logic [2:0] read_pointer;
  logic       report_push;
  logic       response_push;
  logic       pop;

  // Judge room on the count at the start of the cycle. A word leaving in
  // that cycle frees no room, which keeps the late rpt_ready out of the push.
  assign report_push      = det_valid & (fifo_count != 4'd8);
  assign response_push    = resp_valid & (det_valid ? (fifo_count < 4'd7) : (fifo_count != 4'd8));
  assign response_pointer = write_pointer + {2'd0, report_push};
  assign report_queued    = report_push;
  assign report_dropped   = (det_valid & ~report_push) | (resp_valid & ~response_push);

  // Refill the output register whenever it is empty or being taken
  assign pop = (fifo_count != 4'd0) & (~rpt_valid | rpt_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count    <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      fifo_count    <= fifo_count + {3'd0, report_push} + {3'd0, response_push} - {3'd0, pop};
      write_pointer <= write_pointer + {2'd0, report_push} + {2'd0, response_push};
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
    end
  end

  // Store FIFO entries
  logic        storage_clk;
  logic [63:0] fifo_word [8];

  // The gate also opens while rst_n is low, so gated registers with a reset see
  // clock edges during reset even when a simulation starts with rst_n already low.
  clock_gate u_fifo_gate (
    .clk         (clk),
    .enable      (report_push || response_push || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (storage_clk)
  );

  // Entries are read only after a push has written them, so they have no reset.
  always_ff @(posedge storage_clk) begin
    for (int entry = 0; entry < 8; entry++) begin
      if (report_push && write_pointer == entry[2:0]) begin
        fifo_word[entry] <= det_data;
      end else if (response_push && response_pointer == entry[2:0]) begin
        fifo_word[entry] <= resp_data;
      end
    end
  end

  // Drive the output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
      rpt_data  <= '0;
    end else if (pop) begin
      rpt_valid <= 1'b1;
      rpt_data  <= fifo_word[read_pointer];
    end else if (rpt_ready) begin
      rpt_valid <= 1'b0;
    end
  end

endmodule

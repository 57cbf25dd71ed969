// Engine constants

package bpd_pkg;

  // Cycles from an input's valid cycle to its out_valid cycle
  localparam int LANE_LATENCY = 5;
  localparam int RECIP_LATENCY = 8;
  localparam int METRIC_LATENCY = 6;

  // Bank regions
  localparam logic [1:0] REGION_C0 = 2'd0;
  localparam logic [1:0] REGION_C1 = 2'd1;
  localparam logic [1:0] REGION_W = 2'd2;
  localparam logic [1:0] REGION_M = 2'd3;

  // Key of a region, with W following the channel in process
  function automatic logic [1:0] bank_key(input logic [1:0] region, input logic channel);
    logic [1:0] key;
    case (region)
      REGION_C1: key = 2'd2;
      REGION_W: key = channel ? 2'd0 : 2'd2;
      default: key = 2'd0;
    endcase
    return key;
  endfunction

  // Bank of region word index
  function automatic logic [1:0] bank_of(input logic [1:0] region, input logic [7:0] index,
                                         input logic channel);
    return {index[0], ^index} ^ bank_key(region, channel);
  endfunction

  // Word address inside the bank
  function automatic logic [7:0] bank_address(input logic [1:0] region, input logic [7:0] index);
    return {region, index[7:2]};
  endfunction

  // Tag carried through a lane with each issue
  typedef struct packed {
    logic       result;
    logic       bottom;
    logic [6:0] lag;
    logic       write0;
    logic [1:0] bank0;
    logic [7:0] address0;
    logic       write1;
    logic [1:0] bank1;
    logic [7:0] address1;
  } lane_tag_t;

  localparam int LANE_TAG_WIDTH = $bits(lane_tag_t);

  // Bank request register to operand register, in cycles
  localparam int XBAR_READ_LATENCY = 4;

  // Pad that makes the detection read-to-write distance odd
  localparam int METRIC_PAD = METRIC_LATENCY % 2;
  localparam int DETECT_READ_TO_WRITE = 5 + METRIC_LATENCY + METRIC_PAD;

  // Idle cycles between steps, from the pipeline depths
  localparam int DRAIN_LOAD = RECIP_LATENCY + 8;
  localparam int DRAIN_LANES = LANE_LATENCY + 7;
  localparam int DRAIN_DETECT = LANE_LATENCY + METRIC_LATENCY + METRIC_PAD + 12;

endpackage

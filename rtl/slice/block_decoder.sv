// Block decoder and scaler

module block_decoder
  import streamer_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,

  input  logic                            block_valid,
  input  logic [2:0]                      block_group,
  input  logic                            block_clear,
  input  logic                            block_dir,
  input  logic                            block_init,
  input  logic [3:0]                      block_width,
  input  logic                            block_reserved,
  input  logic [2:0]                      block_shift,
  input  logic [LANES*8-1:0]              block_payload,

  output logic                            term_valid,
  output logic [2:0]                      term_group,
  output logic                            term_clear,
  output logic [LANES-1:0][TERM_BITS-1:0] terms,
  output logic                            format_error
);

  logic [LANES-1:0][TERM_BITS-1:0] lane_terms;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic signed [8:0] one;
    logic signed [8:0] two;
    logic signed [8:0] four;
    logic signed [8:0] eight;
    logic signed [8:0] directed;
    logic signed [TERM_BITS-1:0] scaled;

    // Extract the lane at each width with its sign already applied, so the negations run beside the width select
    assign one = (block_payload[lane] ^ block_dir) ? 9'sd1 : -9'sd1;
    assign two = block_dir ? 9'(signed'(block_payload[2*lane +: 2])) : -9'(signed'(block_payload[2*lane +: 2]));
    assign four = block_dir ? 9'(signed'(block_payload[4*lane +: 4])) : -9'(signed'(block_payload[4*lane +: 4]));
    assign eight = block_dir ? 9'(signed'(block_payload[8*lane +: 8])) : -9'(signed'(block_payload[8*lane +: 8]));

    // Select the width, zero for width 0 and the reserved codes
    assign directed = ({9{block_width[0]}} & one)
                    | ({9{block_width[1]}} & two)
                    | ({9{block_width[2]}} & four)
                    | ({9{block_width[3]}} & eight);

    // Scale by 2^s, and by 2 more outside INIT mode
    assign scaled = TERM_BITS'(directed) <<< block_shift;
    assign lane_terms[lane] = block_init ? scaled : scaled <<< 1;
  end

  // Register the terms
  always_ff @(posedge clk)
    if (reset)
      term_valid <= 1'b0;
    else
      term_valid <= block_valid;

  always_ff @(posedge clk) begin
    term_group <= block_group;
    term_clear <= block_clear;
    terms      <= lane_terms;
  end

  // Keep a reserved width code until the next clear
  always_ff @(posedge clk)
    if (reset)
      format_error <= 1'b0;
    else if (block_valid && block_clear)
      format_error <= 1'b0;
    else if (block_valid && block_reserved)
      format_error <= 1'b1;

endmodule

// Row window and block aligner

module window_aligner
  import streamer_pkg::*;
#(
  parameter int GROUPS = 8,
  parameter int PAIRS  = 5
) (
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   pair_valid,
  input  logic [2:0]             pair_index,
  input  logic [2*WORD_BITS-1:0] pair_data,

  input  logic                   window_start,
  input  logic [3:0]             start_offset,
  input  logic                   command_dir,
  input  logic                   command_init,
  input  logic                   command_clear,

  output logic                   align_active,
  output logic                   block_valid,
  output logic [2:0]             block_group,
  output logic                   block_clear,
  output logic                   block_dir,
  output logic                   block_init,
  output logic [3:0]             block_width,
  output logic                   block_reserved,
  output logic [2:0]             block_shift,
  output logic [LANES*8-1:0]     block_payload
);

  localparam int WORDS = 2 * PAIRS;
  localparam int BLOCK_BYTES = 1 + LANES;
  localparam int BLOCK_BITS = 8 * BLOCK_BYTES;

  // The last header of a row lies at byte 15 + 17 * (GROUPS - 1) at most, in word 8 for eight groups
  localparam int HEADER_WORDS = (15 + BLOCK_BYTES * (GROUPS - 1)) / 16 + 1;

  logic [2*WORD_BITS-1:0] slot [PAIRS];
  logic [WORD_BITS-1:0] word [WORDS];

  logic [HEADER_WORDS-1:0] word_select;
  logic [3:0] byte_offset;
  logic [2:0] block_index;
  logic align_dir;
  logic align_init;
  logic align_clear;

  logic [2:0] header_code;
  logic [4:0] byte_plus_one;
  logic [4:0] byte_plus_three;
  logic [4:0] byte_plus_five;
  logic [4:0] byte_plus_nine;
  logic [3:0] next_byte;
  logic [1:0] word_step;
  logic [HEADER_WORDS-1:0] next_word_select;

  logic [WORD_BITS-1:0] first_word;
  logic [WORD_BITS-1:0] second_word;
  logic [BLOCK_BITS-1:0] aligned;

  // Fill the pair slots
  always_ff @(posedge clk)
    for (int pair = 0; pair < PAIRS; pair++)
      if (pair_valid && pair_index == 3'(pair))
        slot[pair] <= pair_data;

  for (genvar index = 0; index < WORDS; index++) begin : words
    assign word[index] = slot[index / 2][(index % 2) * WORD_BITS +: WORD_BITS];
  end

  // Pick the width code straight from the words to keep the offset loop short
  always_comb begin
    header_code = '0;
    for (int index = 0; index < HEADER_WORDS; index++)
      header_code = header_code | (word[index][8 * byte_offset +: 3] & {3{word_select[index]}});
  end

  // Add the block length to the byte offset, one adder for each width.
  // A length of 17 adds one byte and one whole word.
  assign byte_plus_one = {1'b0, byte_offset} + 5'd1;
  assign byte_plus_three = {1'b0, byte_offset} + 5'd3;
  assign byte_plus_five = {1'b0, byte_offset} + 5'd5;
  assign byte_plus_nine = {1'b0, byte_offset} + 5'd9;

  always_comb
    case (header_code)
      3'd1: begin
        next_byte = byte_plus_three[3:0];
        word_step = {1'b0, byte_plus_three[4]};
      end
      3'd2: begin
        next_byte = byte_plus_five[3:0];
        word_step = {1'b0, byte_plus_five[4]};
      end
      3'd3: begin
        next_byte = byte_plus_nine[3:0];
        word_step = {1'b0, byte_plus_nine[4]};
      end
      3'd4: begin
        next_byte = byte_plus_one[3:0];
        word_step = byte_plus_one[4] ? 2'd2 : 2'd1;
      end
      default: begin
        next_byte = byte_plus_one[3:0];
        word_step = {1'b0, byte_plus_one[4]};
      end
    endcase

  // Move the one-hot word select by the carried words
  always_comb
    case (word_step)
      2'd0:    next_word_select = word_select;
      2'd1:    next_word_select = word_select << 1;
      default: next_word_select = word_select << 2;
    endcase

  // Step through the blocks of a command
  always_ff @(posedge clk)
    if (reset) begin
      align_active <= 1'b0;
      block_index  <= '0;
      word_select  <= HEADER_WORDS'(1);
      byte_offset  <= '0;
    end else if (window_start) begin
      align_active <= 1'b1;
      block_index  <= '0;
      word_select  <= HEADER_WORDS'(1);
      byte_offset  <= start_offset;
    end else if (align_active) begin
      align_active <= block_index != 3'(GROUPS - 1);
      block_index  <= block_index + 3'd1;
      word_select  <= next_word_select;
      byte_offset  <= next_byte;
    end

  // Hold the command while its blocks pass
  always_ff @(posedge clk)
    if (window_start) begin
      align_dir   <= command_dir;
      align_init  <= command_init;
      align_clear <= command_clear;
    end

  // Select the two words of the block
  always_comb begin
    first_word  = '0;
    second_word = '0;
    for (int index = 0; index < HEADER_WORDS; index++) begin
      first_word  = first_word | (word[index] & {WORD_BITS{word_select[index]}});
      second_word = second_word | (word[index + 1] & {WORD_BITS{word_select[index]}});
    end
  end

  // Shift the block to byte 0
  assign aligned = BLOCK_BITS'({second_word, first_word} >> {byte_offset, 3'b000});

  // Register the aligned block, with the width decoded from the loop's own header code
  always_ff @(posedge clk)
    if (reset)
      block_valid <= 1'b0;
    else
      block_valid <= align_active;

  always_ff @(posedge clk) begin
    block_group    <= block_index;
    block_clear    <= align_clear;
    block_dir      <= align_dir;
    block_init     <= align_init;
    block_width    <= {header_code == 3'd4, header_code == 3'd3, header_code == 3'd2, header_code == 3'd1};
    block_reserved <= header_code > 3'd4;
    block_shift    <= aligned[5:3];
    block_payload  <= aligned[BLOCK_BITS-1:8];
  end

endmodule

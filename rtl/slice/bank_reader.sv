// Coupling bank reader

module bank_reader
  import streamer_pkg::*;
#(
  parameter int PAIRS = 5
) (
  input  logic                      clk,
  input  logic                      reset,

  input  logic                      command_valid,
  input  logic                      command_clear,
  input  logic [WORD_ADDR_BITS-1:0] command_word,

  input  logic                      write_valid,
  input  logic [WORD_ADDR_BITS-1:0] write_address,
  input  logic [WORD_BITS-1:0]      write_data,

  output logic                      window_start,
  output logic                      pair_valid,
  output logic [2:0]                pair_index,
  output logic [2*WORD_BITS-1:0]    pair_data
);

  localparam int BANKS = 8;
  localparam int ROW_ADDR_BITS = WORD_ADDR_BITS - 3;

  logic read_active;
  logic [2:0] pair_count;
  logic [WORD_ADDR_BITS-1:0] read_word;

  logic issue_first;
  logic issue;
  logic [WORD_ADDR_BITS-1:0] issue_word;

  logic [WORD_ADDR_BITS-2:0] even_word;
  logic [ROW_ADDR_BITS-1:0] even_row;
  logic [1:0] even_bank;
  logic [ROW_ADDR_BITS-1:0] odd_row;
  logic [1:0] odd_bank;

  logic [ROW_ADDR_BITS-1:0] even_address;
  logic [ROW_ADDR_BITS-1:0] odd_address;
  logic [BANKS-1:0] bank_enable;
  logic [WORD_BITS-1:0] read_data [BANKS];

  logic [1:0] even_select;
  logic [1:0] odd_select;
  logic odd_first;
  logic [WORD_BITS-1:0] even_data;
  logic [WORD_BITS-1:0] odd_data;

  // Take pair 0 from the command and later pairs from the counter
  assign issue_first = command_valid & ~command_clear;
  assign issue = issue_first | read_active;
  assign issue_word = read_active ? read_word : command_word;

  // Split the pair into its even and odd word
  assign even_word = issue_word[WORD_ADDR_BITS-1:1] + (WORD_ADDR_BITS-1)'(issue_word[0]);
  assign even_row = even_word[WORD_ADDR_BITS-2:2];
  assign even_bank = even_word[1:0];
  assign odd_row = issue_word[WORD_ADDR_BITS-1:3];
  assign odd_bank = issue_word[2:1];

  // Count the pairs of a command
  always_ff @(posedge clk)
    if (reset) begin
      read_active <= 1'b0;
      pair_count  <= '0;
    end else if (issue_first) begin
      read_active <= 1'b1;
      pair_count  <= 3'd1;
    end else if (read_active) begin
      read_active <= pair_count != 3'(PAIRS - 1);
      pair_count  <= pair_count + 3'd1;
    end

  // Step to the next pair
  always_ff @(posedge clk)
    read_word <= {issue_word[WORD_ADDR_BITS-1:1] + 1'b1, issue_word[0]};

  // Share one address bus per side, so hold delay is built once before the fan-out
  assign even_address = write_valid ? write_address[WORD_ADDR_BITS-1:3] : even_row;
  assign odd_address = write_valid ? write_address[WORD_ADDR_BITS-1:3] : odd_row;

  // Enable one bank per side for a read and one bank for a write
  for (genvar bank = 0; bank < BANKS; bank++) begin : banks
    localparam bit ODD = bank % 2 == 1;

    assign bank_enable[bank] = (issue & ((ODD ? odd_bank : even_bank) == 2'(bank / 2)))
                             | (write_valid & (write_address[2:0] == 3'(bank)));

    sram_256x128 memory (
      .clk   (clk),
      .ce    (bank_enable[bank]),
      .we    (write_valid),
      .addr  (ODD ? odd_address : even_address),
      .wdata (write_data),
      .rdata (read_data[bank])
    );
  end

  // Mark the pair whose data the banks show in the next cycle
  always_ff @(posedge clk)
    if (reset) begin
      window_start <= 1'b0;
      pair_valid   <= 1'b0;
    end else begin
      window_start <= command_valid;
      pair_valid   <= issue;
    end

  always_ff @(posedge clk) begin
    pair_index  <= read_active ? pair_count : 3'd0;
    even_select <= even_bank;
    odd_select  <= odd_bank;
    odd_first   <= issue_word[0];
  end

  // Select the banks and put the lower word first
  assign even_data = read_data[{even_select, 1'b0}];
  assign odd_data = read_data[{odd_select, 1'b1}];
  assign pair_data = odd_first ? {even_data, odd_data} : {odd_data, even_data};

endmodule

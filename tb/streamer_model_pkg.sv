// Coupling streamer reference model

package streamer_model_pkg;

  // Sizes
  localparam int SLICES = 4;
  localparam int FIELDS = 128;
  localparam int LANES = 16;
  localparam int GROUPS = FIELDS / LANES;
  localparam int FIELD_BITS = 20;
  localparam int FIELD_MAX = (1 << (FIELD_BITS - 1)) - 1;
  localparam int FIELD_MIN = -(1 << (FIELD_BITS - 1));
  localparam int SLICE_BYTES = 32768;
  localparam int SLICE_WORDS = 2048;
  localparam int WORD_BYTES = 16;
  localparam int ROWS = 512;
  localparam int POINTER_WORDS = 256;
  localparam int ROW_MIN_BYTES = GROUPS;
  localparam int ROW_MAX_BYTES = GROUPS * 17;
  localparam int SLICE_DATA_BITS = LANES * FIELD_BITS;
  localparam int FIELD_DATA_BITS = SLICES * SLICE_DATA_BITS;

  // Load packet header
  localparam logic [15:0] LOAD_MARKER = 16'hC0DE;
  localparam int TARGET_ALL = 4;
  localparam int TARGET_POINTER = 5;

  // AHB register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_FLIP_COUNT = 12'h008;
  localparam logic [11:0] REG_LOAD_COUNT = 12'h00C;
  localparam int CTRL_RUN = 0;
  localparam int CTRL_INIT = 1;
  localparam int CTRL_CLEAR = 2;
  localparam int STATUS_CORE_RESET = 0;
  localparam int STATUS_CORE_WAS_RESET = 1;
  localparam int STATUS_RUNNING = 2;
  localparam int STATUS_BUSY = 3;
  localparam int STATUS_FORMAT_ERROR = 4;
  localparam int STATUS_LOAD_ERROR = 5;

  typedef logic [127:0] word_t;
  typedef logic [SLICE_DATA_BITS-1:0] slice_data_t;
  typedef logic [FIELD_DATA_BITS-1:0] field_data_t;

  // Map a width code to bits per lane
  function automatic int width_of(int code);
    case (code)
      0: return 0;
      1: return 1;
      2: return 2;
      3: return 4;
      4: return 8;
      default: return 0;
    endcase
  endfunction

  // Limit a sum to the field range
  function automatic int sat20(int value);
    if (value > FIELD_MAX)
      return FIELD_MAX;
    if (value < FIELD_MIN)
      return FIELD_MIN;
    return value;
  endfunction

  // Deterministic random numbers (xorshift32), equal in every simulator
  class prng;
    int unsigned state;

    function new(int unsigned seed);
      state = seed * 32'h9E3779B9 + 32'h2545F491;
      if (state == 0)
        state = 32'h1234_5678;
      void'(next());
      void'(next());
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int count);
      return int'(next() % count);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    // Draw one call at a time, since the order inside an expression is not defined
    function word_t word();
      word_t value;
      for (int i = 0; i < 4; i++)
        value[32*i +: 32] = next();
      return value;
    endfunction
  endclass

  // One row of one slice: a header and a lane value for every block
  class row_spec;
    int code[GROUPS];
    int shift[GROUPS];
    int spare_bits[GROUPS];
    int lane[GROUPS][LANES];

    function int length();
      int total;
      total = 0;
      foreach (code[g])
        total += 1 + 2 * width_of(code[g]);
      return total;
    endfunction

    // Fill one block with random lanes of its width
    function void random_block(prng rng, int g, int block_code, int block_shift);
      int width;
      code[g] = block_code;
      shift[g] = block_shift;
      spare_bits[g] = 0;
      width = width_of(block_code);
      // Draw once for every lane, whatever the width, so that no simulator skips or repeats a draw
      for (int l = 0; l < LANES; l++) begin
        int unsigned draw;
        draw = rng.next();
        if (width == 0)
          lane[g][l] = 0;
        else if (width == 1)
          lane[g][l] = draw[0] ? -1 : 1;
        else
          lane[g][l] = int'(draw % (1 << width)) - (1 << (width - 1));
      end
    endfunction

    // Set every lane of one block to one value
    function void flat_block(int g, int block_code, int block_shift, int value);
      code[g] = block_code;
      shift[g] = block_shift;
      spare_bits[g] = 0;
      for (int l = 0; l < LANES; l++)
        lane[g][l] = width_of(block_code) == 0 ? 0 : value;
    endfunction

    // Draw a row of mixed widths, all codes legal
    function void random_row(prng rng, int max_code);
      foreach (code[g]) begin
        int block_code;
        block_code = rng.range(0, max_code);
        random_block(rng, g, block_code, rng.range(0, 7));
      end
    endfunction

    // Give every block one width
    function void uniform_row(prng rng, int block_code);
      foreach (code[g])
        random_block(rng, g, block_code, rng.range(0, 7));
    endfunction

    // Lay the row out as header and payload bytes
    function void encode(ref byte unsigned bytes[$]);
      bytes.delete();
      foreach (code[g]) begin
        int width;
        byte unsigned payload[16];
        width = width_of(code[g]);
        bytes.push_back(byte'((spare_bits[g] << 6) | (shift[g] << 3) | code[g]));
        foreach (payload[b])
          payload[b] = 0;
        for (int l = 0; l < LANES; l++) begin
          int bits;
          if (width == 1)
            bits = lane[g][l] < 0 ? 1 : 0;
          else
            bits = lane[g][l] & ((1 << width) - 1);
          for (int i = 0; i < width; i++) begin
            int position;
            position = l * width + i;
            if (bits[i])
              payload[position / 8] |= byte'(1 << (position % 8));
          end
        end
        for (int b = 0; b < 2 * width; b++)
          bytes.push_back(payload[b]);
      end
    endfunction
  endclass

  // Data that the bench intends to load: coupling bytes and pointer rows
  class coupling_image;
    byte unsigned bytes[SLICES][SLICE_BYTES];
    logic [63:0] pointer[ROWS];

    function new(prng rng);
      foreach (bytes[k, a])
        bytes[k][a] = byte'(rng.next());
      foreach (pointer[r])
        pointer[r] = 64'h0;
    endfunction

    // Write a row at a byte address, wrapping at the end of the slice
    function int put_row(int slice, int start, row_spec row);
      byte unsigned encoded[$];
      row.encode(encoded);
      foreach (encoded[i])
        bytes[slice][(start + i) % SLICE_BYTES] = encoded[i];
      return encoded.size();
    endfunction

    function void set_start(int row, int slice, int start);
      pointer[row][16*slice +: 16] = 16'(start % SLICE_BYTES);
    endfunction

    function word_t slice_word(int slice, int word);
      word_t value;
      for (int b = 0; b < WORD_BYTES; b++)
        value[8*b +: 8] = bytes[slice][(word % SLICE_WORDS) * WORD_BYTES + b];
      return value;
    endfunction

    function word_t pointer_word(int address);
      return {pointer[2 * (address % POINTER_WORDS) + 1], pointer[2 * (address % POINTER_WORDS)]};
    endfunction
  endclass

  // Build a header beat
  function automatic word_t header_beat(int target, int address);
    word_t beat;
    beat = '0;
    beat[15:0] = LOAD_MARKER;
    beat[18:16] = 3'(target);
    beat[30:20] = 11'(address);
    return beat;
  endfunction

  typedef enum int {PARSE_HEADER, PARSE_DATA, PARSE_DROP} parse_state_t;

  // Reference model of the streamer as seen at its ports
  class streamer_model;
    byte unsigned image[SLICES][SLICE_BYTES];
    bit word_known[SLICES][SLICE_WORDS];
    logic [63:0] pointer[ROWS];
    bit pointer_known[ROWS];
    int field[SLICES][FIELDS];
    bit format_error;
    bit load_error;
    int unsigned flip_count;
    int unsigned load_count;
    parse_state_t parse_state;
    int target;
    int address;
    int decoded[SLICES][FIELDS];
    bit decode_reserved;
    string decode_problem;

    function new();
      foreach (word_known[k, w])
        word_known[k][w] = 0;
      foreach (pointer_known[r])
        pointer_known[r] = 0;
      core_reset();
    endfunction

    // Apply a core reset: fields, errors, counters and parser, not the memories
    function void core_reset();
      foreach (field[k, f])
        field[k][f] = 0;
      format_error = 0;
      load_error = 0;
      flip_count = 0;
      load_count = 0;
      parse_state = PARSE_HEADER;
      target = 0;
      address = 0;
    endfunction

    function void write_slice_word(int slice, int word, word_t data);
      for (int b = 0; b < WORD_BYTES; b++)
        image[slice][word * WORD_BYTES + b] = data[8*b +: 8];
      word_known[slice][word] = 1;
    endfunction

    // Take one accepted beat of the load port
    function string load_beat(word_t data, bit last);
      string note;
      note = "";
      case (parse_state)
        PARSE_HEADER: begin
          if (data[15:0] == LOAD_MARKER && data[18:16] <= TARGET_POINTER) begin
            target = data[18:16];
            address = data[30:20];
            if (target == TARGET_POINTER)
              address = address % POINTER_WORDS;
            parse_state = last ? PARSE_HEADER : PARSE_DATA;
            note = $sformatf("header target %0d address %0d%s", target, address, last ? " (empty)" : "");
          end else begin
            load_error = 1;
            parse_state = last ? PARSE_HEADER : PARSE_DROP;
            note = "bad header, dropped";
          end
        end
        PARSE_DATA: begin
          if (target == TARGET_POINTER) begin
            pointer[2 * address] = data[63:0];
            pointer[2 * address + 1] = data[127:64];
            pointer_known[2 * address] = 1;
            pointer_known[2 * address + 1] = 1;
            address = (address + 1) % POINTER_WORDS;
          end else begin
            for (int k = 0; k < SLICES; k++)
              if (target == TARGET_ALL || target == k)
                write_slice_word(k, address, data);
            address = (address + 1) % SLICE_WORDS;
          end
          load_count++;
          if (last)
            parse_state = PARSE_HEADER;
        end
        PARSE_DROP: begin
          if (last)
            parse_state = PARSE_HEADER;
        end
      endcase
      return note;
    endfunction

    function bit packet_open();
      return parse_state != PARSE_HEADER;
    endfunction

    function int start_of(int row, int slice);
      return int'(pointer[row][16*slice +: 15]);
    endfunction

    // Read the couplings of one row of one slice into decoded[slice]
    function bit decode_row(int slice, int start);
      int at;
      at = start;
      for (int g = 0; g < GROUPS; g++) begin
        byte unsigned header;
        int code;
        int width;
        int shift;
        byte unsigned payload[16];
        if (!word_known[slice][at / WORD_BYTES]) begin
          decode_problem = $sformatf("slice %0d reads unloaded byte %0d", slice, at);
          return 0;
        end
        header = image[slice][at];
        code = header[2:0];
        shift = header[5:3];
        width = width_of(code);
        if (code > 4)
          decode_reserved = 1;
        at = (at + 1) % SLICE_BYTES;
        for (int b = 0; b < 16; b++)
          payload[b] = 0;
        for (int b = 0; b < 2 * width; b++) begin
          if (!word_known[slice][at / WORD_BYTES]) begin
            decode_problem = $sformatf("slice %0d reads unloaded byte %0d", slice, at);
            return 0;
          end
          payload[b] = image[slice][at];
          at = (at + 1) % SLICE_BYTES;
        end
        for (int l = 0; l < LANES; l++) begin
          int value;
          value = 0;
          for (int i = 0; i < width; i++) begin
            int position;
            position = l * width + i;
            if (payload[position / 8][position % 8])
              value |= 1 << i;
          end
          if (width == 1)
            value = value ? -1 : 1;
          else if (width > 1 && value >= (1 << (width - 1)))
            value -= 1 << width;
          decoded[slice][16*g + l] = value * (1 << shift);
        end
      end
      return 1;
    endfunction

    // Apply an accepted flip; returns 0 when the row is not fully loaded
    function bit apply_flip(int index, bit dir, bit init);
      int scale;
      decode_reserved = 0;
      decode_problem = "";
      if (!pointer_known[index]) begin
        decode_problem = $sformatf("pointer row %0d is not loaded", index);
        return 0;
      end
      for (int k = 0; k < SLICES; k++)
        if (!decode_row(k, start_of(index, k)))
          return 0;
      scale = (init ? 1 : 2) * (dir ? 1 : -1);
      foreach (field[k, f])
        field[k][f] = sat20(field[k][f] + scale * decoded[k][f]);
      if (decode_reserved)
        format_error = 1;
      return 1;
    endfunction

    // Apply a clear command
    function void apply_clear();
      foreach (field[k, f])
        field[k][f] = 0;
      format_error = 0;
      load_error = 0;
    endfunction

    function slice_data_t slice_group(int slice, int g);
      slice_data_t data;
      for (int l = 0; l < LANES; l++)
        data[FIELD_BITS*l +: FIELD_BITS] = FIELD_BITS'(field[slice][16*g + l]);
      return data;
    endfunction

    function field_data_t group_data(int g);
      field_data_t data;
      for (int k = 0; k < SLICES; k++)
        data[SLICE_DATA_BITS*k +: SLICE_DATA_BITS] = slice_group(k, g);
      return data;
    endfunction

    // Check that every byte of a row is loaded, for the bench's own stimulus
    function bit row_loaded(int index);
      decode_problem = "";
      if (!pointer_known[index]) begin
        decode_problem = $sformatf("pointer row %0d is not loaded", index);
        return 0;
      end
      for (int k = 0; k < SLICES; k++)
        if (!decode_row(k, start_of(index, k)))
          return 0;
      return 1;
    endfunction
  endclass

endpackage

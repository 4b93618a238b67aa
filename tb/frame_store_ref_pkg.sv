// Transaction-level reference model of the frame store, used by the testbench
`timescale 1ns/1ps

package frame_store_ref_pkg;

  // Geometry
  localparam int FRAME_BEATS = 8192;
  localparam int LINE_BEATS = 32;
  localparam int BLOCKS = 1024;
  localparam int MAP_WORDS = 16;

  // Ring size and ID of the build, from the bench defines of its design
  // description. A missing define leaves 0, which the bench refuses at time 0.
`ifdef BENCH_RING_WORDS
  localparam int RING_WORDS = `BENCH_RING_WORDS;
`else
  localparam int RING_WORDS = 0;
`endif
`ifdef BENCH_ID
  localparam logic [31:0] BUILD_ID = `BENCH_ID;
  localparam bit BUILD_ID_GIVEN = 1'b1;
`else
  localparam logic [31:0] BUILD_ID = 32'h0;
  localparam bit BUILD_ID_GIVEN = 1'b0;
`endif

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_AVG_SHIFT = 12'h00C;
  localparam logic [11:0] ADDR_THRESH0 = 12'h010;
  localparam logic [11:0] ADDR_THRESH1 = 12'h014;
  localparam logic [11:0] ADDR_THRESH2 = 12'h018;
  localparam logic [11:0] ADDR_THRESH3 = 12'h01C;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h020;
  localparam logic [11:0] ADDR_COMMIT_COUNT = 12'h024;
  localparam logic [11:0] ADDR_OVERFLOW_COUNT = 12'h028;
  localparam logic [11:0] ADDR_MALFORMED_COUNT = 12'h02C;
  localparam logic [11:0] ADDR_SLOT_COUNT = 12'h030;
  localparam logic [11:0] ADDR_RING_LEVEL = 12'h034;

  // ID fields: bits 15:12 ring code, 11:8 version, 7:0 background points
  localparam logic [15:0] ID_NAME = 16'h4653;
  localparam logic [3:0] ID_VERSION = 4'h2;
  localparam int AVG_SHIFT_RESET = 2;
  localparam int THRESH_RESET = 'h0400;

  // Outcomes of a frame at the drain
  localparam int OUTCOME_OPEN = 0;
  localparam int OUTCOME_COMMITTED = 1;
  localparam int OUTCOME_OVERFLOW = 2;
  localparam int OUTCOME_MALFORMED = 3;

  typedef struct packed {
    logic [3:0][15:0] threshold;
    logic [3:0]       avg_shift;
  } frame_settings_t;

  function automatic frame_settings_t default_settings();
    frame_settings_t settings;
    for (int p = 0; p < 4; p++) begin
      settings.threshold[p] = 16'(THRESH_RESET);
    end
    settings.avg_shift = 4'(AVG_SHIFT_RESET);
    return settings;
  endfunction

  // Stimulus random numbers, independent of the simulator's own seeding
  class bench_random;
    bit [31:0] state;

    function new(int unsigned seed);
      state = seed ^ 32'h9E37_79B9;
      if (state == 0) begin
        state = 32'h1;
      end
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      return next() % limit;
    endfunction

    function int range(int low, int high);
      return low + int'(below(int'(high - low + 1)));
    endfunction
  endclass

  // Prediction and coding

  function automatic int median_edge(int a, int b, int n);
    int larger;
    int smaller;
    larger = (a > b) ? a : b;
    smaller = (a < b) ? a : b;
    if (n >= larger) begin
      return smaller;
    end
    if (n <= smaller) begin
      return larger;
    end
    return a + b - n;
  endfunction

  function automatic void block_residuals(input int pixel[64], output int residual[64]);
    int predicted;
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        if (r == 0 && c == 0) begin
          predicted = pixel[0];
        end else if (r == 0) begin
          predicted = pixel[c - 1];
        end else if (c == 0) begin
          predicted = pixel[8 * (r - 1)];
        end else begin
          predicted = median_edge(pixel[8 * r + c - 1], pixel[8 * (r - 1) + c], pixel[8 * (r - 1) + c - 1]);
        end
        residual[8 * r + c] = pixel[8 * r + c] - predicted;
      end
    end
  endfunction

  function automatic int residual_width(input int residual[64]);
    for (int width = 1; width < 9; width++) begin
      bit fits = 1'b1;
      for (int n = 0; n < 64; n++) begin
        if (residual[n] < -(1 << (width - 1)) || residual[n] > (1 << (width - 1)) - 1) begin
          fits = 1'b0;
        end
      end
      if (fits) begin
        return width;
      end
    end
    return 9;
  endfunction

  function automatic void append_slot(ref bit [63:0] words[$], input int block, input int pixel[64],
                                      input int unsigned sequence_number);
    int residual[64];
    int width;
    bit [63:0] header;
    bit [639:0] payload;
    bit [9:0] value;

    block_residuals(pixel, residual);
    width = residual_width(residual);

    header = '0;
    header[9:0] = 10'(block);
    header[13:10] = 4'(width);
    header[21:14] = 8'(pixel[0]);
    header[37:22] = 16'(sequence_number);
    words.push_back(header);

    payload = '0;
    for (int n = 0; n < 64; n++) begin
      value = 10'(residual[n]);
      for (int j = 0; j < width; j++) begin
        payload[n * width + j] = value[j];
      end
    end
    for (int i = 0; i < width; i++) begin
      words.push_back(payload[64 * i +: 64]);
    end
  endfunction

  // Region means in 8.8 fixed point, point 0 first
  function automatic void region_means(input int pixel[64], input int points, output int mean[4]);
    int quadrant[4];
    for (int q = 0; q < 4; q++) begin
      quadrant[q] = 0;
    end
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        quadrant[2 * (r / 4) + (c / 4)] += pixel[8 * r + c];
      end
    end
    for (int p = 0; p < 4; p++) begin
      mean[p] = 0;
    end
    case (points)
      4: begin
        for (int q = 0; q < 4; q++) begin
          mean[q] = quadrant[q] * 16;
        end
      end
      3: begin
        mean[0] = quadrant[0] * 16;
        mean[1] = quadrant[1] * 16;
        mean[2] = (quadrant[2] + quadrant[3]) * 8;
      end
      default: begin
        mean[0] = (quadrant[0] + quadrant[1]) * 8;
        mean[1] = (quadrant[2] + quadrant[3]) * 8;
      end
    endcase
  endfunction

  // Frame image in raster order

  class frame_image;
    bit [7:0] pixel[65536];

    function void fill(int level);
      for (int i = 0; i < 65536; i++) begin
        pixel[i] = 8'(level);
      end
    endfunction

    function void copy_from(frame_image other);
      pixel = other.pixel;
    endfunction

    function bit [63:0] beat(int index);
      bit [63:0] data;
      int start;
      start = (index / LINE_BEATS) * 256 + (index % LINE_BEATS) * 8;
      for (int i = 0; i < 8; i++) begin
        data[8 * i +: 8] = pixel[start + i];
      end
      return data;
    endfunction

    function void set_beat(int index, bit [63:0] data);
      int start;
      start = (index / LINE_BEATS) * 256 + (index % LINE_BEATS) * 8;
      for (int i = 0; i < 8; i++) begin
        pixel[start + i] = data[8 * i +: 8];
      end
    endfunction

    function int block_origin(int block);
      return (block / 32) * 8 * 256 + (block % 32) * 8;
    endfunction

    function void get_block(int block, output int value[64]);
      int origin;
      origin = block_origin(block);
      for (int r = 0; r < 8; r++) begin
        for (int c = 0; c < 8; c++) begin
          value[8 * r + c] = int'(pixel[origin + 256 * r + c]);
        end
      end
    endfunction

    function void put_block(int block, int value[64]);
      int origin;
      origin = block_origin(block);
      for (int r = 0; r < 8; r++) begin
        for (int c = 0; c < 8; c++) begin
          pixel[origin + 256 * r + c] = 8'(value[8 * r + c]);
        end
      end
    endfunction

    function int block_width(int block);
      int value[64];
      int residual[64];
      get_block(block, value);
      block_residuals(value, residual);
      return residual_width(residual);
    endfunction

    // Gentle diagonal texture between 160 and 191
    function void paint_scene(int phase);
      for (int y = 0; y < 256; y++) begin
        for (int x = 0; x < 256; x++) begin
          pixel[256 * y + x] = 8'(160 + ((x + 2 * y + phase) % 32));
        end
      end
    endfunction

    // Low noise on a level, plus one raised pixel that sets the width. The
    // noise stays below half of the raised step, so the width is exactly the
    // one asked for, and no two blocks code alike. A flat block with the
    // raised pixel is the fallback should a draw miss the width.
    function void paint_width_block(int block, int width, int level, bench_random random);
      int value[64];
      int residual[64];
      int spread;
      spread = (width >= 3) ? (1 << (width - 3)) : 0;
      if (spread > 32) begin
        spread = 32;
      end
      for (int n = 0; n < 64; n++) begin
        value[n] = level + ((spread > 0) ? int'(random.below(spread)) : 0);
      end
      if (width > 1) begin
        value[1] = value[0] + (1 << (width - 2));
      end
      block_residuals(value, residual);
      if (residual_width(residual) != width) begin
        for (int n = 0; n < 64; n++) begin
          value[n] = level;
        end
        if (width > 1) begin
          value[1] = level + (1 << (width - 2));
        end
      end
      put_block(block, value);
    endfunction

    function void paint_noise_block(int block, bench_random random, int low, int high);
      int value[64];
      for (int n = 0; n < 64; n++) begin
        value[n] = random.range(low, high);
      end
      put_block(block, value);
    endfunction

    // Uniform block offset: every mean moves by the same amount
    function void shift_block(int block, int offset);
      int value[64];
      get_block(block, value);
      for (int n = 0; n < 64; n++) begin
        value[n] = value[n] + offset;
        if (value[n] < 0) begin
          value[n] = 0;
        end
        if (value[n] > 255) begin
          value[n] = 255;
        end
      end
      put_block(block, value);
    endfunction

    // One quadrant raised by an offset, for per-point thresholds
    function void shift_quadrant(int block, int quadrant, int offset);
      int value[64];
      get_block(block, value);
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 4; c++) begin
          int n;
          n = 8 * (r + 4 * (quadrant / 2)) + c + 4 * (quadrant % 2);
          value[n] = value[n] + offset;
          if (value[n] < 0) begin
            value[n] = 0;
          end
          if (value[n] > 255) begin
            value[n] = 255;
          end
        end
      end
      put_block(block, value);
    endfunction

    // Quadrant set to an exact pixel sum, spread as evenly as it goes
    function void set_quadrant_sum(int block, int quadrant, int sum);
      int value[64];
      int index;
      get_block(block, value);
      index = 0;
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 4; c++) begin
          value[8 * (r + 4 * (quadrant / 2)) + c + 4 * (quadrant % 2)] = sum / 16 + ((index < sum % 16) ? 1 : 0);
          index++;
        end
      end
      put_block(block, value);
    endfunction
  endclass

  // One frame as the model expects it at the drain

  class frame_record;
    int unsigned sequence_number;
    bit seeding;
    bit aborted;
    int beats_taken;
    longint first_cycle;
    longint last_cycle;
    bit [63:0] words[$];
    int slot_words[$];

    // filled in when the drained words are matched
    int outcome;
    int first_word;

    function new();
      outcome = OUTCOME_OPEN;
      first_word = -1;
    endfunction

    function int size();
      return words.size();
    endfunction

    // Slots appended before a ring of this many free words ran out
    function int slots_fitting(int free_words);
      int used;
      int count;
      if (free_words < MAP_WORDS) begin
        return 0;
      end
      used = MAP_WORDS;
      count = 0;
      foreach (slot_words[i]) begin
        if (used + slot_words[i] > free_words) begin
          return count;
        end
        used += slot_words[i];
        count++;
      end
      return count;
    endfunction
  endclass

  // Background, seeding, settings and sequence numbers

  class frame_store_model;
    int points;
    int background[BLOCKS][4];
    bit seed_pending;
    bit background_valid;
    bit overflow_seen;
    int unsigned frame_starts;
    frame_settings_t registers;

    bit open;
    bit open_seeding;
    bit open_relearn_again;
    int unsigned open_sequence;
    frame_settings_t open_settings;
    longint open_first_cycle;

    // Background bank accesses that the schedule gives for the blocks processed,
    // by column parity, counted over the model's life and not cleared by a reset
    longint background_reads[2];
    longint background_writes[2];

    function new(int points_in_build);
      points = points_in_build;
      background_reads = '{0, 0};
      background_writes = '{0, 0};
      core_reset();
    endfunction

    function void core_reset();
      for (int b = 0; b < BLOCKS; b++) begin
        for (int p = 0; p < 4; p++) begin
          background[b][p] = 0;
        end
      end
      seed_pending = 1'b1;
      background_valid = 1'b0;
      overflow_seen = 1'b0;
      frame_starts = 0;
      registers = default_settings();
      open = 1'b0;
      open_seeding = 1'b0;
      open_relearn_again = 1'b0;
      open_sequence = 0;
      open_settings = default_settings();
      open_first_cycle = 0;
    endfunction

    function void relearn();
      seed_pending = 1'b1;
      if (open) begin
        open_relearn_again = 1'b1;
      end
    endfunction

    // STATUS.OVERFLOW_SEEN follows the drops counted in OVERFLOW_COUNT
    function void frame_dropped();
      overflow_seen = 1'b1;
    endfunction

    function void clear_counters();
      overflow_seen = 1'b0;
    endfunction

    function void start_frame(longint cycle);
      open = 1'b1;
      open_seeding = seed_pending;
      open_relearn_again = 1'b0;
      open_sequence = frame_starts % 65536;
      open_settings = registers;
      open_first_cycle = cycle;
      frame_starts++;
    endfunction

    // Close the open frame after beats_taken beats, complete or aborted
    function frame_record end_frame(frame_image received, int beats_taken, longint last_cycle);
      frame_record record;
      bit significant[BLOCKS];
      int value[64];
      int mean[4];
      int difference;
      bit [63:0] map_word;
      int slot_start;

      record = new();
      record.sequence_number = open_sequence;
      record.seeding = open_seeding;
      record.aborted = (beats_taken < FRAME_BEATS);
      record.beats_taken = beats_taken;
      record.first_cycle = open_first_cycle;
      record.last_cycle = last_cycle;

      for (int b = 0; b < BLOCKS; b++) begin
        int last_beat;
        significant[b] = 1'b0;
        last_beat = (8 * (b / 32) + 7) * LINE_BEATS + (b % 32);
        if (last_beat < beats_taken) begin
          bit unchanged;
          received.get_block(b, value);
          region_means(value, points, mean);
          unchanged = !open_seeding;
          for (int p = 0; p < points; p++) begin
            if (mean[p] != background[b][p]) begin
              unchanged = 1'b0;
            end
            if (open_seeding) begin
              background[b][p] = mean[p];
            end else begin
              difference = mean[p] - background[b][p];
              if ((difference < 0 ? -difference : difference) > int'(open_settings.threshold[p])) begin
                significant[b] = 1'b1;
              end
              background[b][p] = background[b][p] + (difference >>> open_settings.avg_shift);
            end
          end

          // One read a block, and a write-back unless the means equal the stored word
          background_reads[b % 2]++;
          if (!unchanged) begin
            background_writes[b % 2]++;
          end
        end
      end

      if (!record.aborted) begin
        for (int j = 0; j < MAP_WORDS; j++) begin
          for (int i = 0; i < 64; i++) begin
            map_word[i] = significant[64 * j + i];
          end
          record.words.push_back(map_word);
        end
        for (int b = 0; b < BLOCKS; b++) begin
          if (significant[b]) begin
            received.get_block(b, value);
            slot_start = record.words.size();
            append_slot(record.words, b, value, open_sequence);
            record.slot_words.push_back(record.words.size() - slot_start);
          end
        end
        if (open_seeding && !open_relearn_again) begin
          seed_pending = 1'b0;
          background_valid = 1'b1;
        end
      end else begin
        // An aborted frame still appends the slots of every strip it completed,
        // because the abort waits behind that strip's coding.
        for (int b = 0; b < (beats_taken / (8 * LINE_BEATS)) * 32; b++) begin
          if (significant[b]) begin
            bit [63:0] slot[$];
            received.get_block(b, value);
            append_slot(slot, b, value, open_sequence);
            record.slot_words.push_back(slot.size());
          end
        end
      end

      open = 1'b0;
      return record;
    endfunction
  endclass

endpackage

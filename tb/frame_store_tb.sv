// Self-checking top-level testbench of the frame store
`timescale 1ns/1ps

module frame_store_tb;

  import frame_store_ref_pkg::*;

  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real PCLK_PHASE_NS = 3.713;
  localparam int COMMIT_LATENCY = 600;
  localparam int DRAIN_SLACK = 8;
  localparam int APB_WAIT_LIMIT = 64;
  localparam int RESET_WINDOW_PCLK = 4;
  localparam int RESET_WINDOW_CLK = 3;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_PATTERN = 3;
  localparam int READY_AWAY = 4;

  // The serializer's absence after a commit, and the words that the drain's
  // FIFO takes from the ring while drn_ready is held low
  localparam int AWAY_CYCLES = 2048;
  localparam int DRAIN_FIFO_WORDS = 4;

  // Background points of the design under test
`ifdef BG_POINTS
  localparam int POINTS = `BG_POINTS;
`else
  localparam int POINTS = 4;
`endif

  typedef struct {
    int frame_start_beat;
    int stop_after;
    int skip_beat;
    int drop_line_start;
    int extra_line_start;
    int gap_percent;
    int gap_before;
    int second_gap_before;
  } send_options_t;

  // Ports
  logic        clk;
  logic        rst_n;
  logic        pix_valid;
  logic        pix_frame_start;
  logic        pix_line_start;
  logic [63:0] pix_data;
  logic        drn_valid;
  logic [63:0] drn_data;
  logic        drn_ready;
  logic        pclk;
  logic        presetn;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        test_mode;
  logic        scan_en;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  // Without BG_POINTS the design stands as it is, because the sign-off bench
  // must not override its parameters.
`ifdef BG_POINTS
  frame_store #(
    .BG_POINTS (POINTS)
  ) dut (
`else
  frame_store dut (
`endif
    .clk             (clk),
    .rst_n           (rst_n),
    .pix_valid       (pix_valid),
    .pix_frame_start (pix_frame_start),
    .pix_line_start  (pix_line_start),
    .pix_data        (pix_data),
    .drn_valid       (drn_valid),
    .drn_data        (drn_data),
    .drn_ready       (drn_ready),
    .pclk            (pclk),
    .presetn         (presetn),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Bench state
  real clk_period_ns;
  string test_list;
  string test_names[$];
  string test_name;
  int unsigned first_seed;
  int unsigned seed;
  int errors;
  bit checks_enabled;
  longint cycle;
  int release_edges;

  frame_store_model model;
  frame_image scene;
  frame_image received;
  bench_random stimulus;
  bench_random ready_random;

  // pixel port as the core sees it
  bit tracker_open;
  int tracker_position;
  real last_frame_start_ns;

  // frames and drained words of the current epoch
  frame_record frames[$];
  logic [63:0] drained_word[$];
  longint drained_cycle[$];
  real drained_ns[$];
  bit offer_pending;
  logic [63:0] offer_data;

  // matching state
  int match_frame;
  int match_word;
  int delivered_words;
  bit match_broken;
  int count_commit;
  int count_overflow;
  int count_malformed;
  int count_slot_low;
  int count_slot_high;

  // pixel driver progress
  int sent_beat;
  int frames_sent;

  // drain ready driver
  int ready_mode;
  int ready_percent;
  int ready_run;
  bit ready_state;
  int ready_low_index;
  bit away_done;
  int away_left;
  longint away_start;

  // APB master
  bit apb_abandon_on_reset;
  bit apb_in_access;
  real apb_complete_ns;

  function automatic void fail(string message);
    errors++;
    if (errors <= 25) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // Clocks

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 8.47;
    end
    #2;
    forever begin
      clk = 1'b1;
      #(clk_period_ns / 2.0);
      clk = 1'b0;
      #(clk_period_ns / 2.0);
    end
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_PHASE_NS);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  // Core reset seen from the bench

  always @(negedge rst_n) begin
    release_edges = 0;
    offer_pending = 1'b0;
    if (model != null) begin
      close_epoch();
    end
  end

  always @(negedge rst_n) begin
    #0.05;
    if (checks_enabled && drn_valid !== 1'b0) begin
      fail("drn_valid is not 0 right after rst_n fell");
    end
  end

  // Clock edge monitor: pixel framing, drain transfers and drain protocol
  always @(posedge clk) begin
    bit core_active;

    cycle = cycle + 1;
    // The core takes beats from the third clk edge after rst_n rises, once
    // its two-flop reset synchronizer has released.
    core_active = (rst_n === 1'b1) && (release_edges >= 2);
    if (rst_n === 1'b1) begin
      if (release_edges < 1000) begin
        release_edges = release_edges + 1;
      end
    end else begin
      release_edges = 0;
    end

    // pixel beat
    if (core_active && pix_valid === 1'b1 && model != null) begin
      take_beat(pix_frame_start, pix_line_start, pix_data);
    end

    // drain
    if (checks_enabled) begin
      if (rst_n !== 1'b1) begin
        if (drn_valid !== 1'b0) begin
          fail("drn_valid is not 0 during core reset");
        end
        offer_pending = 1'b0;
      end else if (core_active) begin
        if ($isunknown(drn_valid)) begin
          fail("drn_valid is unknown");
        end else if (drn_valid && $isunknown(drn_data)) begin
          fail("drn_data is unknown while drn_valid is 1");
        end
        if (offer_pending) begin
          if (drn_valid !== 1'b1) begin
            fail($sformatf("drn_valid fell before the offered word 0x%016h transferred", offer_data));
          end else if (drn_data !== offer_data) begin
            fail($sformatf("drn_data changed from 0x%016h to 0x%016h before it transferred", offer_data, drn_data));
          end
        end
        if (drn_valid === 1'b1 && drn_ready === 1'b1) begin
          drained_word.push_back(drn_data);
          drained_cycle.push_back(cycle);
          drained_ns.push_back($realtime);
          offer_pending = 1'b0;
        end else begin
          offer_pending = (drn_valid === 1'b1);
          offer_data = drn_data;
        end
      end
    end
  end

  // The APB slave must stay quiet while presetn is low
  always @(posedge pclk) begin
    if (checks_enabled && presetn === 1'b0) begin
      if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0) begin
        fail("apb_pready or apb_pslverr is not 0 while presetn is low");
      end
    end
  end

  // Drain ready
  always @(negedge clk) begin
    case (ready_mode)
      READY_LOW: begin
        drn_ready = 1'b0;
      end
      READY_RANDOM: begin
        drn_ready = (ready_random.below(100) < ready_percent);
      end
      READY_AWAY: begin
        // away from the first word offered, then back for good
        if (!away_done && drn_valid === 1'b1) begin
          away_done = 1'b1;
          away_left = AWAY_CYCLES;
          away_start = cycle;
        end
        if (away_left > 0) begin
          away_left = away_left - 1;
          drn_ready = 1'b0;
        end else begin
          drn_ready = 1'b1;
        end
      end
      READY_PATTERN: begin
        // low for 1, 2, 3 and 5 cycles in turn, between short high runs
        if (ready_run > 0) begin
          ready_run = ready_run - 1;
        end else if (ready_state) begin
          ready_state = 1'b0;
          case (ready_low_index % 4)
            0: ready_run = 0;
            1: ready_run = 1;
            2: ready_run = 2;
            default: ready_run = 4;
          endcase
          ready_low_index = ready_low_index + 1;
        end else begin
          ready_state = 1'b1;
          ready_run = ready_random.range(0, 23);
        end
        drn_ready = ready_state;
      end
      default: begin
        drn_ready = 1'b1;
      end
    endcase
  end

  // Pixel framing: frame starts, line starts and aborts

  function automatic void take_beat(input logic frame_start, input logic line_start, input logic [63:0] data);
    if (frame_start === 1'b1) begin
      if (tracker_open) begin
        close_frame(tracker_position);
      end
      model.start_frame(cycle);
      tracker_open = 1'b1;
      last_frame_start_ns = $realtime;
      received.set_beat(0, data);
      tracker_position = 1;
    end else if (tracker_open) begin
      if (((tracker_position % LINE_BEATS) == 0) != (line_start === 1'b1)) begin
        close_frame(tracker_position);
      end else begin
        received.set_beat(tracker_position, data);
        tracker_position = tracker_position + 1;
      end
    end
    if (tracker_open && tracker_position == FRAME_BEATS) begin
      close_frame(FRAME_BEATS);
    end
  endfunction

  function automatic void close_frame(input int beats_taken);
    frame_record record;
    record = model.end_frame(received, beats_taken, cycle);
    frames.push_back(record);
    tracker_open = 1'b0;
  endfunction

  // Matching drained words against the model's records

  function automatic int drained_before(longint limit);
    int count;
    count = 0;
    foreach (drained_cycle[i]) begin
      if (drained_cycle[i] < limit) begin
        count++;
      end
    end
    return count;
  endfunction

  // Walk the frames in order. A record that must fit has to be next in the
  // drained words; one that may overflow is taken when it matches and is
  // otherwise counted as dropped. With truncated set, a core reset cut the
  // epoch short, so running out of drained words is allowed.
  function automatic void match_frames(input bit truncated);
    while (match_frame < frames.size() && !match_broken) begin
      frame_record record;
      int occupancy_max;
      int occupancy_min;
      int available;
      int compared;
      int first_difference;
      bit must_fit;
      bit must_drop;

      record = frames[match_frame];

      occupancy_max = delivered_words - drained_before(record.first_cycle);

      if (record.aborted) begin
        record.outcome = OUTCOME_MALFORMED;
        count_malformed++;
        count_slot_low += record.slots_fitting(RING_WORDS - occupancy_max);
        count_slot_high += record.slot_words.size();
        match_frame++;
        continue;
      end

      occupancy_min = delivered_words - drained_before(record.last_cycle + COMMIT_LATENCY) - DRAIN_SLACK;
      if (occupancy_min < 0) begin
        occupancy_min = 0;
      end
      must_fit = (occupancy_max + record.size() <= RING_WORDS);
      must_drop = !must_fit && (occupancy_min + record.size() > RING_WORDS);

      if (must_drop) begin
        record.outcome = OUTCOME_OVERFLOW;
        count_overflow++;
        model.frame_dropped();
        count_slot_low += record.slots_fitting(RING_WORDS - occupancy_max);
        count_slot_high += record.slots_fitting(RING_WORDS - occupancy_min);
        match_frame++;
        continue;
      end

      available = drained_word.size() - match_word;
      compared = (available < record.size()) ? available : record.size();
      first_difference = -1;
      for (int i = 0; i < compared; i++) begin
        if (drained_word[match_word + i] !== record.words[i]) begin
          first_difference = i;
          break;
        end
      end

      if (first_difference < 0 && compared == record.size()) begin
        record.outcome = OUTCOME_COMMITTED;
        record.first_word = match_word;
        match_word += record.size();
        delivered_words += record.size();
        count_commit++;
        count_slot_low += record.slot_words.size();
        count_slot_high += record.slot_words.size();
        match_frame++;
        continue;
      end

      if (truncated && first_difference < 0) begin
        // the reset came before this record was drained in full
        return;
      end

      if (!must_fit) begin
        record.outcome = OUTCOME_OVERFLOW;
        count_overflow++;
        model.frame_dropped();
        count_slot_low += record.slots_fitting(RING_WORDS - occupancy_max);
        count_slot_high += record.slots_fitting(RING_WORDS - occupancy_min);
        match_frame++;
        continue;
      end

      match_broken = 1'b1;
      if (first_difference < 0) begin
        fail($sformatf("record of frame %0d (sequence %0d) is incomplete: %0d of %0d words drained, last at %0.3f ns",
                       match_frame, record.sequence_number, compared, record.size(),
                       (drained_ns.size() > 0) ? drained_ns[drained_ns.size() - 1] : 0.0));
      end else begin
        string kind;
        kind = record.seeding ? "seeding frame" : "frame";
        fail($sformatf("%s %0d (sequence %0d) word %0d of %0d, drained at %0.3f ns: expected 0x%016h, seen 0x%016h",
                       kind, match_frame, record.sequence_number, first_difference,
                       record.size(), drained_ns[match_word + first_difference], record.words[first_difference],
                       drained_word[match_word + first_difference]));
        describe_word(record, first_difference);
      end
    end

    if (!truncated && !match_broken && match_word < drained_word.size()) begin
      match_broken = 1'b1;
      fail($sformatf("%0d drained words follow the last expected record, the first 0x%016h at %0.3f ns",
                     drained_word.size() - match_word, drained_word[match_word], drained_ns[match_word]));
    end
  endfunction

  function automatic void describe_word(frame_record record, int index);
    int position;
    if (index < MAP_WORDS) begin
      $display("  the word is map word %0d (blocks %0d to %0d)", index, 64 * index, 64 * index + 63);
      return;
    end
    position = MAP_WORDS;
    foreach (record.slot_words[i]) begin
      if (index < position + record.slot_words[i]) begin
        $display("  the word is word %0d of slot %0d, header 0x%016h (block %0d, width %0d)",
                 index - position, i, record.words[position], record.words[position][9:0],
                 record.words[position][13:10]);
        return;
      end
      position += record.slot_words[i];
    end
  endfunction

  // At a core reset the drained words so far must be a prefix of the
  // expected records, and the counters start again.
  function automatic void close_epoch();
    if (tracker_open) begin
      tracker_open = 1'b0;
    end
    match_frames(1'b1);
    if (checks_enabled) begin
      note($sformatf("core reset: %0d words drained, %0d of %0d frames matched, %0d words of a cut record",
                     drained_word.size(), match_frame, frames.size(), drained_word.size() - match_word));
    end
    model.core_reset();
    new_epoch();
  endfunction

  function automatic void new_epoch();
    frames.delete();
    drained_word.delete();
    drained_cycle.delete();
    drained_ns.delete();
    match_frame = 0;
    match_word = 0;
    delivered_words = 0;
    match_broken = 1'b0;
    clear_counts();
  endfunction

  function automatic void clear_counts();
    count_commit = 0;
    count_overflow = 0;
    count_malformed = 0;
    count_slot_low = 0;
    count_slot_high = 0;
  endfunction

  // Pixel driver

  function automatic send_options_t whole_frame();
    send_options_t options;
    options.frame_start_beat = 0;
    options.stop_after = FRAME_BEATS;
    options.skip_beat = -1;
    options.drop_line_start = -1;
    options.extra_line_start = -1;
    options.gap_percent = 0;
    options.gap_before = -1;
    options.second_gap_before = -1;
    return options;
  endfunction

  task automatic idle_cycle();
    @(negedge clk);
    pix_valid = 1'b0;
    // flags and data are don't care without pix_valid
    pix_frame_start = stimulus.below(2) == 1;
    pix_line_start = stimulus.below(2) == 1;
    pix_data = {stimulus.next(), stimulus.next()};
  endtask

  task automatic idle_pixels(input int count);
    repeat (count) begin
      idle_cycle();
    end
  endtask

  // Pixel driver. Every frame goes through this one process, which keeps
  // the bench small when it is compiled.
  frame_image request_image;
  send_options_t request_options;
  bit pixel_request;

  always begin
    wait (pixel_request === 1'b1);
    drive_frame(request_image, request_options);
    pixel_request = 1'b0;
  end

  task automatic drive_frame(input frame_image image, input send_options_t options);
    sent_beat = -1;
    for (int j = 0; j < options.stop_after && j < FRAME_BEATS; j++) begin
      if (j == options.skip_beat) begin
        continue;
      end
      if (j == options.gap_before || j == options.second_gap_before) begin
        idle_cycle();
      end
      if (options.gap_percent > 0) begin
        while (stimulus.below(100) < options.gap_percent) begin
          idle_cycle();
        end
      end
      @(negedge clk);
      pix_valid = 1'b1;
      if (j == options.frame_start_beat) begin
        pix_frame_start = 1'b1;
        // the line start is not read on a frame start
        pix_line_start = (frames_sent % 2) == 1;
      end else begin
        pix_frame_start = 1'b0;
        pix_line_start = (j % LINE_BEATS) == 0;
      end
      if (j == options.drop_line_start) begin
        pix_line_start = 1'b0;
      end
      if (j == options.extra_line_start) begin
        pix_line_start = 1'b1;
      end
      pix_data = image.beat(j);
      sent_beat = j;
    end
    sent_beat = -1;
    frames_sent++;
  endtask

  task automatic send_frame(input frame_image image, input send_options_t options);
    request_image = image;
    request_options = options;
    pixel_request = 1'b1;
    wait (pixel_request === 1'b0);
  endtask

  task automatic send_whole(input frame_image image);
    send_frame(image, whole_frame());
  endtask

  task automatic wait_beat(input int beat);
    while (sent_beat < beat) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  // APB master, one access at a time for every caller
  bit apb_request;
  bit request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [31:0] result_data;
  bit result_error;
  bit result_completed;

  bit request_checked;
  bit request_compare;
  logic [31:0] request_expected;
  logic [31:0] request_mask;
  string request_label;

  always begin
    wait (apb_request === 1'b1);
    apb_cycle(request_write, request_address, request_data, result_data, result_error, result_completed);
    if (request_checked) begin
      check_response();
    end
    apb_request = 1'b0;
  end

  // Expected apb_pslverr from the register map, and the read data when asked
  function automatic void check_response();
    bit expected_error;
    expected_error = request_write ? !address_writable(request_address) : !address_mapped(request_address);
    if (result_completed && result_error != expected_error) begin
      fail($sformatf("%s of 0x%08h at 0x%03h: apb_pslverr %0d, expected %0d", request_write ? "write" : "read",
                     request_write ? request_data : result_data, request_address, result_error, expected_error));
    end
    if (request_compare && (result_data & request_mask) !== (request_expected & request_mask)) begin
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", request_label, request_address,
                     result_data, request_expected, request_mask));
    end
  endfunction

  task automatic apb_cycle(input bit write, input logic [11:0] address, input logic [31:0] data,
                           output logic [31:0] read_data, output bit error, output bit completed);
    int waits;
    read_data = '0;
    error = 1'b0;
    completed = 1'b0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    apb_in_access = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_abandon_on_reset && presetn !== 1'b1) begin
        break;
      end
      if (apb_pready === 1'b1) begin
        completed = 1'b1;
        read_data = apb_prdata;
        error = (apb_pslverr === 1'b1);
        if ($isunknown(apb_pslverr)) begin
          fail($sformatf("apb_pslverr is unknown at the end of an access to 0x%03h", address));
        end
        break;
      end
      if (apb_pready !== 1'b0 && presetn === 1'b1) begin
        fail($sformatf("apb_pready is unknown during an access to 0x%03h", address));
      end
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB %s of 0x%03h got no apb_pready in %0d cycles", write ? "write" : "read", address, waits));
        break;
      end
    end
    apb_in_access = 1'b0;
    apb_complete_ns = $realtime;
    if (completed && write && !error) begin
      register_written(address, data);
    end
    if (completed && error && !write && read_data !== 32'h0) begin
      fail($sformatf("failed read of 0x%03h returned 0x%08h, not 0", address, read_data));
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_request_wait(input bit write, input logic [11:0] address, input logic [31:0] data,
                                  input bit checked, input bit compare, input logic [31:0] expected,
                                  input logic [31:0] mask, input string what);
    request_write = write;
    request_address = address;
    request_data = data;
    request_checked = checked;
    request_compare = compare;
    request_expected = expected;
    request_mask = mask;
    request_label = what;
    apb_request = 1'b1;
    wait (apb_request === 1'b0);
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit completed);
    apb_request_wait(write, address, data, 1'b0, 1'b0, 32'h0, 32'h0, "");
    read_data = result_data;
    error = result_error;
    completed = result_completed;
  endtask

  function automatic bit address_mapped(logic [11:0] address);
    return address[11:2] <= 10'(ADDR_RING_LEVEL >> 2);
  endfunction

  function automatic bit address_writable(logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    return word == ADDR_CTRL || word == ADDR_AVG_SHIFT || (word >= ADDR_THRESH0 && word < ADDR_FRAME_COUNT);
  endfunction

  // A successful write reaches the model. Writes are kept away from frame
  // starts, because one that completes within 8 clk cycles of a start may
  // apply to either frame.
  function automatic void register_written(logic [11:0] address, logic [31:0] data);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (tracker_open && ($realtime - last_frame_start_ns) < 10.0 * clk_period_ns) begin
      fail($sformatf("bench timing: write to 0x%03h completed %0.1f ns after a frame start",
                     address, $realtime - last_frame_start_ns));
    end
    if (word == ADDR_AVG_SHIFT) begin
      model.registers.avg_shift = data[3:0];
    end else if (word >= ADDR_THRESH0 && word < ADDR_FRAME_COUNT) begin
      model.registers.threshold[(word - ADDR_THRESH0) >> 2] = data[15:0];
    end else if (word == ADDR_CTRL) begin
      if (data[0]) begin
        model.relearn();
      end
      if (data[1]) begin
        match_frames(1'b0);
        clear_counts();
        model.clear_counters();
      end
    end
  endfunction

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    apb_request_wait(1'b1, address, data, 1'b1, 1'b0, 32'h0, 32'h0, "");
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data);
    apb_request_wait(1'b0, address, 32'h0, 1'b1, 1'b0, 32'h0, 32'h0, "");
    read_data = result_data;
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    apb_request_wait(1'b0, address, 32'h0, 1'b1, 1'b1, expected, mask, what);
  endtask

  // The build's ID, with the background points of this compile
  function automatic logic [31:0] expected_id();
    return {BUILD_ID[31:8], 8'(POINTS)};
  endfunction

  task automatic do_check_settings(input string what);
    check_read(ADDR_AVG_SHIFT, 32'(model.registers.avg_shift), 32'hFFFF_FFFF, what);
    for (int p = 0; p < 4; p++) begin
      check_read(ADDR_THRESH0 + 12'(4 * p), 32'(model.registers.threshold[p]), 32'hFFFF_FFFF, what);
    end
  endtask

  // Quiet points: pixels idle, every commit done, the ring drained

  task automatic do_settle();
    int quiet;
    int waited;
    ready_mode = READY_HIGH;
    wait_cycles(COMMIT_LATENCY);
    quiet = 0;
    waited = 0;
    while (quiet < 64) begin
      @(negedge clk);
      quiet = (drn_valid === 1'b1) ? 0 : quiet + 1;
      waited++;
      if (waited > 40000) begin
        fail("the drain did not go idle");
        break;
      end
    end
  endtask

  task automatic do_check_counters(input string what);
    logic [31:0] value;
    logic [31:0] status_mask;
    // an open frame may already have appended slots
    if (tracker_open) begin
      fail($sformatf("bench scenario: %s checks counters while a frame is open", what));
    end
    match_frames(1'b0);
    check_read(ADDR_FRAME_COUNT, model.frame_starts, 32'hFFFF_FFFF, {what, ", FRAME_COUNT"});
    apb_read(ADDR_SLOT_COUNT, value);
    // after a record mismatch the frame outcomes are unknown
    if (match_broken) begin
      note($sformatf("%s: outcome counters not checked after the mismatch", what));
    end else begin
      check_read(ADDR_COMMIT_COUNT, count_commit, 32'hFFFF_FFFF, {what, ", COMMIT_COUNT"});
      check_read(ADDR_OVERFLOW_COUNT, count_overflow, 32'hFFFF_FFFF, {what, ", OVERFLOW_COUNT"});
      check_read(ADDR_MALFORMED_COUNT, count_malformed, 32'hFFFF_FFFF, {what, ", MALFORMED_COUNT"});
      if (value < count_slot_low || value > count_slot_high) begin
        fail($sformatf("%s, SLOT_COUNT: reads %0d, expected %0d to %0d", what, value, count_slot_low,
                       count_slot_high));
      end
    end
    check_read(ADDR_RING_LEVEL, 32'h0, 32'hFFFF_FFFF, {what, ", RING_LEVEL"});
    check_read(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, {what, ", CTRL"});
    // OVERFLOW_SEEN is unknown after a mismatch, and BG_VALID may stay 1 while a relearn is pending
    status_mask = match_broken ? 32'hFFFF_FFFB : 32'hFFFF_FFFF;
    if (!model.seed_pending || !model.background_valid) begin
      check_read(ADDR_STATUS, {29'h0, model.overflow_seen, tracker_open, model.background_valid}, status_mask,
                 {what, ", STATUS"});
    end else begin
      check_read(ADDR_STATUS, {29'h0, model.overflow_seen, tracker_open, 1'b0}, status_mask & 32'hFFFF_FFFE,
                 {what, ", STATUS"});
    end
    note($sformatf("%s: %0d frame starts, %0d committed, %0d overflowed, %0d malformed, slots %0d",
                   what, model.frame_starts, count_commit, count_overflow, count_malformed, value));
  endtask

  // Checks that many steps share run in this one process, for the same reason
  localparam int COMMAND_SETTLE = 0;
  localparam int COMMAND_SETTINGS = 1;
  localparam int COMMAND_COUNTERS = 2;
  localparam int COMMAND_CHECKPOINT = 3;

  bit command_request;
  int command_kind;
  string command_label;

  always begin
    wait (command_request === 1'b1);
    case (command_kind)
      COMMAND_SETTLE: do_settle();
      COMMAND_SETTINGS: do_check_settings(command_label);
      COMMAND_COUNTERS: do_check_counters(command_label);
      default: begin
        do_settle();
        do_check_counters(command_label);
      end
    endcase
    command_request = 1'b0;
  end

  task automatic run_command(input int kind, input string what);
    command_kind = kind;
    command_label = what;
    command_request = 1'b1;
    wait (command_request === 1'b0);
  endtask

  task automatic check_settings(input string what);
    run_command(COMMAND_SETTINGS, what);
  endtask

  task automatic settle();
    run_command(COMMAND_SETTLE, "");
  endtask

  task automatic check_counters(input string what);
    run_command(COMMAND_COUNTERS, what);
  endtask

  task automatic checkpoint(input string what);
    run_command(COMMAND_CHECKPOINT, what);
  endtask

  task automatic expect_outcome(input int index, input int outcome, input string what);
    if (index >= frames.size()) begin
      fail($sformatf("%s: frame %0d was never seen at the pixel port", what, index));
    end else if (frames[index].outcome != outcome) begin
      fail($sformatf("%s: frame %0d (sequence %0d) has outcome %0d, expected %0d", what, index,
                     frames[index].sequence_number, frames[index].outcome, outcome));
    end
  endtask

  task automatic expect_size(input int index, input int words, input string what);
    if (index < frames.size() && frames[index].size() != words) begin
      fail($sformatf("bench scenario %s: frame %0d has %0d words, planned %0d", what, index,
                     frames[index].size(), words));
    end
  endtask

  // Resets

  task automatic start_test();
    ready_mode = READY_HIGH;
    // Two resets: a synchronizer that starts at 0 gives registers on gated clocks no
    // reset edge, so the second reset, which follows a release, is the one relied on.
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge clk);
    sram_schedule_pkg::arm();
    repeat (2) @(posedge pclk);
    #1;
    presetn = 1'b1;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    repeat (3) @(posedge pclk);
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (8) @(posedge clk);
    @(posedge pclk);
    #1;
    presetn = 1'b1;
    rst_n = 1'b1;
    checks_enabled = 1'b1;
    repeat (4) @(posedge pclk);
    repeat (RESET_WINDOW_CLK + 4) @(posedge clk);
    read_points();
  endtask

  task automatic read_points();
    logic [31:0] id;
    apb_read(ADDR_ID, id);
    if (id !== expected_id()) begin
      fail($sformatf("ID reads 0x%08h, expected 0x%08h (%0d-word ring, %0d background points)", id, expected_id(),
                     RING_WORDS, POINTS));
    end
  endtask

  // Wait out the bridge's view of a core reset: 4 pclk plus 3 clk, and a margin
  task automatic wait_reset_window();
    repeat (RESET_WINDOW_PCLK + 2) @(posedge pclk);
    repeat (RESET_WINDOW_CLK + 1) @(posedge clk);
  endtask

  // Scene painting

  function automatic void paint_random_blocks(frame_image image, int count, int first_block, int last_block);
    repeat (count) begin
      int block;
      int kind;
      block = stimulus.range(first_block, last_block);
      kind = stimulus.below(10);
      if (kind == 9) begin
        image.paint_noise_block(block, stimulus, 0, 255);
      end else begin
        image.paint_width_block(block, kind + 1, stimulus.range(20, 60), stimulus);
      end
    end
  endfunction

  function automatic void paint_width_range(frame_image image, int first_block, int count, int width, int level);
    for (int b = first_block; b < first_block + count; b++) begin
      image.paint_width_block(b, width, level, stimulus);
      if (image.block_width(b) != width) begin
        fail($sformatf("bench scenario: block %0d painted with width %0d codes at %0d", b, width,
                       image.block_width(b)));
      end
    end
  endfunction

  // Blocks from first_block whose slots take exactly this many words: width-9
  // blocks at level, then the remainder at small_level as one width-2 block
  // when it is odd and width-1 blocks
  function automatic void paint_slot_words(frame_image image, int first_block, int words, int level, int small_level);
    int wide;
    int remainder;
    int odd;
    int block;
    wide = words / 10;
    remainder = words % 10;
    if (remainder == 1) begin
      wide--;
      remainder = 11;
    end
    odd = remainder % 2;
    block = first_block;
    paint_width_range(image, block, wide, 9, level);
    block += wide;
    paint_width_range(image, block, odd, 2, small_level);
    block += odd;
    paint_width_range(image, block, (remainder - 3 * odd) / 2, 1, small_level);
  endfunction

  // Tests

  task automatic test_workload();
    apb_write(ADDR_AVG_SHIFT, 1);
    scene.paint_scene(0);
    send_whole(scene);
    for (int f = 1; f <= 4; f++) begin
      scene.paint_scene(0);
      paint_random_blocks(scene, 40 + 10 * f, 0, BLOCKS - 1);
      send_whole(scene);
    end
    idle_pixels(1);
    checkpoint("workload");
    workload_figures();
    check_background_accesses();
  endtask

  task automatic workload_figures();
    longint pixels_counted;
    longint drain_window_cycles;
    longint drain_window_words;
    longint all_first_beat;
    longint all_last_beat;
    longint window_start;
    longint window_end;
    real pixels_per_cycle;
    real words_per_cycle;
    pixels_counted = 0;
    drain_window_cycles = 0;
    drain_window_words = 0;
    window_start = -1;
    window_end = -1;
    if (frames.size() != 5) begin
      fail($sformatf("workload: %0d frames seen at the pixel port, 5 sent", frames.size()));
    end

    // Only frames that committed and matched the model count as processed
    foreach (frames[i]) begin
      if (frames[i].outcome != OUTCOME_COMMITTED) begin
        fail($sformatf("workload: frame %0d (sequence %0d) did not commit and match, outcome %0d", i,
                       frames[i].sequence_number, frames[i].outcome));
      end else begin
        longint first;
        longint last;
        pixels_counted += 65536;
        first = drained_cycle[frames[i].first_word];
        last = drained_cycle[frames[i].first_word + frames[i].size() - 1];
        // records that follow each other closely share one busy window
        if (window_end >= 0 && first <= window_end + 1) begin
          window_end = last;
        end else begin
          if (window_end >= 0) begin
            drain_window_cycles += window_end - window_start + 1;
          end
          window_start = first;
          window_end = last;
        end
        drain_window_words += frames[i].size();
      end
    end
    if (window_end >= 0) begin
      drain_window_cycles += window_end - window_start + 1;
    end
    if (frames.size() == 0) begin
      return;
    end
    all_first_beat = frames[0].first_cycle;
    all_last_beat = frames[frames.size() - 1].last_cycle;
    pixels_per_cycle = real'(pixels_counted) / real'(all_last_beat - all_first_beat + 1);
    words_per_cycle = (drain_window_cycles > 0) ? real'(drain_window_words) / real'(drain_window_cycles) : 0.0;
    $display("FIGURE pixels_per_cycle %0.3f", pixels_per_cycle);
    $display("FIGURE drain_words_per_cycle %0.3f", words_per_cycle);
    note($sformatf("%0d pixels over %0d input cycles, %0d words over %0d drain cycles", pixels_counted,
                   all_last_beat - all_first_beat + 1, drain_window_words, drain_window_cycles));
    if (pixels_per_cycle < 8.0) begin
      fail($sformatf("pixels_per_cycle %0.3f is below 8.0", pixels_per_cycle));
    end
    // This workload codes few blocks a strip, so packer writes take only a
    // few percent of the bank cycles from the drain.
    if (words_per_cycle < 0.9) begin
      fail($sformatf("drain_words_per_cycle %0.3f is below 0.9 with drn_ready held high", words_per_cycle));
    end
  endtask

  // Reads and write-backs seen at the background banks' pins since the first
  // reset, against one read a processed block and a write-back unless its means
  // equal the stored word
  function automatic void check_background_accesses();
    if (!sram_schedule_pkg::PINS_BOUND) begin
      note("background bank accesses not counted: this build has no checker at the SRAM pins");
      return;
    end
    for (int b = 0; b < 2; b++) begin
      longint reads;
      longint writes;
      reads = sram_schedule_pkg::background_reads[b];
      writes = sram_schedule_pkg::background_writes[b];
      if (sram_schedule_pkg::background_macros[b] != 1) begin
        fail($sformatf("bank schedule: %0d SRAM macros are named as background bank %0d, so its accesses are not counted",
                       sram_schedule_pkg::background_macros[b], b));
      end else if (reads != model.background_reads[b] || writes != model.background_writes[b]) begin
        fail($sformatf("bank schedule: background bank %0d made %0d reads and %0d write-backs, expected %0d and %0d", b,
                       reads, writes, model.background_reads[b], model.background_writes[b]));
      end else begin
        note($sformatf("background bank %0d: %0d reads and %0d write-backs, as expected", b, reads, writes));
      end
    end
  endfunction

  // A strip of 32 width-9 blocks at the end of a frame, then a one-block
  // frame, on a ring that the held drain has nearly filled. The background
  // follows each frame exactly (AVG_SHIFT 0), so only repainted blocks code.
  // The first frame of each pair is sized from the ring: 1,680 and 1,708
  // words on 2,048 words.
  task automatic test_worst_strip();
    int base;

    apb_write(ADDR_AVG_SHIFT, 0);
    scene.paint_scene(0);
    send_whole(scene);
    checkpoint("seeding frame");

    // fitting: the ring less 6 words, 1,680 + 336 + 26 on 2,048 words
    ready_mode = READY_LOW;
    base = model.frame_starts;
    paint_slot_words(scene, 32, RING_WORDS - 384, 30, 60);
    send_whole(scene);
    paint_width_range(scene, 992, 32, 9, 30);
    send_whole(scene);
    paint_width_range(scene, 5, 1, 9, 30);
    send_whole(scene);
    idle_pixels(1);
    wait_cycles(COMMIT_LATENCY);
    check_ring_level(RING_WORDS - 6, "full ring, held drain");
    checkpoint("fitting");
    expect_size(base, RING_WORDS - 368, "fitting");
    expect_size(base + 1, 336, "fitting");
    expect_size(base + 2, 26, "fitting");
    expect_outcome(base + 1, OUTCOME_COMMITTED, "fitting, strip frame");
    expect_outcome(base + 2, OUTCOME_COMMITTED, "fitting, one-block frame");

    // overflowing: 1,708 + 336 on 2,048 words leaves 4 free words for a 26-word record
    ready_mode = READY_LOW;
    base = model.frame_starts;
    paint_slot_words(scene, 32, RING_WORDS - 356, 96, 10);
    send_whole(scene);
    paint_width_range(scene, 992, 32, 9, 96);
    send_whole(scene);
    paint_width_range(scene, 6, 1, 9, 30);
    send_whole(scene);
    idle_pixels(1);
    wait_cycles(COMMIT_LATENCY);
    check_ring_level(RING_WORDS - 4, "full ring after a dropped frame");
    ready_mode = READY_HIGH;
    paint_width_range(scene, 7, 1, 4, 30);
    send_whole(scene);
    idle_pixels(1);
    checkpoint("overflowing");
    expect_size(base, RING_WORDS - 340, "overflowing");
    expect_size(base + 1, 336, "overflowing");
    expect_outcome(base + 1, OUTCOME_COMMITTED, "overflowing, strip frame");
    expect_outcome(base + 2, OUTCOME_OVERFLOW, "overflowing, one-block frame");
    expect_outcome(base + 3, OUTCOME_COMMITTED, "overflowing, next frame");

    ring_boundary();
  endtask

  // The last words of the ring. With the drain held, its FIFO takes 4 words of
  // the first record, so a record 12 words short of the ring leaves exactly 16
  // free. In turn: an unchanged frame's 16-word map reservation fits exactly
  // and RING_LEVEL reads the ring size, the same reservation fails with one
  // word less, and a one-block frame's 10-word slot fits exactly.
  task automatic ring_boundary();
    int base;
    int free_words;
    int second_words;
    int second_outcome;
    int level;
    string what;

    for (int round = 0; round < 3; round++) begin
      free_words = (round == 0) ? MAP_WORDS : (round == 1) ? MAP_WORDS - 1 : MAP_WORDS + 10;
      second_words = (round == 2) ? MAP_WORDS + 10 : MAP_WORDS;
      second_outcome = (second_words <= free_words) ? OUTCOME_COMMITTED : OUTCOME_OVERFLOW;
      level = RING_WORDS - free_words + ((second_outcome == OUTCOME_COMMITTED) ? second_words : 0);
      what = $sformatf("ring boundary, %0d words free for %0d", free_words, second_words);

      ready_mode = READY_LOW;
      base = model.frame_starts;
      if (round % 2 == 0) begin
        paint_slot_words(scene, 32, RING_WORDS - free_words + DRAIN_FIFO_WORDS - MAP_WORDS, 30, 60);
      end else begin
        paint_slot_words(scene, 32, RING_WORDS - free_words + DRAIN_FIFO_WORDS - MAP_WORDS, 96, 10);
      end
      send_whole(scene);
      idle_pixels(1);
      wait_cycles(COMMIT_LATENCY);
      check_read(ADDR_RING_LEVEL, RING_WORDS - free_words, 32'hFFFF_FFFF,
                 {what, ", RING_LEVEL before the second frame"});

      // A block in strip 0 gives a map that the 16 zero words of an
      // unchanged frame cannot match.
      if (round == 2) begin
        paint_width_range(scene, 24, 1, 9, 30);
      end
      send_whole(scene);
      idle_pixels(1);
      wait_cycles(COMMIT_LATENCY);
      expect_size(base, RING_WORDS - free_words + DRAIN_FIFO_WORDS, what);
      expect_size(base + 1, second_words, what);
      if (drained_word.size() != match_word) begin
        fail($sformatf("bench scenario: %s, %0d words drained while drn_ready was low", what,
                       drained_word.size() - match_word));
      end
      check_read(ADDR_RING_LEVEL, level, 32'hFFFF_FFFF, {what, ", RING_LEVEL after the second frame"});
      checkpoint(what);
      expect_outcome(base, OUTCOME_COMMITTED, {what, ", first record"});
      expect_outcome(base + 1, second_outcome, {what, ", second frame"});
    end
  endtask

  // Words still held by the drain's output stage count as read, so the
  // level may be a few words below the words waiting at the port.
  task automatic check_ring_level(input int words, input string what);
    logic [31:0] value;
    int waiting;
    waiting = words - (drained_word.size() - match_word);
    apb_read(ADDR_RING_LEVEL, value);
    if (value > words || value + DRAIN_SLACK < words) begin
      fail($sformatf("%s: RING_LEVEL reads %0d, expected %0d less at most %0d words in the drain", what, value,
                     words, DRAIN_SLACK));
    end
    if (waiting != words) begin
      note($sformatf("%s: %0d words already drained", what, words - waiting));
    end
  endtask

  // Frames sized from the ring: 2,216 words for the frame larger than the
  // ring on 2,048 words, and 1,016 words waiting while 1,216 run out of room.
  task automatic test_overflow();
    int base;
    int large_blocks;
    int waiting_blocks;

    apb_write(ADDR_AVG_SHIFT, 0);
    scene.paint_scene(0);
    send_whole(scene);

    // a frame larger than the ring, dropped while the drain runs
    base = model.frame_starts;
    for (int b = 0; b < 100; b++) begin
      scene.paint_width_block(b * 3, 9, 20 + b % 20, stimulus);
    end
    send_whole(scene);
    // 220 blocks in alternate places from block 400, as on 2,048 words, then the places between them
    large_blocks = (RING_WORDS - MAP_WORDS) / 10 + 17;
    for (int b = 0; b < large_blocks; b++) begin
      if (b < 220) begin
        scene.paint_width_block(400 + 2 * b + (b % 2), 9, 20 + b % 20, stimulus);
      end else begin
        scene.paint_width_block(401 + 2 * (b - 220) - (b % 2), 9, 20 + b % 20, stimulus);
      end
    end
    send_whole(scene);
    paint_random_blocks(scene, 10, 0, BLOCKS - 1);
    send_whole(scene);
    idle_pixels(1);
    checkpoint("larger than the ring");
    if (frames.size() > base + 1 && frames[base + 1].size() <= RING_WORDS) begin
      fail($sformatf("bench scenario: the large frame has %0d words, planned more than the ring",
                     frames[base + 1].size()));
    end
    expect_outcome(base, OUTCOME_COMMITTED, "frame before the large one");
    expect_outcome(base + 1, OUTCOME_OVERFLOW, "large frame");
    expect_outcome(base + 2, OUTCOME_COMMITTED, "frame after the large one");

    // a committed record waits while the next frame runs out of room
    ready_mode = READY_LOW;
    base = model.frame_starts;
    waiting_blocks = (RING_WORDS / 2 - MAP_WORDS) / 10;
    // level 96 is far from every earlier painting, so every repainted block codes
    paint_width_range(scene, 0, waiting_blocks, 9, 96);
    send_whole(scene);
    paint_width_range(scene, waiting_blocks, waiting_blocks + 20, 9, 96);
    send_whole(scene);
    paint_width_range(scene, 600, 3, 5, 96);
    send_whole(scene);
    idle_pixels(1);
    wait_cycles(COMMIT_LATENCY);
    check_ring_level(MAP_WORDS + 10 * waiting_blocks + 34, "committed words behind a dropped frame");
    ready_mode = READY_HIGH;
    paint_random_blocks(scene, 12, 0, BLOCKS - 1);
    send_whole(scene);
    idle_pixels(1);
    checkpoint("dropped behind a waiting record");
    expect_size(base, MAP_WORDS + 10 * waiting_blocks, "waiting record");
    expect_size(base + 1, MAP_WORDS + 10 * (waiting_blocks + 20), "dropped frame");
    expect_outcome(base, OUTCOME_COMMITTED, "waiting record");
    expect_outcome(base + 1, OUTCOME_OVERFLOW, "frame that runs out of room");
    expect_outcome(base + 2, OUTCOME_COMMITTED, "small frame after the drop");
    expect_outcome(base + 3, OUTCOME_COMMITTED, "frame after the drain resumed");

    // A record between the two ring sizes, with the drain running: it
    // commits on 4,096 words and is dropped on 2,048.
    base = model.frame_starts;
    paint_width_range(scene, 0, 398, 9, 70);
    send_whole(scene);
    paint_width_range(scene, 1000, 2, 6, 200);
    send_whole(scene);
    idle_pixels(1);
    checkpoint("record between the ring sizes");
    expect_size(base, 3996, "record between the ring sizes");
    expect_outcome(base, (3996 <= RING_WORDS) ? OUTCOME_COMMITTED : OUTCOME_OVERFLOW, "record of 3,996 words");
    expect_outcome(base + 1, OUTCOME_COMMITTED, "frame after the record of 3,996 words");
  endtask

  task automatic test_malformed();
    send_options_t options;
    int base;

    // aborted seeding frame, then a full seeding frame
    scene.paint_scene(7);
    options = whole_frame();
    options.stop_after = 1024;
    send_frame(scene, options);
    scene.paint_scene(0);
    send_whole(scene);
    paint_random_blocks(scene, 12, 0, BLOCKS - 1);
    send_whole(scene);

    // early frame start
    scene.paint_scene(0);
    paint_random_blocks(scene, 6, 0, BLOCKS - 1);
    options = whole_frame();
    options.stop_after = 5000;
    send_frame(scene, options);
    paint_random_blocks(scene, 6, 0, BLOCKS - 1);
    send_whole(scene);

    // late frame start
    options = whole_frame();
    options.frame_start_beat = 5;
    options.stop_after = 600;
    send_frame(scene, options);
    idle_pixels(20);
    paint_random_blocks(scene, 6, 0, BLOCKS - 1);
    send_whole(scene);

    // short line
    options = whole_frame();
    options.skip_beat = 100 * LINE_BEATS + 31;
    options.stop_after = 100 * LINE_BEATS + 200;
    send_frame(scene, options);
    idle_pixels(3);
    paint_random_blocks(scene, 6, 0, BLOCKS - 1);
    send_whole(scene);

    // missing line start
    options = whole_frame();
    options.drop_line_start = 50 * LINE_BEATS;
    options.stop_after = 50 * LINE_BEATS + 100;
    send_frame(scene, options);
    idle_pixels(1);
    send_whole(scene);

    // misplaced line start
    options = whole_frame();
    options.extra_line_start = 3000;
    options.stop_after = 3100;
    send_frame(scene, options);
    idle_pixels(2);
    paint_random_blocks(scene, 6, 0, BLOCKS - 1);
    send_whole(scene);
    idle_pixels(1);
    checkpoint("framing errors");

    // pix_valid gaps, with one-cycle gaps in the last lines of strips 5 and 31
    base = model.frame_starts;
    paint_random_blocks(scene, 10, 0, BLOCKS - 1);
    options = whole_frame();
    options.gap_percent = 10;
    send_frame(scene, options);
    for (int b = 169; b < 173; b++) begin
      scene.paint_noise_block(b, stimulus, 0, 255);
    end
    for (int b = 1008; b < 1011; b++) begin
      scene.paint_noise_block(b, stimulus, 0, 255);
    end
    options = whole_frame();
    options.gap_before = (8 * 5 + 7) * LINE_BEATS + 10;
    options.second_gap_before = 255 * LINE_BEATS + 17;
    send_frame(scene, options);
    scene.paint_scene(0);
    options.gap_before = (8 * 5 + 7) * LINE_BEATS + 11;
    options.second_gap_before = 255 * LINE_BEATS + 16;
    send_frame(scene, options);
    send_whole(scene);

    // abort at beat 40 right after a frame whose last strip is all significant
    for (int b = 992; b < 1024; b++) begin
      scene.paint_noise_block(b, stimulus, 0, 255);
    end
    send_whole(scene);
    options = whole_frame();
    options.stop_after = 40;
    send_frame(scene, options);
    send_whole(scene);
    idle_pixels(1);
    checkpoint("gaps and abort after a full strip");
    for (int i = base; i < base + 5; i++) begin
      expect_outcome(i, OUTCOME_COMMITTED, "frame with gaps or before the abort");
    end
    expect_outcome(base + 5, OUTCOME_MALFORMED, "frame aborted at beat 40");
    expect_outcome(base + 6, OUTCOME_COMMITTED, "frame after the abort");

    // A fully significant strip 3, then at the very next beat a new frame
    // whose fully significant strip 0 ends in the cycle that the reads of
    // strip 3 finish.
    base = model.frame_starts;
    for (int b = 96; b < 128; b++) begin
      scene.paint_noise_block(b, stimulus, 0, 255);
    end
    options = whole_frame();
    options.stop_after = 4 * 8 * LINE_BEATS;
    send_frame(scene, options);
    for (int b = 0; b < 32; b++) begin
      scene.paint_noise_block(b, stimulus, 0, 255);
    end
    send_whole(scene);
    idle_pixels(1);
    checkpoint("new frame right after a coded strip");
    expect_outcome(base, OUTCOME_MALFORMED, "frame cut after strip 3");
    expect_outcome(base + 1, OUTCOME_COMMITTED, "frame started at the next beat");
  endtask

  // A framing error while a strip is read back for coding, and a frame start
  // in the very next beat whose strip 0 is fully significant. The abort must
  // wait behind the coded strip's slots, which only SLOT_COUNT shows, so the
  // ring is kept nearly empty and the count is exact.
  task automatic test_abort_coding();
    send_options_t options;
    int strips[4];
    int base;
    int strip_end;

    apb_write(ADDR_AVG_SHIFT, 0);
    scene.paint_scene(0);
    send_whole(scene);
    checkpoint("seeding frame");

    strips = '{3, 10, 20, 30};
    for (int round = 0; round < 4; round++) begin
      base = model.frame_starts;
      strip_end = (strips[round] + 1) * 8 * LINE_BEATS;
      for (int b = 32 * strips[round]; b < 32 * strips[round] + 32; b++) begin
        scene.paint_noise_block(b, stimulus, 0, 255);
      end
      options = whole_frame();
      case (round)
        // early frame start at the first beat after the strip
        0: options.stop_after = strip_end;
        // missing line start at the first beat after the strip
        1: begin
          options.drop_line_start = strip_end;
          options.stop_after = strip_end + 1;
        end
        // misplaced line start at the second beat after the strip
        2: begin
          options.extra_line_start = strip_end + 1;
          options.stop_after = strip_end + 2;
        end
        // misplaced line start halfway through the strip's coding
        default: begin
          options.extra_line_start = strip_end + 129;
          options.stop_after = strip_end + 130;
        end
      endcase
      send_frame(scene, options);
      for (int b = 0; b < 32; b++) begin
        scene.paint_noise_block(b, stimulus, 0, 255);
      end
      send_whole(scene);
      idle_pixels(1);
      checkpoint($sformatf("abort after strip %0d", strips[round]));
      expect_outcome(base, OUTCOME_MALFORMED, "frame aborted while a strip is coded");
      expect_outcome(base + 1, OUTCOME_COMMITTED, "frame started right behind the abort");
      if (frames.size() > base && frames[base].slot_words.size() < 32) begin
        fail($sformatf("bench scenario: the aborted frame codes %0d slots, planned at least 32",
                       frames[base].slot_words.size()));
      end
      if (count_slot_low != count_slot_high) begin
        fail($sformatf("bench scenario: SLOT_COUNT is not exact after strip %0d (%0d to %0d)", strips[round],
                       count_slot_low, count_slot_high));
      end
    end
  endtask

  task automatic test_backpressure();
    apb_write(ADDR_AVG_SHIFT, 0);
    scene.paint_scene(0);
    send_whole(scene);
    for (int f = 0; f < 5; f++) begin
      case (f)
        0: ready_mode = READY_PATTERN;
        1: begin
          ready_mode = READY_RANDOM;
          ready_percent = 50;
        end
        2: begin
          ready_mode = READY_RANDOM;
          ready_percent = 90;
        end
        3: ready_mode = READY_PATTERN;
        default: begin
          ready_mode = READY_RANDOM;
          ready_percent = 30;
        end
      endcase
      for (int b = 0; b < 60; b++) begin
        int block;
        block = stimulus.below(BLOCKS);
        if (stimulus.below(3) == 0) begin
          scene.paint_width_block(block, stimulus.range(1, 9), stimulus.range(20, 96), stimulus);
        end else begin
          scene.paint_noise_block(block, stimulus, 0, 255);
        end
      end
      send_whole(scene);
    end
    idle_pixels(1);
    ready_mode = READY_PATTERN;
    wait_cycles(3000);
    checkpoint("backpressure");
    note($sformatf("%0d words drained in order", drained_word.size()));

    serializer_away();
  endtask

  // Two records between the ring sizes back to back, each spread evenly over
  // its frame (width-8 blocks in the first columns of every strip), with the
  // serializer away for AWAY_CYCLES from the first word of the first record.
  // While it is away, the first record, the second frame's map and the slots
  // of the second frame's strips coded so far must all fit: those of strips 0
  // to 5 at the least, 0 to 8 at the most. Ten columns (2,896 words) fit and
  // twelve (3,472 words) do not, either side of the ceiling of about 3,240
  // words that this absence gives. With the serializer present the second
  // record would fit in both.
  task automatic serializer_away();
    int columns;
    int strip_words;
    int record_words;
    int least;
    int most;
    int base;
    int first_outcome;
    int second_outcome;
    string what;

    for (int round = 0; round < 2; round++) begin
      columns = (round == 0) ? 10 : 12;
      strip_words = 9 * columns;
      record_words = MAP_WORDS + 32 * strip_words;
      least = record_words + MAP_WORDS + 6 * strip_words;
      most = record_words + MAP_WORDS + 9 * strip_words;
      what = $sformatf("serializer away, records of %0d words", record_words);
      first_outcome = (record_words <= RING_WORDS) ? OUTCOME_COMMITTED : OUTCOME_OVERFLOW;
      if (first_outcome == OUTCOME_OVERFLOW || least > RING_WORDS) begin
        second_outcome = OUTCOME_OVERFLOW;
      end else begin
        second_outcome = OUTCOME_COMMITTED;
        if (most > RING_WORDS) begin
          fail($sformatf("bench scenario: %s, the outcome depends on the coding time", what));
        end
      end

      base = model.frame_starts;
      away_done = 1'b0;
      away_left = 0;
      ready_mode = READY_AWAY;
      for (int strip = 0; strip < 32; strip++) begin
        paint_width_range(scene, 32 * strip, columns, 8, 140);
      end
      send_whole(scene);
      for (int strip = 0; strip < 32; strip++) begin
        paint_width_range(scene, 32 * strip, columns, 8, 40);
      end
      send_whole(scene);
      paint_width_range(scene, 20 + round, 1, 3, 200);
      send_whole(scene);
      idle_pixels(1);
      checkpoint(what);
      expect_size(base, record_words, what);
      expect_size(base + 1, record_words, what);
      expect_outcome(base, first_outcome, {what, ", first record"});
      expect_outcome(base + 1, second_outcome, {what, ", second record"});
      expect_outcome(base + 2, OUTCOME_COMMITTED, {what, ", next frame"});
      if (base < frames.size() && frames[base].outcome == OUTCOME_COMMITTED &&
          drained_cycle[frames[base].first_word] < away_start + AWAY_CYCLES) begin
        fail($sformatf("bench scenario: %s, the first word transferred %0d cycles after it was offered", what,
                       drained_cycle[frames[base].first_word] - away_start));
      end
    end
  endtask

  task automatic test_config();
    int base;

    scene.paint_scene(0);
    send_whole(scene);
    base = model.frame_starts;

    // new thresholds during C1 must not reach C1's last blocks
    for (int b = 0; b < 4; b++) begin
      scene.shift_block(b, 8);
      scene.shift_block(1020 + b, 8);
    end
    fork
      send_whole(scene);
      begin
        wait_beat(4000);
        for (int p = 0; p < 4; p++) begin
          apb_write(ADDR_THRESH0 + 12'(4 * p), 32'h0800);
        end
      end
    join

    // the new shift during C2 must not reach C2's last blocks
    for (int b = 100; b < 104; b++) begin
      scene.shift_block(b, -6);
      scene.shift_block(b + 100, 10);
    end
    fork
      send_whole(scene);
      begin
        wait_beat(3000);
        apb_write(ADDR_AVG_SHIFT, 0);
        for (int p = 0; p < 4; p++) begin
          apb_write(ADDR_THRESH0 + 12'(4 * p), 32'h0400);
        end
        check_settings("settings written during a frame");
      end
    join

    // relearn during C3, and again during the seeding frame C4
    fork
      send_whole(scene);
      begin
        wait_beat(5000);
        apb_write(ADDR_CTRL, 32'h1);
      end
    join
    scene.paint_scene(5);
    fork
      send_whole(scene);
      begin
        wait_beat(2500);
        apb_write(ADDR_CTRL, 32'h1);
        apb_write(ADDR_AVG_SHIFT, 1);
      end
    join
    scene.paint_scene(9);
    send_whole(scene);

    // one threshold per point
    paint_random_blocks(scene, 8, 0, BLOCKS - 1);
    fork
      send_whole(scene);
      begin
        wait_beat(6000);
        for (int p = 0; p < 4; p++) begin
          apb_write(ADDR_THRESH0 + 12'(4 * p), 32'(256 * (p + 1)));
        end
      end
    join
    for (int b = 300; b < 316; b++) begin
      scene.shift_quadrant(b, b % 4, 2 + (b - 300) / 4);
    end
    send_whole(scene);
    idle_pixels(1);
    checkpoint("configuration");
    if (frames.size() > base + 5 && !(frames[base + 3].seeding && frames[base + 4].seeding &&
                                      !frames[base + 5].seeding)) begin
      fail("bench scenario: the two relearn writes did not give two seeding frames");
    end

    update_rounding();
  endtask

  // Blocks are seeded on quadrant sums with low bits set. Block first + p then
  // steps one quadrant of its point p alone to a sum with those bits clear, so
  // d >>> k drops set bits of d. The next frame's threshold of point p is one
  // LSB either side of the exact distance to the rounded background, so a
  // background off by one in any single point flips that block's map bit.
  task automatic update_rounding();
    int shifts[3];
    int first_blocks[3];
    int seed_sums[3];
    int step_sums[3];
    int test_sums[3];
    int value[64];
    int mean[4];
    int distance;
    int block;
    bit expected;
    frame_record record;

    shifts = '{5, 7, 10};
    first_blocks = '{416, 648, 880};
    seed_sums = '{1601, 1607, 1663};
    step_sums = '{1440, 1760, 1472};
    test_sums = '{1280, 1760, 1152};

    apb_write(ADDR_CTRL, 32'h1);
    for (int p = 0; p < 4; p++) begin
      apb_write(ADDR_THRESH0 + 12'(4 * p), 32'hFFFF);
    end
    for (int i = 0; i < 3; i++) begin
      for (int p = 0; p < model.points; p++) begin
        for (int q = 0; q < 4; q++) begin
          scene.set_quadrant_sum(first_blocks[i] + p, q, seed_sums[i] + 16 * q);
        end
      end
    end
    send_whole(scene);

    for (int i = 0; i < 3; i++) begin
      // update step, nothing significant
      apb_write(ADDR_AVG_SHIFT, shifts[i]);
      for (int p = 0; p < 4; p++) begin
        apb_write(ADDR_THRESH0 + 12'(4 * p), 32'hFFFF);
      end
      for (int p = 0; p < model.points; p++) begin
        scene.set_quadrant_sum(first_blocks[i] + p, point_quadrant(p), step_sums[i] + 64 * p);
      end
      send_whole(scene);
      idle_pixels(1);

      // Below the background the threshold is the exact distance, so the
      // block must stay quiet. Above it, one less, so the block must code.
      expected = 1'b0;
      for (int p = 0; p < model.points; p++) begin
        block = first_blocks[i] + p;
        scene.set_quadrant_sum(block, point_quadrant(p), test_sums[i] + 64 * p);
        scene.get_block(block, value);
        region_means(value, model.points, mean);
        distance = mean[p] - model.background[block][p];
        if (distance > 0) begin
          distance = distance - 1;
          expected = 1'b1;
        end
        if (distance == 0 || distance < -65535 || distance > 65535) begin
          fail($sformatf("bench scenario: rounding step %0d has distance %0d at point %0d", i, distance, p));
        end
        apb_write(ADDR_THRESH0 + 12'(4 * p), distance < 0 ? -distance : distance);
      end
      send_whole(scene);
      idle_pixels(1);

      record = frames[frames.size() - 1];
      for (int p = 0; p < model.points; p++) begin
        block = first_blocks[i] + p;
        if (record.aborted || record.words[block / 64][block % 64] != expected) begin
          fail($sformatf("bench scenario: block %0d was planned %s in rounding step %0d", block,
                         expected ? "significant" : "quiet", i));
        end
      end
    end
    checkpoint("update rounding");
  endtask

  // A quadrant inside point p's region: with two points, point 1 is the lower half
  function automatic int point_quadrant(int point);
    return (model.points == 2) ? 2 * point : point;
  endfunction

  task automatic test_core_reset();
    send_options_t options;
    logic [31:0] read_data;
    bit error;
    bit completed;
    bit pending_error;
    bit pending_completed;
    real fall_ns;

    ready_mode = READY_RANDOM;
    ready_percent = 50;
    scene.paint_scene(0);
    send_whole(scene);
    for (int b = 0; b < 150; b++) begin
      scene.paint_noise_block(5 * b + 3, stimulus, 0, 255);
    end
    send_whole(scene);
    paint_random_blocks(scene, 20, 0, BLOCKS - 1);

    // long reset in mid-traffic, with a write waiting for the core
    fork
      send_whole(scene);
      begin
        wait_beat(1500);
        fork
          begin
            logic [31:0] unused;
            apb_access(1'b1, ADDR_THRESH0, 32'h0123, unused, pending_error, pending_completed);
          end
          begin
            // The reset falls before the core can have seen the request, so the
            // write is surely still waiting.
            wait (apb_in_access);
            #1;
            fall_ns = $realtime;
            rst_n = 1'b0;
          end
        join
        check_pending_write(pending_completed, pending_error, fall_ns, "rst_n fell");
        apb_access(1'b1, ADDR_THRESH2, 32'h0999, read_data, error, completed);
        if (!completed || !error) begin
          fail("a write during core reset did not fail");
        end
        apb_access(1'b0, ADDR_ID, 32'h0, read_data, error, completed);
        if (!completed || !error) begin
          fail("a read during core reset did not fail");
        end
        repeat (6) @(posedge pclk);
        #1;
        rst_n = 1'b1;
        // the access in the first pclk cycle after the release fails
        apb_access(1'b1, ADDR_THRESH3, 32'h0AAA, read_data, error, completed);
        if (!completed || !error) begin
          fail("the write in the first pclk cycle after rst_n rose did not fail");
        end
        wait_reset_window();
        check_read(ADDR_ID, expected_id(), 32'hFFFF_FFFF, "ID after core reset");
        check_settings("registers after core reset");
        check_counters("counters after core reset");
      end
    join
    idle_pixels(5);

    // seeding and a normal frame after the reset, whose record is still
    // draining when the short reset comes
    scene.paint_scene(0);
    send_whole(scene);
    for (int b = 0; b < 150; b++) begin
      scene.paint_noise_block(5 * b + 1, stimulus, 0, 255);
    end
    send_whole(scene);
    paint_random_blocks(scene, 20, 0, BLOCKS - 1);

    // short reset between clk edges, then a frame start in the first cycle after it
    ready_mode = READY_RANDOM;
    options = whole_frame();
    options.stop_after = 2000;
    send_frame(scene, options);
    fork
      begin
        logic [31:0] unused;
        apb_access(1'b1, ADDR_THRESH1, 32'h0BBB, unused, pending_error, pending_completed);
      end
      begin
        // The request rose half a pclk cycle before the access phase, so the core's
        // request synchronizer holds it when the short reset comes.
        wait (apb_in_access);
        #1;
        fall_ns = $realtime;
        rst_n = 1'b0;
        #1;
        rst_n = 1'b1;
        pix_valid = 1'b0;
        idle_pixels(2);
        scene.paint_scene(3);
        send_whole(scene);
      end
    join
    check_pending_write(pending_completed, pending_error, fall_ns, "a 1 ns reset");
    paint_random_blocks(scene, 20, 0, BLOCKS - 1);
    send_whole(scene);
    idle_pixels(1);
    check_settings("registers after the short reset");
    checkpoint("after the short reset");
    if (frames.size() != 2 || frames[0].seeding != 1'b1) begin
      fail("bench scenario: the frame start right after the short reset was not the first frame of its epoch");
    end
    expect_outcome(0, OUTCOME_COMMITTED, "frame started in the first cycle after reset");
    expect_outcome(1, OUTCOME_COMMITTED, "frame after it");

    // reset in the last line of strip 4, while strip 3 is read back for coding
    // and the background write-backs of strip 4 are under way
    for (int b = 96; b < 160; b++) begin
      scene.paint_noise_block(b, stimulus, 0, 255);
    end
    fork
      send_whole(scene);
      begin
        wait_beat((8 * 4 + 7) * LINE_BEATS + 20);
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        #1;
        rst_n = 1'b1;
      end
    join
    idle_pixels(1);
    wait_reset_window();
    scene.paint_scene(11);
    send_whole(scene);
    for (int b = 96; b < 160; b++) begin
      scene.paint_noise_block(b, stimulus, 0, 255);
    end
    send_whole(scene);
    idle_pixels(1);
    checkpoint("after a reset in a strip's last line");
    if (frames.size() != 2 || frames[0].seeding != 1'b1) begin
      fail("bench scenario: the reset in the last line did not start a new epoch with a seeding frame");
    end
    expect_outcome(0, OUTCOME_COMMITTED, "seeding frame after the reset in the last line");
    expect_outcome(1, OUTCOME_COMMITTED, "frame after it");
  endtask

  // Core resets in the last line of strip 4, where one background bank or the
  // other has a write-back pending in every cycle and strip 3, which sits in
  // strip buffer 1, is read back for coding. Each round moves the reset by a
  // cycle and changes its shape. After the release the pixel port gets a frame
  // start in the first cycle, which the core is still too early to take, or in
  // the first cycle that it takes, and the APB port an access in the first pclk
  // cycle.
  task automatic test_reset_coding();
    send_options_t options;
    logic [31:0] read_data;
    bit error;
    bit completed;
    longint first_taken;

    scene.paint_scene(0);
    send_whole(scene);
    for (int round = 0; round < 4; round++) begin
      for (int b = 96; b < 160; b++) begin
        scene.paint_noise_block(b, stimulus, 0, 255);
      end
      options = whole_frame();
      options.stop_after = (8 * 4 + 7) * LINE_BEATS + 8 + round + 6 * (round / 2);
      send_frame(scene, options);

      // the last beat sent is on the pins until the next rising edge
      case (round)
        0: begin
          #1;
          rst_n = 1'b0;
          #1;
          rst_n = 1'b1;
        end
        1: begin
          #2;
          rst_n = 1'b0;
          repeat (3) @(posedge clk);
          #1;
          rst_n = 1'b1;
        end
        2: begin
          #(clk_period_ns / 2.0 - 1.0);
          rst_n = 1'b0;
          #0.5;
          rst_n = 1'b1;
        end
        default: begin
          @(posedge clk);
          #1;
          rst_n = 1'b0;
          @(posedge clk);
          #1;
          rst_n = 1'b1;
        end
      endcase

      fork
        begin
          apb_access(1'b0, ADDR_ID, 32'h0, read_data, error, completed);
          if (!completed || !error) begin
            fail($sformatf("reset round %0d: the read in the first pclk cycle after rst_n rose did not fail", round));
          end
        end
        begin
          scene.paint_scene(round + 1);
          if (round % 2 == 0) begin
            // Ignored, and so are the beats behind it, because no frame is open
            // until the next frame start.
            pix_valid = 1'b1;
            pix_frame_start = 1'b1;
            pix_line_start = 1'b0;
            pix_data = scene.beat(0);
            options = whole_frame();
            options.stop_after = 40;
            send_frame(scene, options);
          end else begin
            // taken: the frame start lands on the third rising edge after the release
            pix_valid = 1'b0;
            while (release_edges < 1) begin
              @(negedge clk);
            end
            first_taken = cycle + 2;
          end
          send_whole(scene);
        end
      join

      for (int b = 96; b < 160; b++) begin
        scene.paint_noise_block(b, stimulus, 0, 255);
      end
      send_whole(scene);
      idle_pixels(1);
      checkpoint($sformatf("after reset round %0d", round));
      if (frames.size() != 2 || !frames[0].seeding) begin
        fail($sformatf("bench scenario: reset round %0d did not start a new epoch with a seeding frame", round));
      end else if (round % 2 == 1 && frames[0].first_cycle != first_taken) begin
        fail($sformatf("bench scenario: reset round %0d started its frame %0d cycles after the first one taken",
                       round, frames[0].first_cycle - first_taken));
      end
      expect_outcome(0, OUTCOME_COMMITTED, "seeding frame after the reset");
      expect_outcome(1, OUTCOME_COMMITTED, "frame after it, strips 3 and 4 significant");
    end
  endtask

  // A write that the bridge finished before the reset fell was not waiting,
  // and tells nothing.
  function automatic void check_pending_write(bit completed, bit error, real fall_ns, string what);
    if (completed && apb_complete_ns <= fall_ns) begin
      note($sformatf("bench scenario: the write finished before %s, nothing to check", what));
    end else if (!completed || !error) begin
      fail($sformatf("the write waiting for the core when %s did not fail", what));
    end
  endfunction

  task automatic apb_reset_pulse(input int low_cycles);
    presetn = 1'b0;
    repeat (low_cycles) @(posedge pclk);
    #1;
    presetn = 1'b1;
  endtask

  task automatic test_apb_reset();
    logic [31:0] read_data;
    bit error;
    bit completed;

    ready_mode = READY_HIGH;
    scene.paint_scene(0);
    send_whole(scene);

    // after one access
    paint_random_blocks(scene, 8, 0, BLOCKS - 1);
    fork
      send_whole(scene);
      begin
        wait_beat(1000);
        apb_write(ADDR_THRESH1, 32'h0301);
        #1;
        apb_reset_pulse(3);
        apb_write(ADDR_THRESH2, 32'h0502);
        check_settings("after presetn, one access before it");
      end
    join

    // after two accesses
    paint_random_blocks(scene, 8, 0, BLOCKS - 1);
    fork
      send_whole(scene);
      begin
        wait_beat(1000);
        apb_write(ADDR_THRESH1, 32'h0311);
        apb_write(ADDR_THRESH2, 32'h0512);
        repeat (5) @(posedge pclk);
        #2;
        apb_reset_pulse(4);
        check_read(ADDR_THRESH1, 32'h0311, 32'hFFFF_FFFF, "first access after presetn");
        check_settings("after presetn, two accesses before it");
      end
    join

    // a write in progress when presetn falls may or may not be performed
    paint_random_blocks(scene, 8, 0, BLOCKS - 1);
    fork
      send_whole(scene);
      begin
        wait_beat(1000);
        apb_write(ADDR_THRESH3, 32'h0611);
        apb_abandon_on_reset = 1'b1;
        fork
          apb_access(1'b1, ADDR_THRESH0, 32'h0333, read_data, error, completed);
          begin
            wait (apb_in_access);
            @(posedge pclk);
            #4;
            apb_reset_pulse(3);
          end
        join
        apb_abandon_on_reset = 1'b0;
        apb_write(ADDR_AVG_SHIFT, 32'h1);
        apb_read(ADDR_THRESH0, read_data);
        if (read_data !== 32'h0333 && read_data !== 32'h0400) begin
          fail($sformatf("THRESH0 reads 0x%08h after a write cut by presetn", read_data));
        end
        model.registers.threshold[0] = read_data[15:0];
        apb_write(ADDR_THRESH0, 32'h0444);
        check_settings("after a write cut by presetn");
      end
    join

    // a read in progress when presetn falls
    paint_random_blocks(scene, 8, 0, BLOCKS - 1);
    fork
      send_whole(scene);
      begin
        wait_beat(1000);
        apb_abandon_on_reset = 1'b1;
        fork
          apb_access(1'b0, ADDR_FRAME_COUNT, 32'h0, read_data, error, completed);
          begin
            wait (apb_in_access);
            #7;
            apb_reset_pulse(2);
          end
        join
        apb_abandon_on_reset = 1'b0;
        check_read(ADDR_ID, expected_id(), 32'hFFFF_FFFF, "first read after presetn");
        apb_write(ADDR_THRESH2, 32'h0303);
        check_settings("after a read cut by presetn");
      end
    join
    send_whole(scene);
    idle_pixels(1);
    checkpoint("APB reset");
    foreach (frames[i]) begin
      expect_outcome(i, OUTCOME_COMMITTED, "frame during APB resets");
    end
  endtask

  task automatic test_registers();
    logic [11:0] read_only[8];
    logic [11:0] unmapped[10];
    logic [31:0] read_data;
    send_options_t options;

    // reset values
    check_read(ADDR_ID, expected_id(), 32'hFFFF_FFFF, "ID");
    check_read(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL reset");
    check_read(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS reset");
    check_read(ADDR_AVG_SHIFT, 32'h2, 32'hFFFF_FFFF, "AVG_SHIFT reset");
    for (int p = 0; p < 4; p++) begin
      check_read(ADDR_THRESH0 + 12'(4 * p), 32'h0400, 32'hFFFF_FFFF, "THRESH reset");
    end
    for (logic [11:0] a = ADDR_FRAME_COUNT; a <= ADDR_RING_LEVEL; a += 4) begin
      check_read(a, 32'h0, 32'hFFFF_FFFF, "counter reset");
    end

    // read and write every RW register, low address bits ignored
    apb_write(ADDR_AVG_SHIFT, 32'hFFFF_FFFF);
    check_read(ADDR_AVG_SHIFT, 32'hF, 32'hFFFF_FFFF, "AVG_SHIFT all ones");
    apb_write(ADDR_AVG_SHIFT | 12'h3, 32'hA5A5_A5A5);
    check_read(ADDR_AVG_SHIFT | 12'h2, 32'h5, 32'hFFFF_FFFF, "AVG_SHIFT low address bits");
    for (int p = 0; p < 4; p++) begin
      apb_write(ADDR_THRESH0 + 12'(4 * p), 32'hFFFF_FFFF);
      check_read(ADDR_THRESH0 + 12'(4 * p), 32'hFFFF, 32'hFFFF_FFFF, "THRESH all ones");
      apb_write(ADDR_THRESH0 + 12'(4 * p), 32'h0);
    end
    for (int p = 0; p < 4; p++) begin
      apb_write(ADDR_THRESH0 + 12'(4 * p) + 12'(p), 32'h1234_5000 | 32'(p) | 32'(16'hA5 << (2 * p)));
    end
    check_settings("THRESH patterns");
    for (int p = 0; p < 4; p++) begin
      apb_write(ADDR_THRESH0 + 12'(4 * p), 32'h5555 ^ 32'(p << 12));
    end
    check_settings("THRESH alternating bits");
    apb_write(ADDR_AVG_SHIFT, 32'h0);
    check_settings("AVG_SHIFT zero");

    // read-only and unmapped addresses
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_FRAME_COUNT, ADDR_COMMIT_COUNT, ADDR_OVERFLOW_COUNT,
                  ADDR_MALFORMED_COUNT, ADDR_SLOT_COUNT, ADDR_RING_LEVEL};
    foreach (read_only[i]) begin
      apb_write(read_only[i], 32'hFFFF_FFFF);
    end
    check_read(ADDR_ID, expected_id(), 32'hFFFF_FFFF, "ID after a write");
    for (logic [11:0] a = ADDR_FRAME_COUNT; a <= ADDR_RING_LEVEL; a += 4) begin
      check_read(a, 32'h0, 32'hFFFF_FFFF, "counter after a write");
    end
    unmapped = '{12'h038, 12'h03C, 12'h040, 12'h04C, 12'h08C, 12'h10C, 12'h20C, 12'h40C, 12'h80C, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], read_data);
      apb_write(unmapped[i], 32'h0000_0007);
    end
    check_settings("after unmapped writes");

    // settings back to their reset values for the frames below
    apb_write(ADDR_AVG_SHIFT, 32'h2);
    for (int p = 0; p < 4; p++) begin
      apb_write(ADDR_THRESH0 + 12'(4 * p), 32'h0400);
    end

    // counters, STATUS and CTRL
    scene.paint_scene(0);
    fork
      send_whole(scene);
      begin
        wait_beat(3000);
        check_read(ADDR_STATUS, 32'h2, 32'hFFFF_FFFF, "STATUS during the seeding frame");
        check_read(ADDR_FRAME_COUNT, 32'h1, 32'hFFFF_FFFF, "FRAME_COUNT during the first frame");
      end
    join
    paint_random_blocks(scene, 20, 0, BLOCKS - 1);
    send_whole(scene);
    options = whole_frame();
    options.extra_line_start = 2000;
    options.stop_after = 2010;
    paint_random_blocks(scene, 5, 0, BLOCKS - 1);
    send_frame(scene, options);
    idle_pixels(1);
    checkpoint("counters");

    // bits of CTRL other than RELEARN and CLEAR_COUNTERS do nothing
    apb_write(ADDR_CTRL, 32'hFFFF_FFFC);
    check_counters("after a CTRL write of unused bits");
    apb_write(ADDR_CTRL, 32'h2);
    check_counters("after CLEAR_COUNTERS");
    paint_random_blocks(scene, 10, 0, BLOCKS - 1);
    fork
      send_whole(scene);
      begin
        wait_beat(7000);
        check_read(ADDR_STATUS, 32'h3, 32'hFFFF_FFFF, "STATUS during a normal frame");
      end
    join
    idle_pixels(1);
    checkpoint("after a frame past CLEAR_COUNTERS");
    if (frames.size() > 0 && frames[frames.size() - 1].seeding) begin
      fail("a CTRL write of unused bits started a seeding frame");
    end
  endtask

  // Overflow flag

  // Width-9 blocks whose record can never fit the ring: 210 blocks and 2,116 words on 2,048 words
  function automatic int oversize_blocks();
    return (RING_WORDS - MAP_WORDS) / 10 + 7;
  endfunction

  // Seeding frame, then a frame that can never fit the ring
  task automatic drop_large_frame(input string what);
    int base;
    apb_write(ADDR_AVG_SHIFT, 0);
    scene.paint_scene(0);
    send_whole(scene);
    checkpoint({what, ", seeding frame"});
    check_read(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF, {what, ", STATUS before any drop"});
    base = model.frame_starts;
    paint_width_range(scene, 0, oversize_blocks(), 9, 96);
    send_whole(scene);
    idle_pixels(1);
    checkpoint({what, ", frame larger than the ring"});
    expect_outcome(base, OUTCOME_OVERFLOW, {what, ", frame larger than the ring"});
    check_read(ADDR_OVERFLOW_COUNT, 32'h1, 32'hFFFF_FFFF, {what, ", OVERFLOW_COUNT after the drop"});
  endtask

  task automatic test_flag_drop();
    drop_large_frame("flag_drop");
    check_read(ADDR_STATUS, 32'h5, 32'hFFFF_FFFF, "flag_drop, STATUS after the drop");

    // committed frames leave it set
    paint_random_blocks(scene, 12, 0, BLOCKS - 1);
    send_whole(scene);
    paint_random_blocks(scene, 12, 0, BLOCKS - 1);
    send_whole(scene);
    idle_pixels(1);
    checkpoint("flag_drop, two frames after the drop");
    expect_outcome(model.frame_starts - 1, OUTCOME_COMMITTED, "flag_drop, frame after the drop");
    check_read(ADDR_STATUS, 32'h5, 32'hFFFF_FFFF, "flag_drop, STATUS two frames after the drop");
  endtask

  task automatic test_flag_clear();
    drop_large_frame("flag_clear");
    check_read(ADDR_STATUS, 32'h5, 32'hFFFF_FFFF, "flag_clear, STATUS before CLEAR_COUNTERS");

    // every other CTRL bit, RELEARN included, leaves it set
    apb_write(ADDR_CTRL, 32'hFFFF_FFFD);
    check_read(ADDR_STATUS, 32'h5, 32'hFFFF_FFFF, "flag_clear, STATUS after a CTRL write without CLEAR_COUNTERS");
    apb_write(ADDR_CTRL, 32'h2);
    check_read(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF, "flag_clear, STATUS after CLEAR_COUNTERS");
    check_read(ADDR_OVERFLOW_COUNT, 32'h0, 32'hFFFF_FFFF, "flag_clear, OVERFLOW_COUNT after CLEAR_COUNTERS");

    // a committed frame leaves it clear
    send_whole(scene);
    idle_pixels(1);
    checkpoint("flag_clear, frame after CLEAR_COUNTERS");
    check_read(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF, "flag_clear, STATUS a frame after CLEAR_COUNTERS");
  endtask

  // The flag is read in the first access that the core completes after the
  // release. The reads start in the first pclk cycle after rst_n rises and
  // fail until the bridge has seen the reset end.
  task automatic test_flag_core_reset();
    logic [31:0] read_data;
    bit error;
    bit completed;
    int tries;

    drop_large_frame("flag_core_reset");
    check_read(ADDR_STATUS, 32'h5, 32'hFFFF_FFFF, "flag_core_reset, STATUS before the core reset");

    // reset while a large record drains and the next frame is halfway in
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    for (int b = 0; b < 150; b++) begin
      scene.paint_noise_block(5 * b + 2, stimulus, 0, 255);
    end
    send_whole(scene);
    paint_random_blocks(scene, 20, 0, BLOCKS - 1);
    fork
      send_whole(scene);
      begin
        wait_beat(1500);
        if (drn_valid !== 1'b1) begin
          fail("bench scenario: flag_core_reset, the drain is idle when the core reset comes");
        end
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        #1;
        rst_n = 1'b1;
        tries = 0;
        do begin
          apb_access(1'b0, ADDR_STATUS, 32'h0, read_data, error, completed);
          tries++;
        end while ((!completed || error) && tries < 16);
        if (!completed || error) begin
          fail("flag_core_reset: no STATUS read completed after the core reset");
        end else if (read_data !== 32'h0) begin
          fail($sformatf("flag_core_reset: the first STATUS read after the core reset reads 0x%08h, expected 0",
                         read_data));
        end
        if (tries < 2) begin
          fail("bench scenario: flag_core_reset, the first STATUS read was not inside the reset window");
        end
      end
    join
    idle_pixels(1);

    // a seeding and a normal frame keep it clear
    scene.paint_scene(4);
    send_whole(scene);
    paint_random_blocks(scene, 20, 0, BLOCKS - 1);
    send_whole(scene);
    idle_pixels(1);
    checkpoint("flag_core_reset, after the core reset");
    check_read(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF, "flag_core_reset, STATUS two frames after the core reset");
  endtask

  task automatic test_flag_apb_reset();
    drop_large_frame("flag_apb_reset");
    check_read(ADDR_STATUS, 32'h5, 32'hFFFF_FFFF, "flag_apb_reset, STATUS before presetn");

    paint_random_blocks(scene, 12, 0, BLOCKS - 1);
    fork
      send_whole(scene);
      begin
        wait_beat(2000);
        apb_reset_pulse(3);
        check_read(ADDR_STATUS, 32'h7, 32'hFFFF_FFFF, "flag_apb_reset, first access after presetn");
        check_read(ADDR_OVERFLOW_COUNT, 32'h1, 32'hFFFF_FFFF, "flag_apb_reset, OVERFLOW_COUNT after presetn");
      end
    join
    idle_pixels(1);
    checkpoint("flag_apb_reset, frame during presetn");
    check_read(ADDR_STATUS, 32'h5, 32'hFFFF_FFFF, "flag_apb_reset, STATUS a frame after presetn");
  endtask

  // A drop at the same clk edge as a CLEAR_COUNTERS pulse. Each attempt sends
  // a frame larger than the ring and writes CTRL at fixed times from a start on
  // the 2,000-cycle common period of clk and pclk, so the clear always lands in
  // the same cycle. The frame, and with it the drop, is delayed by a shift of
  // whole cycles. OVERFLOW_COUNT reads 0 when the drop comes at or before the
  // clear and 1 after it, so the shift that reads 0 next to one that reads 1 is
  // where both meet, and the flag must read 1 there. The first shift is one
  // cycle early, which also shows a clear in the cycle after a drop.
  localparam int PHASE_PERIOD = 2000;
  localparam int CLEAR_DELAY = 8209;
  localparam int FIRST_SHIFT = 8;
  localparam int ATTEMPT_LIMIT = 8;

  task automatic drop_with_clear(input int shift, output logic [31:0] count_value, output logic [31:0] status_value);
    while (cycle % PHASE_PERIOD != 0) begin
      @(negedge clk);
    end
    fork
      begin
        idle_pixels(shift);
        send_whole(scene);
      end
      begin
        wait_cycles(CLEAR_DELAY);
        apb_write(ADDR_CTRL, 32'h2);
      end
    join
    wait_cycles(COMMIT_LATENCY);
    apb_read(ADDR_OVERFLOW_COUNT, count_value);
    apb_read(ADDR_STATUS, status_value);
    note($sformatf("flag_drop_with_clear: shift %0d, OVERFLOW_COUNT %0d, STATUS 0x%08h", shift, count_value,
                   status_value));
  endtask

  task automatic test_flag_drop_with_clear();
    logic [31:0] count_at[int];
    logic [31:0] status_at[int];
    logic [31:0] count_value;
    logic [31:0] status_value;
    int shift;
    int meet;
    int base;

    apb_write(ADDR_AVG_SHIFT, 0);
    scene.paint_scene(0);
    send_whole(scene);
    idle_pixels(1);
    checkpoint("flag_drop_with_clear, seeding frame");

    base = model.frame_starts;
    shift = FIRST_SHIFT;
    meet = -1;
    for (int attempt = 0; attempt < ATTEMPT_LIMIT && meet < 0 && shift >= 0; attempt++) begin
      // a new level each time, so that every block differs from the background
      paint_width_range(scene, 0, oversize_blocks(), 9, 40 + 50 * (attempt % 2));
      drop_with_clear(shift, count_value, status_value);
      count_at[shift] = count_value;
      status_at[shift] = status_value;
      if (count_value == 0 && count_at.exists(shift + 1) && count_at[shift + 1] == 1) begin
        meet = shift;
      end else if (count_value == 1 && count_at.exists(shift - 1) && count_at[shift - 1] == 0) begin
        meet = shift - 1;
      end else begin
        shift = (count_value == 0) ? shift + 1 : shift - 1;
      end
    end
    if (meet < 0) begin
      fail($sformatf("flag_drop_with_clear: no shift near %0d in %0d attempts put the drop at the clear", FIRST_SHIFT,
                     ATTEMPT_LIMIT));
    end else begin
      foreach (count_at[s]) begin
        check_attempt(s, count_at[s], status_at[s], s > meet, s >= meet);
      end
    end

    // back to a known state for the last checks
    apb_write(ADDR_CTRL, 32'h2);
    idle_pixels(1);
    checkpoint("flag_drop_with_clear, after the attempts");
    for (int i = base; i < model.frame_starts; i++) begin
      expect_outcome(i, OUTCOME_OVERFLOW, "flag_drop_with_clear, frame larger than the ring");
    end
  endtask

  function automatic void check_attempt(input int shift, input logic [31:0] count_value,
                                        input logic [31:0] status_value, input bit count_expected,
                                        input bit flag_expected);
    if (count_value !== 32'(count_expected)) begin
      fail($sformatf("flag_drop_with_clear: shift %0d, OVERFLOW_COUNT reads %0d, expected %0d", shift, count_value,
                     count_expected));
    end
    if (status_value !== {29'h0, flag_expected, 2'b01}) begin
      fail($sformatf("flag_drop_with_clear: shift %0d, STATUS reads 0x%08h, expected 0x%08h", shift, status_value,
                     {29'h0, flag_expected, 2'b01}));
    end
  endfunction

  // Drained words against the Python model's files
  logic [63:0] pixels_a[65536];
  logic [63:0] pixels_b[65536];
  logic [63:0] expected_a[16384];
  logic [63:0] expected_b[16384];

  task automatic test_vectors();
    int beats;
    int words;
    int model_words;
    int mismatches;
    bit models_agree;
    string folder;
    int vector_points;

    // Each file is read into two arrays filled with different values, so a
    // line is present wherever either array changed.
    for (int i = 0; i < 65536; i++) begin
      pixels_a[i] = 64'h0;
      pixels_b[i] = {64{1'b1}};
    end
    for (int i = 0; i < 16384; i++) begin
      expected_a[i] = 64'h0;
      expected_b[i] = {64{1'b1}};
    end
    if (!$value$plusargs("vectors_dir=%s", folder)) begin
      folder = "tests/cases";
    end
    $readmemh({folder, "/vectors_pixels.hex"}, pixels_a);
    $readmemh({folder, "/vectors_pixels.hex"}, pixels_b);
    $readmemh({folder, "/vectors_expected.hex"}, expected_a);
    $readmemh({folder, "/vectors_expected.hex"}, expected_b);
    beats = 0;
    while (beats < 65536 && !(pixels_a[beats] === 64'h0 && pixels_b[beats] === {64{1'b1}})) begin
      beats++;
    end
    words = 0;
    while (words < 16384 && !(expected_a[words] === 64'h0 && expected_b[words] === {64{1'b1}})) begin
      words++;
    end
    note($sformatf("vectors: %0d beats, %0d expected words", beats, words));
    if (beats == 0 || beats % FRAME_BEATS != 0 || words == 0) begin
      fail($sformatf("vector files unreadable or incomplete: %0d beats, %0d words", beats, words));
      return;
    end
    if (!$value$plusargs("vectors_points=%d", vector_points)) begin
      vector_points = 4;
    end
    if (model.points != vector_points) begin
      fail($sformatf("the vectors are for %0d background points, the design has %0d", vector_points,
                     model.points));
    end

    for (int i = 0; i < beats; i++) begin
      @(negedge clk);
      pix_valid = 1'b1;
      pix_frame_start = (i % FRAME_BEATS) == 0;
      pix_line_start = (i % LINE_BEATS) == 0 && (i % FRAME_BEATS) != 0;
      pix_data = pixels_a[i];
    end
    idle_pixels(1);
    checkpoint("vectors");

    if (drained_word.size() != words) begin
      fail($sformatf("vectors: %0d words drained, %0d expected", drained_word.size(), words));
    end
    mismatches = 0;
    for (int i = 0; i < words && i < drained_word.size(); i++) begin
      if (drained_word[i] !== expected_a[i]) begin
        if (mismatches == 0) begin
          fail($sformatf("vectors: word %0d drained at %0.3f ns is 0x%016h, the file has 0x%016h", i,
                         drained_ns[i], drained_word[i], expected_a[i]));
        end
        mismatches++;
      end
    end

    // the bench model against the Python model
    model_words = 0;
    models_agree = 1'b1;
    foreach (frames[f]) begin
      foreach (frames[f].words[i]) begin
        if (models_agree && model_words < words && frames[f].words[i] !== expected_a[model_words]) begin
          fail($sformatf("vectors: the bench model gives 0x%016h for word %0d, the file 0x%016h",
                         frames[f].words[i], model_words, expected_a[model_words]));
          models_agree = 1'b0;
        end
        model_words++;
      end
    end
    if (model_words != words) begin
      fail($sformatf("vectors: the bench model expects %0d words, the file %0d", model_words, words));
    end
  endtask

  // Random mix of content, gaps, framing errors, drain stalls and settings
  task automatic test_random();
    send_options_t options;
    int frame_count;

    apb_write(ADDR_AVG_SHIFT, stimulus.range(0, 3));
    scene.paint_scene(stimulus.below(32));
    send_whole(scene);
    frame_count = 10;
    for (int f = 0; f < frame_count; f++) begin
      int choice;
      options = whole_frame();
      choice = stimulus.below(100);
      // a frame cut short stays open until the next frame start, so none comes before a checkpoint
      if (choice < 12 && (f == frame_count / 2 || f == frame_count - 1)) begin
        choice = 50;
      end
      if (choice < 12) begin
        options.stop_after = stimulus.range(1, FRAME_BEATS - 1);
      end else if (choice < 18) begin
        options.extra_line_start = stimulus.range(1, FRAME_BEATS - 1);
        if (options.extra_line_start % LINE_BEATS == 0) begin
          options.extra_line_start++;
        end
        options.stop_after = options.extra_line_start + stimulus.range(1, 200);
      end else if (choice < 24) begin
        options.drop_line_start = LINE_BEATS * stimulus.range(1, 255);
        options.stop_after = options.drop_line_start + stimulus.range(1, 50);
      end else if (choice < 45) begin
        options.gap_percent = stimulus.range(1, 30);
      end
      case (stimulus.below(4))
        0: ready_mode = READY_HIGH;
        1: ready_mode = READY_PATTERN;
        default: begin
          ready_mode = READY_RANDOM;
          ready_percent = stimulus.range(30, 100);
        end
      endcase
      if (stimulus.below(4) == 0) begin
        scene.paint_scene(stimulus.below(32));
      end
      paint_random_blocks(scene, stimulus.range(0, 50), 0, BLOCKS - 1);
      fork
        send_frame(scene, options);
        begin
          if (options.stop_after > 3000 && options.gap_percent == 0 && stimulus.below(2) == 0) begin
            wait_beat(1500);
            case (stimulus.below(4))
              0: apb_write(ADDR_AVG_SHIFT, (stimulus.below(4) == 0) ? 15 : stimulus.range(0, 4));
              1: apb_write(ADDR_CTRL, 32'h1);
              default: apb_write(ADDR_THRESH0 + 12'(4 * stimulus.below(4)), stimulus.range(256, 2560));
            endcase
          end
        end
      join
      if (options.stop_after < FRAME_BEATS) begin
        idle_pixels(stimulus.range(0, 3));
      end
      if (f == frame_count / 2) begin
        idle_pixels(1);
        checkpoint("random, first half");
        apb_write(ADDR_CTRL, 32'h2);
      end
    end
    idle_pixels(1);
    checkpoint("random");
  endtask

  // Watchdog
  initial begin
    real limit_us;
    if (!$value$plusargs("timeout_us=%f", limit_us)) begin
      limit_us = 3000.0;
    end
    #(limit_us * 1000.0);
    $display("BENCH FAIL: watchdog after %0.1f us in test %s", limit_us, test_name);
    $finish;
  end

  // The ring size and ID come from the bench defines of the design
  // description. A build without them, or with two that disagree, stops here.
  function automatic void check_build_defines();
    string problem;
    problem = "";
    if (RING_WORDS != 2048 && RING_WORDS != 4096) begin
      problem = $sformatf("BENCH_RING_WORDS is %0d, not 2048 or 4096, or is not defined", RING_WORDS);
    end else if (!BUILD_ID_GIVEN) begin
      problem = "BENCH_ID is not defined";
    end else if (BUILD_ID[31:16] != ID_NAME || BUILD_ID[11:8] != ID_VERSION ||
                 BUILD_ID[15:12] != 4'(RING_WORDS / 4096)) begin
      problem = $sformatf("BENCH_ID 0x%08h does not fit a %0d-word ring", BUILD_ID, RING_WORDS);
    end
`ifndef BG_POINTS
    else if (BUILD_ID[7:0] != 8'(POINTS)) begin
      problem = $sformatf("BENCH_ID 0x%08h does not give the design's %0d background points", BUILD_ID, POINTS);
    end
`endif
    if (problem != "") begin
      $display("BENCH FAIL: %s; set both in the bench defines of the design description", problem);
      $fatal(1, "frame_store_tb: bench defines missing or wrong");
    end
  endfunction

  // The pin checks report each fault as it happens. A macro that the checker
  // is not bound to would go unchecked, so all must be seen.
  function automatic void check_sram_pins();
    if (!sram_schedule_pkg::PINS_BOUND) begin
      note("SRAM pins not checked: this build has no checker at the SRAM pins");
      return;
    end
    if (sram_schedule_pkg::macros_watched != sram_schedule_pkg::MACROS) begin
      fail($sformatf("bank schedule: %0d SRAM macros checked at their pins, expected %0d",
                     sram_schedule_pkg::macros_watched, sram_schedule_pkg::MACROS));
    end
    if (sram_schedule_pkg::violations > 0) begin
      fail($sformatf("bank schedule: %0d faults at the SRAM pins", sram_schedule_pkg::violations));
    end
  endfunction

  task automatic run_test();
    start_test();
    note($sformatf("test %s, seed %0d, clk %0.3f ns, %0d background points, %0d-word ring, ID 0x%08h", test_name,
                   seed, clk_period_ns, model.points, RING_WORDS, expected_id()));

    case (test_name)
      "workload": test_workload();
      "worst_strip": test_worst_strip();
      "overflow": test_overflow();
      "malformed": test_malformed();
      "backpressure": test_backpressure();
      "config": test_config();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "registers": test_registers();
      "vectors": test_vectors();
      "random": test_random();
      "abort_coding": test_abort_coding();
      "reset_coding": test_reset_coding();
      "flag_drop": test_flag_drop();
      "flag_clear": test_flag_clear();
      "flag_drop_with_clear": test_flag_drop_with_clear();
      "flag_core_reset": test_flag_core_reset();
      "flag_apb_reset": test_flag_apb_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // Main sequence
  initial begin
    errors = 0;
    checks_enabled = 1'b0;
    cycle = 0;
    release_edges = 0;
    tracker_open = 1'b0;
    tracker_position = 0;
    last_frame_start_ns = 0.0;
    offer_pending = 1'b0;
    offer_data = '0;
    sent_beat = 0;
    frames_sent = 0;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    ready_run = 0;
    ready_state = 1'b1;
    ready_low_index = 0;
    away_done = 1'b0;
    away_left = 0;
    away_start = 0;
    apb_abandon_on_reset = 1'b0;
    apb_in_access = 1'b0;
    apb_complete_ns = 0.0;
    apb_request = 1'b0;
    pixel_request = 1'b0;
    command_request = 1'b0;

    rst_n = 1'b1;
    presetn = 1'b1;
    pix_valid = 1'b0;
    pix_frame_start = 1'b0;
    pix_line_start = 1'b0;
    pix_data = '0;
    drn_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    check_build_defines();

    if (!$value$plusargs("test=%s", test_list)) begin
      test_list = "workload";
    end
    if (!$value$plusargs("seed=%d", first_seed)) begin
      first_seed = 1;
    end

    // A run may name several tests, separated by commas. Each starts from its
    // own resets, and the seed counts up from one test to the next.
    test_names.delete();
    test_name = "";
    foreach (test_list[i]) begin
      if (test_list[i] == ",") begin
        test_names.push_back(test_name);
        test_name = "";
      end else begin
        test_name = {test_name, test_list[i]};
      end
    end
    test_names.push_back(test_name);

    foreach (test_names[t]) begin
      test_name = test_names[t];
      seed = first_seed + t;
      stimulus = new(seed);
      ready_random = new(seed + 7);
      ready_run = 0;
      ready_state = 1'b1;
      ready_low_index = 0;
      scene = new();
      received = new();
      model = new(POINTS);
      new_epoch();
      run_test();
    end

    check_sram_pins();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_list);
      $error("frame_store_tb failed");
    end
    $finish;
  end

endmodule

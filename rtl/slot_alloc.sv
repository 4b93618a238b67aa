// Ring allocator of the burst store. A frame start reserves the frame's 16 map
// words at the head, each slot is appended at the head after a full check
// against the drain's tail, and the frame end moves the commit pointer up to the
// head. A reservation or slot that does not fit drops the frame, which returns
// the head to the commit pointer and discards the frame's later items until its
// end (counted as an overflow) or its abort (counted by the ingress).
module slot_alloc #(
  parameter int RING_WORDS = 2048,
  // Pointers carry the wrap bit above the word address
  localparam int RING_BITS = $clog2(RING_WORDS) + 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        pk_start,
  input  logic        pk_slot,
  input  logic [3:0]  pk_slot_len,
  input  logic [1:0]  pk_wr_count,
  input  logic [63:0] pk_wr_data0,
  input  logic [63:0] pk_wr_data1,
  input  logic        pk_map,
  input  logic [3:0]  pk_map_index,
  input  logic [63:0] pk_map_data,
  input  logic        pk_end,
  input  logic        pk_abort,

  input  logic [RING_BITS-1:0] tail,
  input  logic        fetch_issue,
  output logic [RING_BITS-1:0] commit,

  output logic [1:0]  store_count,
  output logic [RING_BITS-2:0] store_address,
  output logic [63:0] store_data0,
  output logic [63:0] store_data1,

  output logic        commit_event,
  output logic        overflow_event,
  output logic        slot_event,
  output logic [RING_BITS-1:0] ring_level
);

  // Allocator state
  logic        frame_open;
  logic        frame_dropped;
  logic [RING_BITS-1:0] head;

  assign ring_level = head - tail;

  // Full check
  // The allocator works one cycle ahead of the banks, so the word that the
  // banks read for the drain in this cycle already counts as free. Any request
  // fits in 16 free words, which leaves a 5-bit compare at the end of the cycle.
  logic [4:0]  request_words;
  logic [4:0]  needed_words;
  logic [RING_BITS-1:0] free_words;
  logic        fits;
  logic        request;
  logic        grow;
  logic        rewind;
  logic        slot_taken;

  assign request_words = pk_start ? 5'd16 : {1'b0, pk_slot_len};
  assign needed_words = request_words - {4'd0, fetch_issue};
  assign free_words = RING_BITS'(RING_WORDS) - ring_level;
  assign fits = (free_words[RING_BITS-1:4] != '0) | (free_words[4:0] >= needed_words);

  assign request = pk_start | (pk_slot & frame_open);
  assign grow = request & fits;
  assign rewind = frame_open & (pk_abort | (pk_slot & ~fits));
  assign slot_taken = pk_slot & frame_open & fits;

  // Frame state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      frame_dropped <= 1'b0;
    end else if (pk_start) begin
      frame_open <= fits;
      frame_dropped <= ~fits;
    end else if (pk_end | pk_abort) begin
      frame_open <= 1'b0;
      frame_dropped <= 1'b0;
    end else if (rewind) begin
      frame_open <= 1'b0;
      frame_dropped <= 1'b1;
    end
  end

  // Head
  logic head_clk;

  clock_gate u_head_gate (
    .clk       (clk),
    .enable    (grow | rewind),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else if (rewind) begin
      head <= commit;
    end else begin
      head <= head + RING_BITS'(request_words);
    end
  end

  // Commit
  // A dropped frame's head is already back at commit, so every frame end may load it.
  logic commit_clk;

  clock_gate u_commit_gate (
    .clk       (clk),
    .enable    (pk_end),
    .scan_en   (scan_en),
    .gated_clk (commit_clk)
  );

  always_ff @(posedge commit_clk or negedge rst_n) begin
    if (!rst_n) begin
      commit <= '0;
    end else begin
      commit <= head;
    end
  end

  // Slot payload
  // Words that arrive with no slot place left, from a dropped frame or a slot
  // that did not fit, are discarded.
  logic [1:0]  slot_words;
  logic        words_clk;
  logic [RING_BITS-2:0] write_pointer;
  logic [3:0]  write_left;

  assign slot_words = (write_left != 4'd0) ? pk_wr_count : 2'd0;

  clock_gate u_words_gate (
    .clk       (clk),
    .enable    (slot_taken | (slot_words != 2'd0)),
    .scan_en   (scan_en),
    .gated_clk (words_clk)
  );

  always_ff @(posedge words_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_left <= '0;
    end else if (slot_taken) begin
      write_left <= pk_slot_len;
    end else begin
      write_left <= write_left - {2'd0, slot_words};
    end
  end

  always_ff @(posedge words_clk) begin
    if (slot_taken) begin
      write_pointer <= head[RING_BITS-2:0];
    end else begin
      write_pointer <= write_pointer + (RING_BITS-1)'(slot_words);
    end
  end

  // Writes to the banks
  logic        map_write;
  logic [RING_BITS-2:0] map_address;

  assign map_write = pk_map & frame_open;
  assign map_address = commit[RING_BITS-2:0] + (RING_BITS-1)'(pk_map_index);
  assign store_count = map_write ? 2'd1 : slot_words;
  assign store_address = pk_map ? map_address : write_pointer;
  assign store_data0 = pk_map ? pk_map_data : pk_wr_data0;
  assign store_data1 = pk_wr_data1;

  // Counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_event <= 1'b0;
      overflow_event <= 1'b0;
      slot_event <= 1'b0;
    end else begin
      commit_event <= pk_end & frame_open;
      overflow_event <= pk_end & frame_dropped;
      slot_event <= slot_taken;
    end
  end

  // Ring invariants
  ring_order: assert property (@(posedge clk) disable iff (!rst_n)
    (RING_BITS'(commit - tail) <= ring_level) && (ring_level <= RING_BITS'(RING_WORDS)));
  closed_at_commit: assert property (@(posedge clk) disable iff (!rst_n)
    !frame_open |-> (head == commit));

  // Packer protocol
  one_item: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({pk_start, pk_slot, pk_map, pk_end, pk_abort}));
  start_between_frames: assert property (@(posedge clk) disable iff (!rst_n)
    pk_start |-> !(frame_open || frame_dropped));
  items_in_frame: assert property (@(posedge clk) disable iff (!rst_n)
    (pk_slot || pk_map || pk_end || pk_abort) |-> (frame_open || frame_dropped));
  payload_before_item: assert property (@(posedge clk) disable iff (!rst_n)
    (pk_start || pk_slot || pk_map || pk_end || pk_abort) |-> (write_left == 4'd0));
  payload_within_slot: assert property (@(posedge clk) disable iff (!rst_n)
    (write_left != 4'd0) |-> ({2'd0, pk_wr_count} <= write_left));

endmodule

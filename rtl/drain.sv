// Drain of the burst store. It requests the committed word at the tail one cycle
// ahead of the banks and keeps the words in a four-entry output FIFO whose first
// entry drives the east pins. drn_ready pops the FIFO at once, while the read
// decision learns of the freed entry only through the registered fifo_freed, so
// the FIFO count plus the reads in flight never exceeds four.
module drain #(
  parameter int RING_WORDS = 2048,
  // Pointers carry the wrap bit above the word address
  localparam int RING_BITS = $clog2(RING_WORDS) + 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [RING_BITS-1:0] commit,
  output logic [RING_BITS-1:0] tail,

  output logic        fetch_request,
  output logic        fetch_room,
  output logic        fifo_freed,
  output logic [RING_BITS-2:0] fetch_address,
  input  logic        fetch_issue,
  input  logic [63:0] fetch_data,

  output logic        drn_valid,
  output logic [63:0] drn_data,
  input  logic        drn_ready
);

  // Tail
  logic        tail_clk;
  logic [RING_BITS-1:0] tail_next;

  assign tail_next = fetch_issue ? tail + 1'b1 : tail;
  assign fetch_address = tail_next[RING_BITS-2:0];
  assign fetch_request = tail_next != commit;

  clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (fetch_issue),
    .scan_en   (scan_en),
    .gated_clk (tail_clk)
  );

  always_ff @(posedge tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= '0;
    end else begin
      tail <= tail + 1'b1;
    end
  end

  // Reads in flight
  logic read_in_macro;
  logic read_in_wrapper;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_in_macro <= 1'b0;
      read_in_wrapper <= 1'b0;
    end else begin
      read_in_macro <= fetch_issue;
      read_in_wrapper <= read_in_macro;
    end
  end

  // Room for the next read
  // The next read fits when the entries held plus the reads in flight, this
  // cycle's read included, stay below four, or in any case when a word leaves
  // the FIFO in this cycle, which burst_store learns from fifo_freed.
  logic [3:0] entry_full;
  logic [1:0] in_flight;

  assign in_flight = {1'b0, fetch_issue} + {1'b0, read_in_macro} + {1'b0, read_in_wrapper};
  assign fetch_room = ~entry_full[2'd3 - in_flight];

  // Output FIFO
  logic        pop;
  logic        push;
  logic [3:0]  full_above;
  logic [3:0]  full_below;
  logic [3:0]  shift;
  logic [3:0]  land;
  logic [3:0]  full_next;
  logic [63:0] entry [4];

  assign pop = entry_full[0] & drn_ready;
  assign push = read_in_wrapper;
  assign full_above = {1'b0, entry_full[3:1]};
  assign full_below = {entry_full[2:0], 1'b1};

  for (genvar k = 0; k < 4; k++) begin : g_entry
    logic        entry_clk;
    logic [63:0] word;

    assign shift[k] = pop & full_above[k];
    assign land[k] = push & (pop ? (entry_full[k] & ~full_above[k]) : (full_below[k] & ~entry_full[k]));
    assign full_next[k] = pop ? (push ? entry_full[k] : full_above[k]) : (push ? full_below[k] : entry_full[k]);

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (shift[k] | land[k]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    // The entry takes the word above it when that entry is full, and the
    // fetched word otherwise. While the gate is open this equals shift[k]:
    // the entries fill from entry 0 up (fifo_fills_from_bottom), so an entry
    // that lands a word has no full entry above it unless a pop moves that
    // one down. Selecting by full_above keeps drn_ready off the 192 select
    // pins; drn_ready reaches only the four gate enables.
    if (k < 3) begin : g_shift
      always_ff @(posedge entry_clk) begin
        word <= full_above[k] ? entry[k + 1] : fetch_data;
      end
    end else begin : g_last
      always_ff @(posedge entry_clk) begin
        word <= fetch_data;
      end
    end

    assign entry[k] = word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_full <= '0;
      fifo_freed <= 1'b0;
    end else begin
      entry_full <= full_next;
      fifo_freed <= pop;
    end
  end

  assign drn_valid = entry_full[0];
  assign drn_data = entry[0];

  // Drain invariants
  fifo_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    push |-> (!entry_full[3] || pop));
  fifo_and_reads_within_depth: assert property (@(posedge clk) disable iff (!rst_n)
    ($countones(entry_full) + read_in_macro + read_in_wrapper) <= 4);
  read_committed_only: assert property (@(posedge clk) disable iff (!rst_n)
    fetch_issue |-> (tail != commit));
  fifo_fills_from_bottom: assert property (@(posedge clk) disable iff (!rst_n)
    entry_full inside {4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1111});
  select_follows_shift: assert property (@(posedge clk) disable iff (!rst_n)
    ((shift | land) & (full_above ^ shift)) == 4'b0000);

endmodule

// Background compare and update. The read of a block's background word is
// issued as the block's last row enters the write stage, so that two cycles
// later the registered word meets the block's region means. One cycle of logic
// then gives the significance bit and the new background, which goes into the
// write-back register of the block's bank and is written three cycles after the
// read, or in the bank's next free cycle when the bank is reading just then.
// A block whose means equal its background is not written back at all.
module bg_update #(
  parameter int BG_POINTS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    block_end,
  input  logic [4:0]              block_column,
  input  logic [4:0]              block_strip,
  input  logic                    block_buffer,
  input  logic [BG_POINTS*16-1:0] frame_thresholds,
  input  logic [3:0]              frame_avg_shift,
  input  logic                    frame_seeding,

  input  logic [BG_POINTS*16-1:0] region_mean,
  input  logic [BG_POINTS*16-1:0] skip_mean,

  input  logic [1:0]              write_enable,
  input  logic [7:0]              write_address,

  output logic [31:0]             sig_map0,
  output logic [31:0]             sig_done0,
  output logic [31:0]             sig_map1,
  output logic [31:0]             sig_done1
);

  localparam int LANES = BG_POINTS * 16;

  // Block context
  // Blocks of two frames complete at least 224 cycles apart, so one copy loaded
  // with each block keeps the frame's own settings across the next frame start.
  logic                 context_clk;
  logic [LANES-1:0]     thresholds;
  logic [3:0]           avg_shift;
  logic [15:0]          low_mask;
  logic                 seeding;

  clock_gate u_context_gate (
    .clk       (clk),
    .enable    (block_end),
    .scan_en   (scan_en),
    .gated_clk (context_clk)
  );

  always_ff @(posedge context_clk) begin
    thresholds <= frame_thresholds;
    avg_shift <= frame_seeding ? 4'd0 : frame_avg_shift;
    low_mask <= frame_seeding ? 16'h0000 : ~(16'hffff << frame_avg_shift);
    seeding <= frame_seeding;
  end

  // Block pipeline: read issued, read in the macro, compare
  logic       issue_valid;
  logic [4:0] issue_column;
  logic [4:0] issue_strip;
  logic       issue_buffer;
  logic       wait_valid;
  logic [4:0] wait_column;
  logic [4:0] wait_strip;
  logic       wait_buffer;
  logic       compare_valid;
  logic       compare_mark;
  logic [4:0] compare_column;
  logic [4:0] compare_strip;
  logic       compare_buffer;
  logic [1:0] strip_begin;

  assign strip_begin = write_enable & {2{write_address == 8'd0}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      wait_valid <= 1'b0;
      compare_valid <= 1'b0;
      compare_mark <= 1'b0;
    end else begin
      issue_valid <= block_end;
      wait_valid <= issue_valid;
      compare_valid <= wait_valid;
      compare_mark <= wait_valid & ~strip_begin[wait_buffer];
    end
  end

  always_ff @(posedge clk) begin
    issue_column <= block_column;
    issue_strip <= block_strip;
    issue_buffer <= block_buffer;
    wait_column <= issue_column;
    wait_strip <= issue_strip;
    wait_buffer <= issue_buffer;
    compare_column <= wait_column;
    compare_strip <= wait_strip;
    compare_buffer <= wait_buffer;
  end

  context_steady: assert property (@(posedge clk) disable iff (!rst_n) !(block_end && (issue_valid || wait_valid)
    && (frame_thresholds != thresholds || frame_seeding != seeding
        || (!frame_seeding && frame_avg_shift != avg_shift))));

  // Compare and update
  logic [63:0]          read_data0;
  logic [63:0]          read_data1;
  logic [LANES-1:0]     bank_data;
  logic [LANES-1:0]     background;
  logic [LANES-1:0]     updated;
  logic [BG_POINTS-1:0] above;
  logic [BG_POINTS-1:0] below;
  logic                 significant;

  // A seeding frame takes the background as zero, so the update gives exactly the
  // mean and no unknown word from an unwritten macro reaches the new background.
  assign bank_data = compare_column[0] ? read_data1[LANES-1:0] : read_data0[LANES-1:0];
  assign background = bank_data & {LANES{~seeding}};

  for (genvar p = 0; p < BG_POINTS; p++) begin : g_point
    logic [15:0] mean;
    logic [15:0] stored;
    logic [15:0] threshold_n;
    logic [15:0] above_sum;
    logic [15:0] above_carry;
    logic [15:0] below_sum;
    logic [15:0] below_carry;
    logic [15:0] mean_high;
    logic [15:0] stored_high_n;
    logic        borrow;
    logic [15:0] update_sum;
    logic [14:0] update_carry;

    assign mean = region_mean[16*p +: 16];
    assign stored = background[16*p +: 16];
    assign threshold_n = ~thresholds[16*p +: 16];

    // |d| > T is tested as mean - stored - T - 1 >= 0 or stored - mean - T - 1 >= 0.
    // Each is the carry out of a carry-save sum, so no difference or magnitude is formed.
    assign above_sum = mean ^ ~stored ^ threshold_n;
    assign above_carry = (mean & ~stored) | (mean & threshold_n) | (~stored & threshold_n);
    assign below_sum = stored ^ ~mean ^ threshold_n;
    assign below_carry = (stored & ~mean) | (stored & threshold_n) | (~mean & threshold_n);
    assign above[p] = {2'b00, above_sum} + {1'b0, above_carry, 1'b1} >= 18'h20000;
    assign below[p] = {2'b00, below_sum} + {1'b0, below_carry, 1'b1} >= 18'h20000;

    // stored + ((mean - stored) >>> k) is taken as stored + (mean >> k) - (stored >> k)
    // minus a borrow from the k low bits, which keeps the shifts off the carry path.
    assign mean_high = mean >> avg_shift;
    assign stored_high_n = ~(stored >> avg_shift);
    assign borrow = (mean & low_mask) < (stored & low_mask);
    assign update_sum = stored ^ mean_high ^ stored_high_n;
    assign update_carry = (stored[14:0] & mean_high[14:0]) | (stored[14:0] & stored_high_n[14:0])
                        | (mean_high[14:0] & stored_high_n[14:0]);
    assign updated[16*p +: 16] = update_sum + {update_carry, ~borrow};
  end

  assign significant = ~seeding & (|(above | below));

  // A block whose means all equal its background would write back the word the
  // bank already holds, so that write-back is skipped. The test reads its own
  // copy of the means, and each bank's test reads that bank's own registered
  // word rather than the selected one, so it stays apart from the compare and
  // the compare-and-update path keeps its length. A seeding frame always writes.
  logic [1:0] unchanged;

  assign unchanged[0] = ~seeding & (skip_mean == read_data0[LANES-1:0]);
  assign unchanged[1] = ~seeding & (skip_mean == read_data1[LANES-1:0]);

  skip_keeps_word: assert property (@(posedge clk) disable iff (!rst_n)
    compare_valid && unchanged[compare_column[0]] |-> updated == bank_data);
  skip_copy_equal: assert property (@(posedge clk) disable iff (!rst_n) compare_valid |-> skip_mean == region_mean);

  // Write-back registers, one per bank, each also the bank's one-entry buffer
  logic [1:0]       writeback_new;
  logic [1:0]       writeback_pending;
  logic [1:0]       pending_next;
  logic [1:0]       read_next;
  logic [1:0]       memory_enable;
  logic [1:0]       memory_write;
  logic [8:0]       memory_address [2];
  logic [63:0]      memory_write_data [2];
  logic [8:0]       block_address;
  logic [8:0]       compare_address;
  logic [1:0]       writeback_clk;

  assign block_address = {block_strip, block_column[4:1]};
  assign compare_address = {compare_strip, compare_column[4:1]};

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [LANES-1:0] writeback_data;
    logic [8:0]       writeback_address;
    logic [8:0]       address;

    assign writeback_new[b] = compare_valid & (compare_column[0] == 1'(b)) & ~unchanged[b];
    assign read_next[b] = block_end & (block_column[0] == 1'(b));
    assign pending_next[b] = writeback_new[b] | (writeback_pending[b] & ~memory_write[b]);

    clock_gate u_writeback_gate (
      .clk       (clk),
      .enable    (writeback_new[b]),
      .scan_en   (scan_en),
      .gated_clk (writeback_clk[b])
    );

    always_ff @(posedge writeback_clk[b]) begin
      writeback_data <= updated;
      writeback_address <= compare_address;
    end

    // Lanes beyond BG_POINTS are written as zero
    assign memory_write_data[b] = 64'(writeback_data);
    assign memory_address[b] = address;

    // The bank controls are registered one cycle ahead, so the macro pins see flops only
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        writeback_pending[b] <= 1'b0;
        memory_enable[b] <= 1'b0;
        memory_write[b] <= 1'b0;
      end else begin
        writeback_pending[b] <= pending_next[b];
        memory_enable[b] <= read_next[b] | pending_next[b];
        memory_write[b] <= pending_next[b] & ~read_next[b];
      end
    end

    always_ff @(posedge clk) begin
      if (read_next[b]) begin
        address <= block_address;
      end else if (writeback_new[b]) begin
        address <= compare_address;
      end else begin
        address <= writeback_address;
      end
    end

    // Reads of one bank are at least two cycles apart, so a held write-back
    // always leaves in the next cycle, before the bank's next result arrives.
    single_entry: assert property (@(posedge clk) disable iff (!rst_n) !(writeback_new[b] && writeback_pending[b] && !memory_write[b]));
  end

  // A block whose means equal the stored word is not written back
  skip_taken: assert property (@(posedge clk) disable iff (!rst_n)
    compare_valid && !seeding && region_mean == bank_data |-> writeback_new == 2'b00);

  sram_512x64 u_bank0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (memory_enable[0]),
    .write      (memory_write[0]),
    .address    (memory_address[0]),
    .write_data (memory_write_data[0]),
    .read_data  (read_data0)
  );

  sram_512x64 u_bank1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (memory_enable[1]),
    .write      (memory_write[1]),
    .address    (memory_address[1]),
    .write_data (memory_write_data[1]),
    .read_data  (read_data1)
  );

  // Decision bits per strip buffer
  // A new strip in a buffer clears its done bits. Decisions still in flight for
  // that buffer belong to an aborted partial strip and must not set them again.
  logic set_decision;

  assign set_decision = compare_mark & ~strip_begin[compare_buffer];

  // Each buffer's bits are clocked only when its strip begins or one of its blocks is decided.
  logic [1:0] decision_clk;

  for (genvar b = 0; b < 2; b++) begin : g_decision
    clock_gate u_decision_gate (
      .clk       (clk),
      .enable    (strip_begin[b] | (set_decision & (compare_buffer == 1'(b)))),
      .scan_en   (scan_en),
      .gated_clk (decision_clk[b])
    );
  end

  always_ff @(posedge decision_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      sig_done0 <= '0;
      sig_map0 <= '0;
    end else if (strip_begin[0]) begin
      sig_done0 <= '0;
    end else if (set_decision && !compare_buffer) begin
      sig_done0[compare_column] <= 1'b1;
      sig_map0[compare_column] <= significant;
    end
  end

  always_ff @(posedge decision_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      sig_done1 <= '0;
      sig_map1 <= '0;
    end else if (strip_begin[1]) begin
      sig_done1 <= '0;
    end else if (set_decision && compare_buffer) begin
      sig_done1[compare_column] <= 1'b1;
      sig_map1[compare_column] <= significant;
    end
  end

endmodule

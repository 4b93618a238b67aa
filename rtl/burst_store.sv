// The burst store holds the ring in four banks, 2,048 words in 512x64 banks or
// 4,096 words in 1024x64 banks, interleaved by word so that bank = address bits
// 1:0 and row = the bits above. Every bank input is
// registered one cycle ahead, from the allocator's writes and the drain's read of
// the next word, and a packer write always takes its bank while the read waits.
// The read enable is registered for both outcomes of this cycle's FIFO pop and
// picked after the registers by fifo_freed, which gives the drain its one-cycle-late
// return of freed entries.
module burst_store #(
  parameter int RING_WORDS = 2048,
  localparam int ADDRESS_BITS = $clog2(RING_WORDS),
  localparam int ROW_BITS = ADDRESS_BITS - 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [1:0]  store_count,
  input  logic [ADDRESS_BITS-1:0] store_address,
  input  logic [63:0] store_data0,
  input  logic [63:0] store_data1,

  input  logic        fetch_request,
  input  logic        fetch_room,
  input  logic        fifo_freed,
  input  logic [ADDRESS_BITS-1:0] fetch_address,
  output logic        fetch_issue,
  output logic [63:0] fetch_data
);

  // Banks for the next cycle
  logic [1:0] first_bank;
  logic [1:0] second_bank;
  logic [3:0] write_next;
  logic [3:0] read_next;

  assign first_bank = store_address[1:0];
  assign second_bank = first_bank + 2'd1;

  for (genvar b = 0; b < 4; b++) begin : g_next
    assign write_next[b] = ((store_count != 2'd0) & (first_bank == 2'(b))) | (store_count[1] & (second_bank == 2'(b)));
    assign read_next[b] = fetch_request & (fetch_address[1:0] == 2'(b)) & ~write_next[b];
  end

  // Bank enables
  logic [3:0] bank_write;
  logic [3:0] enable_freed;
  logic [3:0] enable_held;
  logic [3:0] bank_enable;
  logic       read_freed;
  logic       read_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_write <= '0;
      enable_freed <= '0;
      enable_held <= '0;
      read_freed <= 1'b0;
      read_held <= 1'b0;
    end else begin
      bank_write <= write_next;
      enable_freed <= write_next | read_next;
      enable_held <= write_next | (read_next & {4{fetch_room}});
      read_freed <= read_next != 4'd0;
      read_held <= (read_next != 4'd0) & fetch_room;
    end
  end

  assign bank_enable = fifo_freed ? enable_freed : enable_held;
  assign fetch_issue = fifo_freed ? read_freed : read_held;

  // Rows
  // Only bank 0 can take the second word of a pair in the next row.
  logic [ROW_BITS-1:0] store_row;
  logic [ROW_BITS-1:0] wrapped_row;
  logic [ROW_BITS-1:0] bank_row [4];

  assign store_row = store_address[ADDRESS_BITS-1:2];
  assign wrapped_row = store_row + 1'b1;

  for (genvar b = 0; b < 4; b++) begin : g_row
    logic                row_clk;
    logic [ROW_BITS-1:0] write_row;
    logic [ROW_BITS-1:0] row;

    if (b == 0) begin : g_wrap
      assign write_row = (first_bank == 2'd3) ? wrapped_row : store_row;
    end else begin : g_same
      assign write_row = store_row;
    end

    clock_gate u_row_gate (
      .clk       (clk),
      .enable    (write_next[b] | read_next[b]),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row <= write_next[b] ? write_row : fetch_address[ADDRESS_BITS-1:2];
    end

    assign bank_row[b] = row;
  end

  // Write data
  // Two consecutive words always have one even and one odd address, so banks 0
  // and 2 share the even word's register and banks 1 and 3 the odd word's.
  logic        even_clk;
  logic        odd_clk;
  logic [63:0] even_data;
  logic [63:0] odd_data;

  clock_gate u_even_gate (
    .clk       (clk),
    .enable    (store_count[1] | (store_count[0] & ~store_address[0])),
    .scan_en   (scan_en),
    .gated_clk (even_clk)
  );

  clock_gate u_odd_gate (
    .clk       (clk),
    .enable    (store_count[1] | (store_count[0] & store_address[0])),
    .scan_en   (scan_en),
    .gated_clk (odd_clk)
  );

  always_ff @(posedge even_clk) begin
    even_data <= store_address[0] ? store_data1 : store_data0;
  end

  always_ff @(posedge odd_clk) begin
    odd_data <= store_address[0] ? store_data0 : store_data1;
  end

  // Banks
  // The bank wrapper follows FRAME_STORE_RING_4K, as the ring size does, so
  // that the banks' instance names are the same in both builds.
  logic [63:0] bank_data [4];

`ifdef FRAME_STORE_RING_4K
  localparam int BANK_ROWS = 1024;
`else
  localparam int BANK_ROWS = 512;
`endif

  initial begin
    banks_hold_ring: assert (4 * BANK_ROWS == RING_WORDS);
  end

`ifdef FRAME_STORE_RING_4K
  sram_1024x64 u_bank0 (
`else
  sram_512x64 u_bank0 (
`endif
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_row[0]),
    .write_data (even_data),
    .read_data  (bank_data[0])
  );

`ifdef FRAME_STORE_RING_4K
  sram_1024x64 u_bank1 (
`else
  sram_512x64 u_bank1 (
`endif
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_row[1]),
    .write_data (odd_data),
    .read_data  (bank_data[1])
  );

`ifdef FRAME_STORE_RING_4K
  sram_1024x64 u_bank2 (
`else
  sram_512x64 u_bank2 (
`endif
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_row[2]),
    .write_data (even_data),
    .read_data  (bank_data[2])
  );

`ifdef FRAME_STORE_RING_4K
  sram_1024x64 u_bank3 (
`else
  sram_512x64 u_bank3 (
`endif
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_row[3]),
    .write_data (odd_data),
    .read_data  (bank_data[3])
  );

  // Read data, from the bank read two cycles before
  logic [1:0] read_bank;
  logic [1:0] macro_bank;
  logic [1:0] data_bank;

  always_ff @(posedge clk) begin
    read_bank <= fetch_address[1:0];
    macro_bank <= read_bank;
    data_bank <= macro_bank;
  end

  assign fetch_data = bank_data[data_bank];

  // Arbitration
  read_bank_free: assert property (@(posedge clk) disable iff (!rst_n)
    fetch_issue |-> !bank_write[read_bank]);
  bank_single_write: assert property (@(posedge clk) disable iff (!rst_n)
    store_count != 2'd3);

endmodule

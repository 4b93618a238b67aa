// Region sums of the 32 open blocks of a strip. Each written beat is one row of
// one block: the running sums of its column are read a cycle ahead, and one
// shared adder per point writes them back into that column's accumulators,
// which alone are clocked. The first row of each half overwrites instead of
// adding, so a new strip needs no clear cycle. With a block's last row the
// finished sums move to the mean register, timed to meet the background word.
module quad_accum #(
  parameter int BG_POINTS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [4:0]              read_column,
  input  logic                    beat_valid,
  input  logic [7:0]              beat_address,
  input  logic [63:0]             beat_data,

  output logic [BG_POINTS*16-1:0] region_mean,
  output logic [BG_POINTS*16-1:0] skip_mean
);

  // Four points split both halves into quadrants, three split only the upper
  // half, and two split neither. Upper points come first.
  localparam bit UPPER_SPLIT = BG_POINTS >= 3;
  localparam bit LOWER_SPLIT = BG_POINTS == 4;
  localparam int UPPER_POINTS = UPPER_SPLIT ? 2 : 1;

  logic [4:0] column;
  logic [2:0] row;
  logic       keep;

  assign column = beat_address[7:3];
  assign row = beat_address[2:0];
  assign keep = row[1:0] != 2'd0;

  // Row sums
  logic [9:0] left_sum;
  logic [9:0] right_sum;

  assign left_sum = 10'(beat_data[7:0]) + 10'(beat_data[15:8]) + 10'(beat_data[23:16]) + 10'(beat_data[31:24]);
  assign right_sum = 10'(beat_data[39:32]) + 10'(beat_data[47:40]) + 10'(beat_data[55:48]) + 10'(beat_data[63:56]);

  if (!LOWER_SPLIT) begin : g_row
    logic [10:0] sum;

    assign sum = 11'(left_sum) + 11'(right_sum);
  end

  // Beats that each half and each group of eight columns take
  logic [1:0] half_live;
  logic [3:0] group_live;

  assign half_live = {beat_valid & row[2], beat_valid & ~row[2]};

  for (genvar g = 0; g < 4; g++) begin : g_group_live
    assign group_live[g] = column[4:3] == 2'(g);
  end

  // Column clock gates, one per block half
  logic [31:0] upper_clk;
  logic [31:0] lower_clk;

  for (genvar c = 0; c < 32; c++) begin : g_column
    logic selected;
    logic upper_enable;
    logic lower_enable;

    assign selected = beat_valid & (column == 5'(c));
    assign upper_enable = selected & ~row[2];
    assign lower_enable = selected & row[2];

    clock_gate u_upper_gate (
      .clk       (clk),
      .enable    (upper_enable),
      .scan_en   (scan_en),
      .gated_clk (upper_clk[c])
    );

    clock_gate u_lower_gate (
      .clk       (clk),
      .enable    (lower_enable),
      .scan_en   (scan_en),
      .gated_clk (lower_clk[c])
    );

    // A column whose gate opens must see the adder, not the held zero
    upper_input_live: assert property (@(posedge clk) disable iff (!rst_n) upper_enable |-> half_live[0] && group_live[c / 8]);
    lower_input_live: assert property (@(posedge clk) disable iff (!rst_n) lower_enable |-> half_live[1] && group_live[c / 8]);
  end

  // Final sums: taken with the last row, then held one more cycle for the compare
  logic block_last;
  logic finish_pending;
  logic finish_clk;
  logic mean_clk;

  assign block_last = beat_valid & (row == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_pending <= 1'b0;
    end else begin
      finish_pending <= block_last;
    end
  end

  clock_gate u_finish_gate (
    .clk       (clk),
    .enable    (block_last),
    .scan_en   (scan_en),
    .gated_clk (finish_clk)
  );

  clock_gate u_mean_gate (
    .clk       (clk),
    .enable    (finish_pending),
    .scan_en   (scan_en),
    .gated_clk (mean_clk)
  );

  for (genvar p = 0; p < BG_POINTS; p++) begin : g_point
    localparam bit LOWER = p >= UPPER_POINTS;
    localparam bit HALF = LOWER ? !LOWER_SPLIT : !UPPER_SPLIT;
    localparam bit RIGHT = !HALF && (p % 2 == 1);
    localparam int WIDTH = HALF ? 13 : 12;

    logic [31:0]            point_clk;
    logic [WIDTH-1:0]       row_part;
    logic [WIDTH-1:0]       sum [32];
    logic [WIDTH-1:0]       running;
    logic [WIDTH-1:0]       next;
    logic [WIDTH-1:0]       final_sum;
    logic [WIDTH-1:0]       mean_sum;

    assign point_clk = LOWER ? lower_clk : upper_clk;

    if (HALF) begin : g_half
      assign row_part = WIDTH'(g_row.sum);
    end else if (RIGHT) begin : g_right
      assign row_part = WIDTH'(right_sum);
    end else begin : g_left
      assign row_part = WIDTH'(left_sum);
    end

    // Two accepted beats in a row never share a column, so the read ahead
    // always sees the last write. A frame start reads a stale column, but its
    // row 0 overwrites anyway.
    always_ff @(posedge clk) begin
      running <= sum[read_column];
    end

    assign next = (running & {WIDTH{keep}}) + row_part;

    // Column inputs by group of eight
    // The adder output reaches all 32 columns, but only the selected column of
    // the half being written takes it. Each group of eight columns sees it only
    // while it holds that column and is held at zero otherwise, so the other
    // columns' data pins stay still.
    logic [WIDTH-1:0] group_next [4];

    for (genvar g = 0; g < 4; g++) begin : g_group
      assign group_next[g] = next & {WIDTH{half_live[LOWER] & group_live[g]}};

      // The inputs of a group that holds no written column stay at zero
      group_input_held: assert property (@(posedge clk) disable iff (!rst_n)
        !(beat_valid && row[2] == LOWER && column[4:3] == 2'(g)) |-> group_next[g] == '0);
    end

    for (genvar c = 0; c < 32; c++) begin : g_column
      logic [WIDTH-1:0] value;

      always_ff @(posedge point_clk[c]) begin
        value <= group_next[c / 8];
      end

      assign sum[c] = value;
    end

    // With row 7 in the write stage the upper sums are already final in the
    // accumulators, while the lower sums are final only at the adder output.
    always_ff @(posedge finish_clk) begin
      final_sum <= LOWER ? next : running;
    end

    // The background update's skip test reads its own copy, so that its load
    // stays off the compare-and-update path.
    logic [WIDTH-1:0]       mean_copy;

    always_ff @(posedge mean_clk) begin
      mean_sum <= final_sum;
      mean_copy <= final_sum;
    end

    // 8.8 fixed point: a quadrant holds 16 pixels and a half 32
    if (HALF) begin : g_half_mean
      assign region_mean[16*p +: 16] = {mean_sum, 3'b000};
      assign skip_mean[16*p +: 16] = {mean_copy, 3'b000};
    end else begin : g_quadrant_mean
      assign region_mean[16*p +: 16] = {mean_sum, 4'b0000};
      assign skip_mean[16*p +: 16] = {mean_copy, 4'b0000};
    end
  end

endmodule

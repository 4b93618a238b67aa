// Holds the coder's residual rows in two halves and turns each finished block
// into its slot: the header word, then the payload at up to two words a cycle.
// Blocks and markers are served in arrival order from a short queue, and every
// block takes one cycle to announce its slot and five steps to pack it. A step
// compacts one or two rows to the block's width and a byte funnel cuts them
// into 64-bit words, so the payload lands word-aligned after the fifth step.
module slot_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        residual_valid,
  input  logic [2:0]  residual_row,
  input  logic        residual_half,
  input  logic [71:0] residual_data,
  input  logic [9:0]  block_index0,
  input  logic [9:0]  block_index1,
  input  logic [7:0]  block_pixel0,
  input  logic [7:0]  block_pixel1,
  input  logic [3:0]  block_width0,
  input  logic [3:0]  block_width1,

  input  logic        marker_map,
  input  logic        marker_end,
  input  logic        marker_abort,
  input  logic        marker_start,
  input  logic [15:0] frame_seq,
  input  logic [63:0] map_word,
  input  logic [3:0]  map_index,

  output logic        pk_start,
  output logic        pk_slot,
  output logic [3:0]  pk_slot_len,
  output logic [1:0]  pk_wr_count,
  output logic [63:0] pk_wr_data0,
  output logic [63:0] pk_wr_data1,
  output logic        pk_map,
  output logic [3:0]  pk_map_index,
  output logic [63:0] pk_map_data,
  output logic        pk_end,
  output logic        pk_abort
);

  // Item flags, served in this order within one queue entry
  localparam int ItemBlock = 0;
  localparam int ItemMap = 1;
  localparam int ItemEnd = 2;
  localparam int ItemAbort = 3;
  localparam int ItemStart = 4;
  localparam int ItemHalf = 5;

  // The map index stays put for hundreds of cycles after its marker
  assign pk_map_index = map_index;

  // Residual halves, rows 0 1 3 5 7 in the first chain and 2 4 6 in the second
  logic          row_in_first;
  logic          pop_first0;
  logic          pop_first1;
  logic          pop_second0;
  logic          pop_second1;
  logic          first_clk0;
  logic          first_clk1;
  logic          second_clk0;
  logic          second_clk1;
  logic [359:0]  first_chain0;
  logic [359:0]  first_chain1;
  logic [215:0]  second_chain0;
  logic [215:0]  second_chain1;

  assign row_in_first = residual_row[0] | (residual_row == 3'd0);

  clock_gate u_first_gate0 (
    .clk       (clk),
    .enable    ((residual_valid & ~residual_half & row_in_first) | pop_first0),
    .scan_en   (scan_en),
    .gated_clk (first_clk0)
  );

  clock_gate u_first_gate1 (
    .clk       (clk),
    .enable    ((residual_valid & residual_half & row_in_first) | pop_first1),
    .scan_en   (scan_en),
    .gated_clk (first_clk1)
  );

  clock_gate u_second_gate0 (
    .clk       (clk),
    .enable    ((residual_valid & ~residual_half & ~row_in_first) | pop_second0),
    .scan_en   (scan_en),
    .gated_clk (second_clk0)
  );

  clock_gate u_second_gate1 (
    .clk       (clk),
    .enable    ((residual_valid & residual_half & ~row_in_first) | pop_second1),
    .scan_en   (scan_en),
    .gated_clk (second_clk1)
  );

  // A push and a pop in the same cycle make one shift, so a block may enter
  // a chain in the same cycle as the last row of the previous block leaves it.
  always_ff @(posedge first_clk0) begin
    first_chain0 <= {first_chain0[287:0], residual_data};
  end

  always_ff @(posedge first_clk1) begin
    first_chain1 <= {first_chain1[287:0], residual_data};
  end

  always_ff @(posedge second_clk0) begin
    second_chain0 <= {second_chain0[143:0], residual_data};
  end

  always_ff @(posedge second_clk1) begin
    second_chain1 <= {second_chain1[143:0], residual_data};
  end

  // Item queue
  logic [5:0] queue_entry [4];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [5:0] arriving;
  logic       queue_push;
  logic       queue_pop;
  logic       queue_empty;
  logic       queue_full;
  logic [5:0] head;

  assign arriving[ItemBlock] = residual_valid & (residual_row == 3'd7);
  assign arriving[ItemMap] = marker_map;
  assign arriving[ItemEnd] = marker_end;
  assign arriving[ItemAbort] = marker_abort;
  assign arriving[ItemStart] = marker_start;
  assign arriving[ItemHalf] = residual_half;
  assign queue_push = |arriving[ItemStart:ItemBlock];
  assign queue_empty = write_pointer == read_pointer;
  assign queue_full = write_pointer == {~read_pointer[2], read_pointer[1:0]};
  assign head = queue_entry[read_pointer[1:0]];

  logic queue_clk;

  clock_gate u_queue_gate (
    .clk       (clk),
    .enable    (queue_push),
    .scan_en   (scan_en),
    .gated_clk (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (queue_push) begin
      queue_entry[write_pointer[1:0]] <= arriving;
    end
  end

  // Item selection
  logic       in_block;
  logic [2:0] step;
  logic       block_half;
  logic [3:0] served;
  logic [4:0] remaining;
  logic [4:0] remaining_prefix;
  logic [4:0] action;
  logic       step_now;

  assign remaining = head[ItemStart:ItemBlock] & ~{1'b0, served} & {5{~queue_empty & ~in_block}};
  assign remaining_prefix[0] = 1'b0;
  assign remaining_prefix[1] = remaining[0];
  assign remaining_prefix[2] = remaining[0] | remaining[1];
  assign remaining_prefix[3] = remaining[0] | remaining[1] | remaining[2];
  assign remaining_prefix[4] = remaining[0] | remaining[1] | remaining[2] | remaining[3];
  assign action = remaining & ~remaining_prefix;
  assign queue_pop = (remaining != 5'd0) & (remaining == action);
  assign step_now = in_block;

  assign pop_first0 = step_now & ~block_half;
  assign pop_first1 = step_now & block_half;
  assign pop_second0 = step_now & ~block_half & (step != 3'd0) & (step != 3'd4);
  assign pop_second1 = step_now & block_half & (step != 3'd0) & (step != 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      served <= '0;
      in_block <= 1'b0;
      step <= '0;
      block_half <= 1'b0;
    end else begin
      if (queue_pop) begin
        served <= '0;
      end else begin
        served <= served | action[3:0];
      end

      if (action[ItemBlock]) begin
        in_block <= 1'b1;
        step <= '0;
        block_half <= head[ItemHalf];
      end else if (in_block) begin
        in_block <= step != 3'd4;
        step <= step + 3'd1;
      end
    end
  end

  // Pending pops of the half that the coder is about to refill
  logic half_pending_pops;

  always_comb begin
    half_pending_pops = in_block & (block_half == residual_half) & (step != 3'd4);
    for (int entry = 0; entry < 4; entry++) begin
      if ({1'b0, 2'(entry) - read_pointer[1:0]} < write_pointer - read_pointer) begin
        if (queue_entry[entry][ItemBlock] & (queue_entry[entry][ItemHalf] == residual_half)) begin
          if (!((2'(entry) == read_pointer[1:0]) & served[ItemBlock])) begin
            half_pending_pops = 1'b1;
          end
        end
      end
    end
  end

  // Queue pointers, and hazards the schedule rules out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (queue_push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (queue_pop) begin
        read_pointer <= read_pointer + 3'd1;
      end

      assert (!(queue_push & queue_full))
        else $error("packer queue overflow");
      assert (!(residual_valid & (residual_row == 3'd0) & half_pending_pops))
        else $error("residual half overwritten before it was packed");
    end
  end

  // Block fields, taken when the slot is announced
  logic        block_clk;
  logic [3:0]  block_width;
  logic [9:0]  block_index;
  logic [7:0]  block_pixel;
  logic        seq_clk;
  logic [15:0] header_seq;

  clock_gate u_block_gate (
    .clk       (clk),
    .enable    (action[ItemBlock]),
    .scan_en   (scan_en),
    .gated_clk (block_clk)
  );

  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_width <= 4'd1;
    end else begin
      block_width <= head[ItemHalf] ? block_width1 : block_width0;
    end
  end

  always_ff @(posedge block_clk) begin
    block_index <= head[ItemHalf] ? block_index1 : block_index0;
    block_pixel <= head[ItemHalf] ? block_pixel1 : block_pixel0;
  end

  clock_gate u_seq_gate (
    .clk       (clk),
    .enable    (action[ItemStart]),
    .scan_en   (scan_en),
    .gated_clk (seq_clk)
  );

  always_ff @(posedge seq_clk) begin
    header_seq <= frame_seq;
  end

  // Step rows: row 0, then 1 and 2, 3 and 4, 5 and 6, then row 7
  logic [143:0] row_pair;
  logic [143:0] packed_by_width [1:9];
  logic [143:0] chunk_next;

  assign row_pair[71:0] = block_half ? first_chain1[359:288] : first_chain0[359:288];
  assign row_pair[143:72] = block_half ? second_chain1[215:144] : second_chain0[215:144];

  // Residual n of the pair at bits n*w to n*w+w-1
  for (genvar width = 1; width <= 9; width++) begin : g_width
    for (genvar position = 0; position < 144; position++) begin : g_position
      if (position < 16 * width) begin : g_used
        assign packed_by_width[width][position] = row_pair[9 * (position / width) + position % width];
      end else begin : g_unused
        assign packed_by_width[width][position] = 1'b0;
      end
    end
  end

  always_comb begin
    case (block_width)
      4'd1: chunk_next = packed_by_width[1];
      4'd2: chunk_next = packed_by_width[2];
      4'd3: chunk_next = packed_by_width[3];
      4'd4: chunk_next = packed_by_width[4];
      4'd5: chunk_next = packed_by_width[5];
      4'd6: chunk_next = packed_by_width[6];
      4'd7: chunk_next = packed_by_width[7];
      4'd8: chunk_next = packed_by_width[8];
      default: chunk_next = packed_by_width[9];
    endcase
  end

  // Stage A
  logic         chunk_clk;
  logic [143:0] chunk;
  logic         staged_step;
  logic         staged_header;
  logic [4:0]   staged_bytes;
  logic [4:0]   staged_action;
  logic         single_row;

  assign single_row = (step == 3'd0) | (step == 3'd4);

  clock_gate u_chunk_gate (
    .clk       (clk),
    .enable    (step_now),
    .scan_en   (scan_en),
    .gated_clk (chunk_clk)
  );

  always_ff @(posedge chunk_clk) begin
    chunk <= chunk_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_step <= 1'b0;
      staged_header <= 1'b0;
      staged_bytes <= '0;
      staged_action <= '0;
    end else begin
      staged_step <= step_now;
      staged_header <= step_now & (step == 3'd0);
      staged_bytes <= single_row ? {1'b0, block_width} : {block_width, 1'b0};
      staged_action <= action;
    end
  end

  // Stage B: byte funnel
  logic [2:0]   fill;
  logic [55:0]  residue;
  logic [4:0]   fill_sum;
  logic [1:0]   words;
  logic [183:0] shifted;
  logic [183:0] window;
  logic [55:0]  residue_next;
  logic [63:0]  header;

  assign fill_sum = {2'b00, fill} + staged_bytes;
  assign words = fill_sum[4:3];
  assign shifted = {40'd0, chunk} << {fill, 3'b000};

  for (genvar lane = 0; lane < 7; lane++) begin : g_lane
    assign window[8*lane +: 8] = (3'(lane) < fill) ? residue[8*lane +: 8] : shifted[8*lane +: 8];
  end
  assign window[183:56] = shifted[183:56];

  always_comb begin
    case (words)
      2'd0: residue_next = window[55:0];
      2'd1: residue_next = window[119:64];
      default: residue_next = window[183:128];
    endcase
  end

  assign header = {26'd0, header_seq, block_pixel, block_width, block_index};

  logic data_clk;

  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (staged_step | staged_action[ItemMap]),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  // Map words leave through the first word register, so every bank of the
  // burst store selects its write data from two registers only.
  always_ff @(posedge data_clk) begin
    residue <= residue_next;
    if (staged_action[ItemMap]) begin
      pk_wr_data0 <= map_word;
    end else if (staged_header) begin
      pk_wr_data0 <= header;
    end else begin
      pk_wr_data0 <= window[63:0];
    end
    pk_wr_data1 <= staged_header ? window[63:0] : window[127:64];
  end

  assign pk_map_data = pk_wr_data0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
      pk_wr_count <= '0;
      pk_slot <= 1'b0;
      pk_slot_len <= '0;
      pk_map <= 1'b0;
      pk_end <= 1'b0;
      pk_abort <= 1'b0;
      pk_start <= 1'b0;
    end else begin
      if (staged_step) begin
        fill <= fill_sum[2:0];
      end
      pk_wr_count <= staged_step ? (words + {1'b0, staged_header}) : 2'd0;
      pk_slot <= staged_action[ItemBlock];
      pk_slot_len <= block_width + 4'd1;
      pk_map <= staged_action[ItemMap];
      pk_end <= staged_action[ItemEnd];
      pk_abort <= staged_action[ItemAbort];
      pk_start <= staged_action[ItemStart];

      assert (!(staged_header & (fill != 3'd0)))
        else $error("slot does not start word-aligned");
    end
  end

endmodule

// Reads the significant blocks of each coded strip back from the strip buffer,
// one row a cycle in column order, and turns every row into eight median edge
// residuals for the slot packer, together with the block's width, index and
// first pixel. Frame markers and map words are delayed to line up behind the
// last block of their strip, so the packer sees one ordered stream.
module block_coder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        task_valid,
  input  logic        task_abort,
  input  logic        task_first,
  input  logic [15:0] task_seq,
  input  logic [4:0]  task_strip,
  input  logic        task_buffer,

  input  logic [31:0] sig_map0,
  input  logic [31:0] sig_done0,
  input  logic [31:0] sig_map1,
  input  logic [31:0] sig_done1,

  output logic        sb_rd_en,
  output logic        sb_rd_buffer,
  output logic [7:0]  sb_rd_addr,
  input  logic [63:0] sb_rd_data,

  output logic        residual_valid,
  output logic [2:0]  residual_row,
  output logic        residual_half,
  output logic [71:0] residual_data,
  output logic [9:0]  block_index0,
  output logic [9:0]  block_index1,
  output logic [7:0]  block_pixel0,
  output logic [7:0]  block_pixel1,
  output logic [3:0]  block_width0,
  output logic [3:0]  block_width1,

  output logic        marker_map,
  output logic        marker_end,
  output logic        marker_abort,
  output logic        marker_start,
  output logic [15:0] frame_seq,
  output logic [63:0] map_word,
  output logic [3:0]  map_index
);

  // Inclusive prefix OR, five levels deep
  function automatic logic [31:0] prefix_or(input logic [31:0] value);
    logic [31:0] result;
    result = value;
    for (int span = 1; span < 32; span = span * 2) begin
      result = result | (result << span);
    end
    return result;
  endfunction

  function automatic logic [4:0] encode_column(input logic [31:0] one_hot);
    logic [4:0] column;
    column = '0;
    for (int index = 0; index < 32; index++) begin
      column = column | ({5{one_hot[index]}} & 5'(index));
    end
    return column;
  endfunction

  // Median edge residual of one pixel with a left neighbour
  function automatic logic [8:0] med_residual(
    input logic [7:0] pixel,
    input logic [7:0] left,
    input logic [7:0] above,
    input logic [7:0] above_left,
    input logic       first_row
  );
    logic [8:0] from_left;
    logic [8:0] from_above;
    logic [8:0] from_gradient;
    logic       left_ge_above;
    logic       corner_high;
    logic       corner_low;
    logic       use_left;
    logic       use_above;
    from_left = {1'b0, pixel} - {1'b0, left};
    from_above = {1'b0, pixel} - {1'b0, above};
    from_gradient = {1'b0, pixel} + {1'b0, above_left} - {1'b0, left} - {1'b0, above};
    left_ge_above = left >= above;
    corner_high = (above_left >= left) & (above_left >= above);
    corner_low = (left >= above_left) & (above >= above_left);
    use_left = first_row | (corner_high & ~left_ge_above) | (corner_low & left_ge_above);
    use_above = (corner_high & left_ge_above) | (corner_low & ~left_ge_above);
    if (use_left) begin
      return from_left;
    end
    if (use_above) begin
      return from_above;
    end
    return from_gradient;
  endfunction

  // Bit i is set when some residual of the row differs from its sign in bit i
  function automatic logic [7:0] row_spread(input logic [71:0] residuals);
    logic [7:0] spread;
    spread = '0;
    for (int column = 0; column < 8; column++) begin
      spread = spread | (residuals[9*column +: 8] ^ {8{residuals[9*column + 8]}});
    end
    return spread;
  endfunction

  function automatic logic [3:0] width_of(input logic [7:0] spread);
    logic [3:0] width;
    width = 4'd1;
    for (int index = 0; index < 8; index++) begin
      if (spread[index]) begin
        width = 4'(index + 2);
      end
    end
    return width;
  endfunction

  logic        active;
  logic [4:0]  current_strip;
  logic        current_abort;
  logic [31:0] column_mask;
  logic [2:0]  read_row;
  logic [4:0]  read_column;
  logic        issue_half;

  assign sb_rd_addr = {read_column, read_row};

  // Search of the strip being coded
  logic [31:0] current_map;
  logic [31:0] current_done;
  logic [31:0] current_stop;
  logic [31:0] current_prefix;
  logic [31:0] current_lower;
  logic [31:0] current_first;
  logic        current_found;
  logic        current_take;
  logic [4:0]  current_column;

  assign current_map = sb_rd_buffer ? sig_map1 : sig_map0;
  assign current_done = sb_rd_buffer ? sig_done1 : sig_done0;
  assign current_stop = (~current_done | current_map) & column_mask;
  assign current_prefix = prefix_or(current_stop);
  assign current_lower = {current_prefix[30:0], 1'b0};
  assign current_first = current_stop & ~current_lower;
  assign current_found = current_prefix[31];
  assign current_take = |(current_first & current_done);
  assign current_column = encode_column(current_first);

  // Search of the strip offered by a new task, from column 0
  logic [31:0] offered_map;
  logic [31:0] offered_done;
  logic [31:0] offered_stop;
  logic [31:0] offered_lower;
  logic [31:0] offered_first;
  logic        offered_take;
  logic [4:0]  offered_column;

  assign offered_map = task_buffer ? sig_map1 : sig_map0;
  assign offered_done = task_buffer ? sig_done1 : sig_done0;
  assign offered_stop = ~offered_done | offered_map;
  assign offered_lower = prefix_or({offered_stop[30:0], 1'b0});
  assign offered_first = offered_stop & ~offered_lower;
  assign offered_take = |(offered_first & offered_done);
  assign offered_column = encode_column(offered_first);

  // Sequencer decisions
  logic searching;
  logic ending;
  logic free;
  logic start_task;
  logic abort_task;
  logic next_block;

  assign searching = active & (~sb_rd_en | (read_row == 3'd7));
  assign ending = searching & ~current_found;
  assign free = ~active | ending;
  assign start_task = task_valid & ~task_abort & free;
  assign abort_task = task_valid & task_abort;
  assign next_block = start_task ? offered_take : (searching & current_take);

  // Columns still to search in the current strip
  logic mask_clk;

  clock_gate u_mask_gate (
    .clk       (clk),
    .enable    (start_task | (searching & current_take)),
    .scan_en   (scan_en),
    .gated_clk (mask_clk)
  );

  always_ff @(posedge mask_clk or negedge rst_n) begin
    if (!rst_n) begin
      column_mask <= '0;
    end else if (start_task) begin
      column_mask <= offered_take ? offered_lower : '1;
    end else if (searching & current_take) begin
      column_mask <= current_lower;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      current_abort <= 1'b0;
      sb_rd_en <= 1'b0;
      read_row <= '0;
      read_column <= '0;
      issue_half <= 1'b1;
    end else begin
      if (start_task) begin
        active <= 1'b1;
      end else if (ending) begin
        active <= 1'b0;
      end

      if (start_task) begin
        current_abort <= 1'b0;
      end else if (abort_task & active & ~ending) begin
        current_abort <= 1'b1;
      end

      if (next_block) begin
        read_column <= start_task ? offered_column : current_column;
        read_row <= '0;
        issue_half <= ~issue_half;
      end else if (sb_rd_en) begin
        read_row <= read_row + 3'd1;
      end

      sb_rd_en <= next_block | (sb_rd_en & (read_row != 3'd7));

      // A strip task must find the coder free, because its buffer is rewritten 257 cycles later
      assert (!(task_valid & ~task_abort & ~free))
        else $error("strip task while the coder is busy");
      assert (!(sb_rd_en & ~current_done[read_column]))
        else $error("read of an undecided block");
    end
  end

  // Task registers
  logic task_clk;
  logic seq_clk;

  clock_gate u_task_gate (
    .clk       (clk),
    .enable    (start_task),
    .scan_en   (scan_en),
    .gated_clk (task_clk)
  );

  always_ff @(posedge task_clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_rd_buffer <= 1'b0;
      current_strip <= '0;
    end else begin
      sb_rd_buffer <= task_buffer;
      current_strip <= task_strip;
    end
  end

  clock_gate u_seq_gate (
    .clk       (clk),
    .enable    (start_task & task_first),
    .scan_en   (scan_en),
    .gated_clk (seq_clk)
  );

  always_ff @(posedge seq_clk) begin
    frame_seq <= task_seq;
  end

  // Map words, even strip held until its odd partner ends
  logic map_low_clk;
  logic map_word_clk;
  logic [31:0] map_low;

  clock_gate u_map_low_gate (
    .clk       (clk),
    .enable    (ending & ~current_strip[0]),
    .scan_en   (scan_en),
    .gated_clk (map_low_clk)
  );

  always_ff @(posedge map_low_clk) begin
    map_low <= current_map;
  end

  clock_gate u_map_word_gate (
    .clk       (clk),
    .enable    (ending & current_strip[0]),
    .scan_en   (scan_en),
    .gated_clk (map_word_clk)
  );

  always_ff @(posedge map_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      map_index <= '0;
    end else begin
      map_index <= current_strip[4:1];
    end
  end

  always_ff @(posedge map_word_clk) begin
    map_word <= {current_map, map_low};
  end

  // Markers, delayed to meet the residual stage of the strip's last row
  logic [3:0] marker_now;
  logic [3:0] marker_delay1;
  logic [3:0] marker_delay2;

  assign marker_now[0] = ending & current_strip[0];
  assign marker_now[1] = ending & (current_strip == 5'd31);
  assign marker_now[2] = (ending & current_abort) | (abort_task & free);
  assign marker_now[3] = start_task & task_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_delay1 <= '0;
      marker_delay2 <= '0;
      marker_map <= 1'b0;
      marker_end <= 1'b0;
      marker_abort <= 1'b0;
      marker_start <= 1'b0;
    end else begin
      marker_delay1 <= marker_now;
      marker_delay2 <= marker_delay1;
      marker_map <= marker_delay2[0];
      marker_end <= marker_delay2[1];
      marker_abort <= marker_delay2[2];
      marker_start <= marker_delay2[3];
    end
  end

  // Read pipeline, data arrives two cycles after the request
  logic       stage1_valid;
  logic [2:0] stage1_row;
  logic       stage1_half;
  logic       stage2_valid;
  logic [2:0] stage2_row;
  logic       stage2_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_row <= '0;
      stage1_half <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_row <= '0;
      stage2_half <= 1'b0;
      residual_valid <= 1'b0;
      residual_row <= '0;
      residual_half <= 1'b0;
    end else begin
      stage1_valid <= sb_rd_en;
      stage1_row <= read_row;
      stage1_half <= issue_half;
      stage2_valid <= stage1_valid;
      stage2_row <= stage1_row;
      stage2_half <= stage1_half;
      residual_valid <= stage2_valid;
      residual_row <= stage2_row;
      residual_half <= stage2_half;
    end
  end

  // Residuals of one row
  logic [63:0] previous_row;
  logic [71:0] residual_next;
  logic        first_row;

  assign first_row = stage2_row == 3'd0;
  assign residual_next[8:0] = first_row ? 9'd0 : {1'b0, sb_rd_data[7:0]} - {1'b0, previous_row[7:0]};

  for (genvar column = 1; column < 8; column++) begin : g_residual
    assign residual_next[9*column +: 9] = med_residual(
      sb_rd_data[8*column +: 8],
      sb_rd_data[8*column - 8 +: 8],
      previous_row[8*column +: 8],
      previous_row[8*column - 8 +: 8],
      first_row
    );
  end

  logic row_clk;

  clock_gate u_row_gate (
    .clk       (clk),
    .enable    (stage2_valid),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    previous_row <= sb_rd_data;
    residual_data <= residual_next;
  end

  // Block index and first pixel, per residual half
  logic header_clk0;
  logic header_clk1;

  clock_gate u_header_gate0 (
    .clk       (clk),
    .enable    (stage2_valid & first_row & ~stage2_half),
    .scan_en   (scan_en),
    .gated_clk (header_clk0)
  );

  clock_gate u_header_gate1 (
    .clk       (clk),
    .enable    (stage2_valid & first_row & stage2_half),
    .scan_en   (scan_en),
    .gated_clk (header_clk1)
  );

  always_ff @(posedge header_clk0) begin
    block_index0 <= {current_strip, read_column};
    block_pixel0 <= sb_rd_data[7:0];
  end

  always_ff @(posedge header_clk1) begin
    block_index1 <= {current_strip, read_column};
    block_pixel1 <= sb_rd_data[7:0];
  end

  // Width, as the spread of all residuals of the block
  logic       spread_clk0;
  logic       spread_clk1;
  logic [7:0] spread0;
  logic [7:0] spread1;
  logic [7:0] spread_next;

  assign spread_next = row_spread(residual_data);

  clock_gate u_spread_gate0 (
    .clk       (clk),
    .enable    (residual_valid & ~residual_half),
    .scan_en   (scan_en),
    .gated_clk (spread_clk0)
  );

  clock_gate u_spread_gate1 (
    .clk       (clk),
    .enable    (residual_valid & residual_half),
    .scan_en   (scan_en),
    .gated_clk (spread_clk1)
  );

  always_ff @(posedge spread_clk0) begin
    spread0 <= (residual_row == 3'd0) ? spread_next : (spread0 | spread_next);
  end

  always_ff @(posedge spread_clk1) begin
    spread1 <= (residual_row == 3'd0) ? spread_next : (spread1 | spread_next);
  end

  assign block_width0 = width_of(spread0);
  assign block_width1 = width_of(spread1);

endmodule

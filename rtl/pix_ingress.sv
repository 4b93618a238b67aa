// Pixel ingress. Beats are registered at the pins, checked against the frame
// geometry in the next cycle and then written to the strip buffer, while the
// beat and line counters give the position of the next beat. A frame start
// latches the frame's thresholds, averaging shift, seeding flag and sequence
// number, and each completed strip or aborted frame becomes a task for the coder.
module pix_ingress #(
  parameter int BG_POINTS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    pix_valid,
  input  logic                    pix_frame_start,
  input  logic                    pix_line_start,
  input  logic [63:0]             pix_data,

  input  logic [15:0]             cfg_thresh0,
  input  logic [15:0]             cfg_thresh1,
  input  logic [15:0]             cfg_thresh2,
  input  logic [15:0]             cfg_thresh3,
  input  logic [3:0]              cfg_avg_shift,
  input  logic                    relearn_pulse,

  output logic                    frame_start_event,
  output logic                    malformed_event,
  output logic                    frame_open,
  output logic                    bg_valid,

  output logic                    beat_valid,
  output logic [1:0]              write_enable,
  output logic [7:0]              write_address,
  output logic [63:0]             write_data,

  output logic                    block_end,
  output logic [4:0]              block_column,
  output logic [4:0]              block_strip,
  output logic                    block_buffer,
  output logic [BG_POINTS*16-1:0] frame_thresholds,
  output logic [3:0]              frame_avg_shift,
  output logic                    frame_seeding,

  output logic                    task_valid,
  output logic                    task_abort,
  output logic                    task_first,
  output logic [15:0]             task_seq,
  output logic [4:0]              task_strip,
  output logic                    task_buffer
);

  // Pin register
  logic        in_valid;
  logic        in_frame_start;
  logic        in_line_start;
  logic [63:0] in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_frame_start <= 1'b0;
      in_line_start <= 1'b0;
    end else begin
      in_valid <= pix_valid;
      in_frame_start <= pix_frame_start;
      in_line_start <= pix_line_start;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= pix_data;
  end

  // Framing checks
  logic [4:0] beat_count;
  logic [7:0] line_count;
  logic       buffer;
  logic       strip_tasks;
  logic       start;
  logic       in_frame;
  logic       line_error;
  logic       abort;
  logic       accept;
  logic       strip_last;
  logic       frame_last;

  assign start = in_valid & in_frame_start;
  assign line_error = in_valid & ~in_frame_start & frame_open & (in_line_start ^ (beat_count == 5'd0));
  assign in_frame = in_valid & ~in_frame_start & frame_open & (in_line_start == (beat_count == 5'd0));
  assign abort = (start & frame_open) | line_error;
  assign accept = start | in_frame;
  assign block_end = in_frame & (line_count[2:0] == 3'd7);
  assign strip_last = block_end & (beat_count == 5'd31);
  assign frame_last = strip_last & (line_count[7:3] == 5'd31);

  assign block_column = beat_count;
  assign block_strip = line_count[7:3];
  assign block_buffer = buffer;

  // Position of the next beat
  logic position_clk;

  clock_gate u_position_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= '0;
      line_count <= '0;
    end else if (start) begin
      beat_count <= 5'd1;
      line_count <= 8'd0;
    end else if (in_frame) begin
      beat_count <= beat_count + 5'd1;
      line_count <= line_count + 8'(beat_count == 5'd31);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      buffer <= 1'b0;
      strip_tasks <= 1'b0;
    end else begin
      if (start) begin
        frame_open <= 1'b1;
      end else if (line_error || frame_last) begin
        frame_open <= 1'b0;
      end

      // Only a completed strip moves on to the other buffer, so the next frame
      // overwrites a partial strip and the coder's strip stays untouched.
      if (strip_last) begin
        buffer <= ~buffer;
      end

      if (start) begin
        strip_tasks <= 1'b0;
      end else if (strip_last) begin
        strip_tasks <= 1'b1;
      end
    end
  end

  // Seed request
  // A RELEARN pulse seen with the frame start counts as before it, so that frame seeds.
  logic seed_pending;
  logic relearn_since_start;
  logic serve;

  assign serve = frame_last & frame_seeding & ~relearn_since_start & ~relearn_pulse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_pending <= 1'b1;
      relearn_since_start <= 1'b0;
      bg_valid <= 1'b0;
    end else begin
      if (relearn_pulse) begin
        seed_pending <= 1'b1;
      end else if (serve) begin
        seed_pending <= 1'b0;
      end

      if (start) begin
        relearn_since_start <= 1'b0;
      end else if (relearn_pulse) begin
        relearn_since_start <= 1'b1;
      end

      if (serve) begin
        bg_valid <= 1'b1;
      end
    end
  end

  // Frame context
  logic        context_clk;
  logic [15:0] sequence_count;
  logic [15:0] frame_sequence;
  logic [63:0] cfg_thresholds;

  assign cfg_thresholds = {cfg_thresh3, cfg_thresh2, cfg_thresh1, cfg_thresh0};

  clock_gate u_context_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (context_clk)
  );

  always_ff @(posedge context_clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_count <= '0;
    end else if (start) begin
      sequence_count <= sequence_count + 16'd1;
    end
  end

  always_ff @(posedge context_clk) begin
    frame_sequence <= sequence_count;
    frame_thresholds <= cfg_thresholds[BG_POINTS*16-1:0];
    frame_avg_shift <= cfg_avg_shift;
    frame_seeding <= seed_pending | relearn_pulse;
  end

  // Strip buffer write
  logic data_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      write_enable <= '0;
    end else begin
      beat_valid <= accept;
      write_enable <= {accept & buffer, accept & ~buffer};
    end
  end

  always_ff @(posedge clk) begin
    write_address <= start ? 8'd0 : {beat_count, line_count[2:0]};
  end

  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data <= in_data;
  end

  // Tasks and events
  // A STRIP task leaves with the write of the strip's last beat. An ABORT task
  // is sent only if the aborted frame has already handed the coder a strip.
  logic task_next;
  logic task_clk;

  assign task_next = strip_last | (abort & strip_tasks);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      task_valid <= 1'b0;
      frame_start_event <= 1'b0;
      malformed_event <= 1'b0;
    end else begin
      task_valid <= task_next;
      frame_start_event <= start;
      malformed_event <= abort;
    end
  end

  clock_gate u_task_gate (
    .clk       (clk),
    .enable    (task_next),
    .scan_en   (scan_en),
    .gated_clk (task_clk)
  );

  always_ff @(posedge task_clk) begin
    task_abort <= ~strip_last;
    task_first <= line_count[7:3] == 5'd0;
    task_seq <= frame_sequence;
    task_strip <= line_count[7:3];
    task_buffer <= buffer;
  end

endmodule

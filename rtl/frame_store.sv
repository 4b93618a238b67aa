// Frame store top level: units, reset synchronizers and the APB crossing
// The ring holds 2,048 words in four 512x64 banks, or 4,096 words in four
// 1024x64 banks in a build that defines FRAME_STORE_RING_4K, which each
// configuration's design description sets.
module frame_store #(
  parameter int BG_POINTS = 4,
`ifdef FRAME_STORE_RING_4K
  parameter int RING_WORDS = 4096
`else
  parameter int RING_WORDS = 2048
`endif
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_valid,
  input  logic        pix_frame_start,
  input  logic        pix_line_start,
  input  logic [63:0] pix_data,
  output logic        drn_valid,
  output logic [63:0] drn_data,
  input  logic        drn_ready,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // Ring pointers carry one bit above the word address, so that a full ring
  // and an empty one differ.
  localparam int RING_BITS = $clog2(RING_WORDS) + 1;

  // Resets
  logic core_rst_n;
  logic apb_rst_n;

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  // The chains are stitched after synthesis, which also connects scan_in.
  assign scan_out = '0;

  // Registers and counters
  logic        csr_req;
  logic        csr_write;
  logic [9:0]  csr_address;
  logic [15:0] csr_wdata;
  logic        csr_ack;
  logic [31:0] csr_rdata;
  logic        csr_error;
  logic        core_reset_flag;
  logic [15:0] cfg_thresh0;
  logic [15:0] cfg_thresh1;
  logic [15:0] cfg_thresh2;
  logic [15:0] cfg_thresh3;
  logic [3:0]  cfg_avg_shift;
  logic        relearn_pulse;
  logic        frame_start_event;
  logic        malformed_event;
  logic        frame_open;
  logic        bg_valid;
  logic        commit_event;
  logic        overflow_event;
  logic        slot_event;
  logic [RING_BITS-1:0] ring_level;

  // Address bits 1:0 and data bits 31:16 reach no register.
  apb_bridge u_apb_bridge (
    .pclk            (pclk),
    .apb_rst_n       (apb_rst_n),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr[11:2]),
    .apb_pwdata      (apb_pwdata[15:0]),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .req             (csr_req),
    .req_write       (csr_write),
    .req_address     (csr_address),
    .req_wdata       (csr_wdata),
    .ack             (csr_ack),
    .ack_rdata       (csr_rdata),
    .ack_error       (csr_error),
    .core_reset_flag (core_reset_flag)
  );

  csr #(
    .BG_POINTS  (BG_POINTS),
    .RING_WORDS (RING_WORDS)
  ) u_csr (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .req               (csr_req),
    .req_write         (csr_write),
    .req_address       (csr_address),
    .req_wdata         (csr_wdata),
    .core_reset_flag   (core_reset_flag),
    .ack               (csr_ack),
    .ack_rdata         (csr_rdata),
    .ack_error         (csr_error),
    .frame_start_event (frame_start_event),
    .malformed_event   (malformed_event),
    .frame_open        (frame_open),
    .bg_valid          (bg_valid),
    .commit_event      (commit_event),
    .overflow_event    (overflow_event),
    .slot_event        (slot_event),
    .ring_level        (ring_level),
    .cfg_thresh0       (cfg_thresh0),
    .cfg_thresh1       (cfg_thresh1),
    .cfg_thresh2       (cfg_thresh2),
    .cfg_thresh3       (cfg_thresh3),
    .cfg_avg_shift     (cfg_avg_shift),
    .relearn_pulse     (relearn_pulse)
  );

  // Ingress to coder
  logic        task_valid;
  logic        task_abort;
  logic        task_first;
  logic [15:0] task_seq;
  logic [4:0]  task_strip;
  logic        task_buffer;
  logic [31:0] sig_map0;
  logic [31:0] sig_done0;
  logic [31:0] sig_map1;
  logic [31:0] sig_done1;
  logic        sb_rd_en;
  logic        sb_rd_buffer;
  logic [7:0]  sb_rd_addr;
  logic [63:0] sb_rd_data;

  // Ingress, region sums, strip buffer and background
  logic [1:0]              sb_wr_en;
  logic [7:0]              sb_wr_addr;
  logic [63:0]             sb_wr_data;
  logic                    beat_valid;
  logic                    block_end;
  logic [4:0]              block_column;
  logic [4:0]              block_strip;
  logic                    block_buffer;
  logic [BG_POINTS*16-1:0] frame_thresholds;
  logic [3:0]              frame_avg_shift;
  logic                    frame_seeding;
  logic [BG_POINTS*16-1:0] region_mean;
  logic [BG_POINTS*16-1:0] skip_mean;

  pix_ingress #(
    .BG_POINTS (BG_POINTS)
  ) u_pix_ingress (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .pix_valid         (pix_valid),
    .pix_frame_start   (pix_frame_start),
    .pix_line_start    (pix_line_start),
    .pix_data          (pix_data),
    .cfg_thresh0       (cfg_thresh0),
    .cfg_thresh1       (cfg_thresh1),
    .cfg_thresh2       (cfg_thresh2),
    .cfg_thresh3       (cfg_thresh3),
    .cfg_avg_shift     (cfg_avg_shift),
    .relearn_pulse     (relearn_pulse),
    .frame_start_event (frame_start_event),
    .malformed_event   (malformed_event),
    .frame_open        (frame_open),
    .bg_valid          (bg_valid),
    .beat_valid        (beat_valid),
    .write_enable      (sb_wr_en),
    .write_address     (sb_wr_addr),
    .write_data        (sb_wr_data),
    .block_end         (block_end),
    .block_column      (block_column),
    .block_strip       (block_strip),
    .block_buffer      (block_buffer),
    .frame_thresholds  (frame_thresholds),
    .frame_avg_shift   (frame_avg_shift),
    .frame_seeding     (frame_seeding),
    .task_valid        (task_valid),
    .task_abort        (task_abort),
    .task_first        (task_first),
    .task_seq          (task_seq),
    .task_strip        (task_strip),
    .task_buffer       (task_buffer)
  );

  quad_accum #(
    .BG_POINTS (BG_POINTS)
  ) u_quad_accum (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .read_column  (block_column),
    .beat_valid   (beat_valid),
    .beat_address (sb_wr_addr),
    .beat_data    (sb_wr_data),
    .region_mean  (region_mean),
    .skip_mean    (skip_mean)
  );

  strip_buffer u_strip_buffer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .write_enable  (sb_wr_en),
    .write_address (sb_wr_addr),
    .write_data    (sb_wr_data),
    .sb_rd_en      (sb_rd_en),
    .sb_rd_buffer  (sb_rd_buffer),
    .sb_rd_addr    (sb_rd_addr),
    .sb_rd_data    (sb_rd_data)
  );

  bg_update #(
    .BG_POINTS (BG_POINTS)
  ) u_bg_update (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .block_end        (block_end),
    .block_column     (block_column),
    .block_strip      (block_strip),
    .block_buffer     (block_buffer),
    .frame_thresholds (frame_thresholds),
    .frame_avg_shift  (frame_avg_shift),
    .frame_seeding    (frame_seeding),
    .region_mean      (region_mean),
    .skip_mean        (skip_mean),
    .write_enable     (sb_wr_en),
    .write_address    (sb_wr_addr),
    .sig_map0         (sig_map0),
    .sig_done0        (sig_done0),
    .sig_map1         (sig_map1),
    .sig_done1        (sig_done1)
  );

  // Packer to allocator
  logic        pk_start;
  logic        pk_slot;
  logic [3:0]  pk_slot_len;
  logic [1:0]  pk_wr_count;
  logic [63:0] pk_wr_data0;
  logic [63:0] pk_wr_data1;
  logic        pk_map;
  logic [3:0]  pk_map_index;
  logic [63:0] pk_map_data;
  logic        pk_end;
  logic        pk_abort;

  // Coder to packer
  logic        residual_valid;
  logic [2:0]  residual_row;
  logic        residual_half;
  logic [71:0] residual_data;
  logic [9:0]  block_index0;
  logic [9:0]  block_index1;
  logic [7:0]  block_pixel0;
  logic [7:0]  block_pixel1;
  logic [3:0]  block_width0;
  logic [3:0]  block_width1;
  logic        marker_map;
  logic        marker_end;
  logic        marker_abort;
  logic        marker_start;
  logic [15:0] frame_seq;
  logic [63:0] map_word;
  logic [3:0]  map_index;

  block_coder u_block_coder (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .task_valid     (task_valid),
    .task_abort     (task_abort),
    .task_first     (task_first),
    .task_seq       (task_seq),
    .task_strip     (task_strip),
    .task_buffer    (task_buffer),
    .sig_map0       (sig_map0),
    .sig_done0      (sig_done0),
    .sig_map1       (sig_map1),
    .sig_done1      (sig_done1),
    .sb_rd_en       (sb_rd_en),
    .sb_rd_buffer   (sb_rd_buffer),
    .sb_rd_addr     (sb_rd_addr),
    .sb_rd_data     (sb_rd_data),
    .residual_valid (residual_valid),
    .residual_row   (residual_row),
    .residual_half  (residual_half),
    .residual_data  (residual_data),
    .block_index0   (block_index0),
    .block_index1   (block_index1),
    .block_pixel0   (block_pixel0),
    .block_pixel1   (block_pixel1),
    .block_width0   (block_width0),
    .block_width1   (block_width1),
    .marker_map     (marker_map),
    .marker_end     (marker_end),
    .marker_abort   (marker_abort),
    .marker_start   (marker_start),
    .frame_seq      (frame_seq),
    .map_word       (map_word),
    .map_index      (map_index)
  );

  slot_packer u_slot_packer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .residual_valid (residual_valid),
    .residual_row   (residual_row),
    .residual_half  (residual_half),
    .residual_data  (residual_data),
    .block_index0   (block_index0),
    .block_index1   (block_index1),
    .block_pixel0   (block_pixel0),
    .block_pixel1   (block_pixel1),
    .block_width0   (block_width0),
    .block_width1   (block_width1),
    .marker_map     (marker_map),
    .marker_end     (marker_end),
    .marker_abort   (marker_abort),
    .marker_start   (marker_start),
    .frame_seq      (frame_seq),
    .map_word       (map_word),
    .map_index      (map_index),
    .pk_start       (pk_start),
    .pk_slot        (pk_slot),
    .pk_slot_len    (pk_slot_len),
    .pk_wr_count    (pk_wr_count),
    .pk_wr_data0    (pk_wr_data0),
    .pk_wr_data1    (pk_wr_data1),
    .pk_map         (pk_map),
    .pk_map_index   (pk_map_index),
    .pk_map_data    (pk_map_data),
    .pk_end         (pk_end),
    .pk_abort       (pk_abort)
  );

  // Ring allocation, burst store and drain
  logic [RING_BITS-1:0] ring_tail;
  logic [RING_BITS-1:0] ring_commit;
  logic [1:0]  store_count;
  logic [RING_BITS-2:0] store_address;
  logic [63:0] store_data0;
  logic [63:0] store_data1;
  logic        fetch_request;
  logic        fetch_room;
  logic        fifo_freed;
  logic [RING_BITS-2:0] fetch_address;
  logic        fetch_issue;
  logic [63:0] fetch_data;

  slot_alloc #(
    .RING_WORDS (RING_WORDS)
  ) u_slot_alloc (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .pk_start       (pk_start),
    .pk_slot        (pk_slot),
    .pk_slot_len    (pk_slot_len),
    .pk_wr_count    (pk_wr_count),
    .pk_wr_data0    (pk_wr_data0),
    .pk_wr_data1    (pk_wr_data1),
    .pk_map         (pk_map),
    .pk_map_index   (pk_map_index),
    .pk_map_data    (pk_map_data),
    .pk_end         (pk_end),
    .pk_abort       (pk_abort),
    .tail           (ring_tail),
    .fetch_issue    (fetch_issue),
    .commit         (ring_commit),
    .store_count    (store_count),
    .store_address  (store_address),
    .store_data0    (store_data0),
    .store_data1    (store_data1),
    .commit_event   (commit_event),
    .overflow_event (overflow_event),
    .slot_event     (slot_event),
    .ring_level     (ring_level)
  );

  burst_store #(
    .RING_WORDS (RING_WORDS)
  ) u_burst_store (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .store_count   (store_count),
    .store_address (store_address),
    .store_data0   (store_data0),
    .store_data1   (store_data1),
    .fetch_request (fetch_request),
    .fetch_room    (fetch_room),
    .fifo_freed    (fifo_freed),
    .fetch_address (fetch_address),
    .fetch_issue   (fetch_issue),
    .fetch_data    (fetch_data)
  );

  drain #(
    .RING_WORDS (RING_WORDS)
  ) u_drain (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .commit        (ring_commit),
    .tail          (ring_tail),
    .fetch_request (fetch_request),
    .fetch_room    (fetch_room),
    .fifo_freed    (fifo_freed),
    .fetch_address (fetch_address),
    .fetch_issue   (fetch_issue),
    .fetch_data    (fetch_data),
    .drn_valid     (drn_valid),
    .drn_data      (drn_data),
    .drn_ready     (drn_ready)
  );

endmodule

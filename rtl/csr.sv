// Core side of the APB registers: configuration, status and event counters on clk.
// A request from the bridge is performed once while it is high and answered by
// raising the acknowledge, which falls again when the request is seen low.
// After a core reset no request is taken until the bridge's core reset flag has
// been seen to rise and fall, because the request synchronizer starts from 0
// and may then pick up a request that the bridge is about to fail.
module csr #(
  parameter int BG_POINTS = 4,
  parameter int RING_WORDS = 2048
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        req,
  input  logic        req_write,
  input  logic [9:0]  req_address,
  input  logic [15:0] req_wdata,
  input  logic        core_reset_flag,
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        ack_error,
  input  logic        frame_start_event,
  input  logic        malformed_event,
  input  logic        frame_open,
  input  logic        bg_valid,
  input  logic        commit_event,
  input  logic        overflow_event,
  input  logic        slot_event,
  input  logic [$clog2(RING_WORDS):0] ring_level,
  output logic [15:0] cfg_thresh0,
  output logic [15:0] cfg_thresh1,
  output logic [15:0] cfg_thresh2,
  output logic [15:0] cfg_thresh3,
  output logic [3:0]  cfg_avg_shift,
  output logic        relearn_pulse
);

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] AVG_SHIFT_ADDRESS = 12'h00C;
  localparam logic [11:0] THRESH0_ADDRESS = 12'h010;
  localparam logic [11:0] THRESH1_ADDRESS = 12'h014;
  localparam logic [11:0] THRESH2_ADDRESS = 12'h018;
  localparam logic [11:0] THRESH3_ADDRESS = 12'h01C;
  localparam logic [11:0] FRAME_COUNT_ADDRESS = 12'h020;
  localparam logic [11:0] COMMIT_COUNT_ADDRESS = 12'h024;
  localparam logic [11:0] OVERFLOW_COUNT_ADDRESS = 12'h028;
  localparam logic [11:0] MALFORMED_COUNT_ADDRESS = 12'h02C;
  localparam logic [11:0] SLOT_COUNT_ADDRESS = 12'h030;
  localparam logic [11:0] RING_LEVEL_ADDRESS = 12'h034;

  // ID: bits 15:12 give the ring (0 for 2,048 words, 1 for 4,096), 11:8 the version
  localparam logic [3:0] RING_CODE = 4'(RING_WORDS / 4096);
  localparam logic [31:0] ID_VALUE = {16'h4653, RING_CODE, 4'h2, 8'(BG_POINTS)};

  localparam int COUNTERS = 5;
  localparam int FRAME = 0;
  localparam int COMMIT = 1;
  localparam int OVERFLOW = 2;
  localparam int MALFORMED = 3;
  localparam int SLOT = 4;

  logic                req_synced;
  logic                flag_synced;
  logic                flag_seen;
  logic                armed;
  logic                perform;
  logic                register_write;
  logic                readable;
  logic                writable;
  logic [31:0]         read_value;
  logic                answer_clk;
  logic                ctrl_write;
  logic                clear_counters;
  logic [4:0]          config_write;
  logic [4:0]          config_clk;
  logic [COUNTERS-1:0] count_event;
  logic [31:0]         count [COUNTERS];
  logic                overflow_seen;

  // Request and flag synchronizers
  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_synced)
  );

  sync_2ff u_flag_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_reset_flag),
    .q     (flag_synced)
  );

  // Arm after the flag
  // The bridge drops its request two pclk cycles before the flag falls, so once
  // the fall is seen here the request synchronizer holds no stale request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_seen <= 1'b0;
      armed <= 1'b0;
    end else begin
      flag_seen <= flag_seen | flag_synced;
      armed <= armed | (flag_seen & ~flag_synced);
    end
  end

  // Handshake
  assign perform = armed & req_synced & ~ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= perform | (ack & req_synced);
    end
  end

  // Decode
  assign register_write = perform & req_write;
  assign ctrl_write = register_write & (req_address == CTRL_ADDRESS[11:2]);
  assign config_write[0] = register_write & (req_address == AVG_SHIFT_ADDRESS[11:2]);
  assign config_write[1] = register_write & (req_address == THRESH0_ADDRESS[11:2]);
  assign config_write[2] = register_write & (req_address == THRESH1_ADDRESS[11:2]);
  assign config_write[3] = register_write & (req_address == THRESH2_ADDRESS[11:2]);
  assign config_write[4] = register_write & (req_address == THRESH3_ADDRESS[11:2]);

  assign readable = req_address <= RING_LEVEL_ADDRESS[11:2];
  assign writable = (req_address == CTRL_ADDRESS[11:2]) | ((req_address >= AVG_SHIFT_ADDRESS[11:2]) & (req_address <= THRESH3_ADDRESS[11:2]));

  always_comb begin
    case (req_address)
      ID_ADDRESS[11:2]: read_value = ID_VALUE;
      STATUS_ADDRESS[11:2]: read_value = {29'd0, overflow_seen, frame_open, bg_valid};
      AVG_SHIFT_ADDRESS[11:2]: read_value = {28'd0, cfg_avg_shift};
      THRESH0_ADDRESS[11:2]: read_value = {16'd0, cfg_thresh0};
      THRESH1_ADDRESS[11:2]: read_value = {16'd0, cfg_thresh1};
      THRESH2_ADDRESS[11:2]: read_value = {16'd0, cfg_thresh2};
      THRESH3_ADDRESS[11:2]: read_value = {16'd0, cfg_thresh3};
      FRAME_COUNT_ADDRESS[11:2]: read_value = count[FRAME];
      COMMIT_COUNT_ADDRESS[11:2]: read_value = count[COMMIT];
      OVERFLOW_COUNT_ADDRESS[11:2]: read_value = count[OVERFLOW];
      MALFORMED_COUNT_ADDRESS[11:2]: read_value = count[MALFORMED];
      SLOT_COUNT_ADDRESS[11:2]: read_value = count[SLOT];
      RING_LEVEL_ADDRESS[11:2]: read_value = 32'(ring_level);
      default: read_value = '0;
    endcase
  end

  // Answer, held while the acknowledge is high
  clock_gate u_answer_gate (
    .clk       (clk),
    .enable    (perform),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    ack_rdata <= read_value;
    ack_error <= req_write ? ~writable : ~readable;
  end

  // Control pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      relearn_pulse <= 1'b0;
      clear_counters <= 1'b0;
    end else begin
      relearn_pulse <= ctrl_write & req_wdata[0];
      clear_counters <= ctrl_write & req_wdata[1];
    end
  end

  // Configuration registers
  for (genvar i = 0; i < 5; i++) begin : g_config_gate
    clock_gate u_gate (
      .clk       (clk),
      .enable    (config_write[i]),
      .scan_en   (scan_en),
      .gated_clk (config_clk[i])
    );
  end

  always_ff @(posedge config_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      cfg_avg_shift <= 4'd2;
    end else begin
      cfg_avg_shift <= req_wdata[3:0];
    end
  end

  always_ff @(posedge config_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      cfg_thresh0 <= 16'h0400;
    end else begin
      cfg_thresh0 <= req_wdata[15:0];
    end
  end

  always_ff @(posedge config_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      cfg_thresh1 <= 16'h0400;
    end else begin
      cfg_thresh1 <= req_wdata[15:0];
    end
  end

  always_ff @(posedge config_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      cfg_thresh2 <= 16'h0400;
    end else begin
      cfg_thresh2 <= req_wdata[15:0];
    end
  end

  always_ff @(posedge config_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      cfg_thresh3 <= 16'h0400;
    end else begin
      cfg_thresh3 <= req_wdata[15:0];
    end
  end

  // Event counters
  // FRAME_COUNT is not cleared by CLEAR_COUNTERS, the other four are, and the clear wins.
  // The carry into the upper half is registered as low_full, so that no carry
  // runs through all 32 bits in one cycle.
  assign count_event[FRAME] = frame_start_event;
  assign count_event[COMMIT] = commit_event;
  assign count_event[OVERFLOW] = overflow_event;
  assign count_event[MALFORMED] = malformed_event;
  assign count_event[SLOT] = slot_event;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        clear;
    logic        low_enable;
    logic        high_enable;
    logic        low_clk;
    logic        high_clk;
    logic        low_full;
    logic [15:0] low;
    logic [15:0] high;

    assign clear = clear_counters & (i != FRAME);
    assign low_enable = count_event[i] | clear;
    assign high_enable = (count_event[i] & low_full) | clear;

    clock_gate u_low_gate (
      .clk       (clk),
      .enable    (low_enable),
      .scan_en   (scan_en),
      .gated_clk (low_clk)
    );

    clock_gate u_high_gate (
      .clk       (clk),
      .enable    (high_enable),
      .scan_en   (scan_en),
      .gated_clk (high_clk)
    );

    always_ff @(posedge low_clk or negedge rst_n) begin
      if (!rst_n) begin
        low <= '0;
        low_full <= 1'b0;
      end else if (clear) begin
        low <= '0;
        low_full <= 1'b0;
      end else begin
        low <= low + 16'd1;
        low_full <= low == 16'hFFFE;
      end
    end

    always_ff @(posedge high_clk or negedge rst_n) begin
      if (!rst_n) begin
        high <= '0;
      end else if (clear) begin
        high <= '0;
      end else begin
        high <= high + 16'd1;
      end
    end

    assign count[i] = {high, low};

    low_full_tracks_low: assert property (
      @(posedge clk) disable iff (!rst_n)
      !$isunknown(low_full) |-> low_full == (low == 16'hFFFF)
    );
  end

  // Overflow flag
  // Unlike OVERFLOW_COUNT, a drop at the same edge as a clear leaves the flag set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_seen <= 1'b0;
    end else begin
      overflow_seen <= overflow_event | (overflow_seen & ~clear_counters);
    end
  end

  // A request is only taken between two core reset flags
  perform_after_flag: assert property (
    @(posedge clk) disable iff (!rst_n)
    perform |-> !flag_synced
  );

endmodule

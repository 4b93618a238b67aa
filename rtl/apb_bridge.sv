// APB3 slave on pclk that hands each access to the core registers over a
// four-phase request and acknowledge, and answers from registers at the pins.
// The address, data and direction are held without reset while the request crosses.
// A core reset sets a capture flop that the bridge reads through two pclk flops,
// and while that flag is up every access fails at once and the request is withdrawn.
module apb_bridge (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:2] apb_paddr,
  input  logic [15:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        req,
  output logic        req_write,
  output logic [9:0]  req_address,
  output logic [15:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error,
  output logic        core_reset_flag
);

  logic core_reset_capture;
  logic ack_synced;
  logic running;
  logic start;
  logic fail;
  logic done;
  logic answer;
  logic hold_clk;
  logic answer_clk;

  // Core reset capture
  // The raw rst_n only sets this flop. It is cleared once the flag has come
  // through, so a reset pulse of any length is held until the bridge has seen it.
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_capture <= 1'b1;
    end else begin
      core_reset_capture <= core_reset_capture & ~core_reset_flag;
    end
  end

  // The flag and acknowledge synchronizers keep running through an APB reset.
  // Cleared by it, the flag synchronizer could cut a flag pulse so short that the
  // core never arms, and the acknowledge synchronizer would show a false low.
  sync_2ff u_flag_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_reset_capture),
    .q     (core_reset_flag)
  );

  sync_2ff u_ack_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (ack),
    .q     (ack_synced)
  );

  // Out of reset
  // Nothing is loaded while the bridge is in reset. The core may still finish a
  // request that an APB reset withdrew, for up to four clk cycles, and reads the
  // held values until then.
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // Handshake
  // An answered access must not start, because the flag may fall in its last cycle.
  assign start = apb_psel & running & ~req & ~apb_pready & ~ack_synced & ~core_reset_flag;
  assign fail = apb_psel & core_reset_flag & ~apb_pready;
  assign done = req & ack_synced;
  assign answer = fail | done;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      req <= 1'b0;
    end else begin
      req <= start | (req & ~ack_synced & ~core_reset_flag);
    end
  end

  // Held request
  clock_gate u_hold_gate (
    .clk       (pclk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    req_write <= apb_pwrite;
    req_address <= apb_paddr;
    req_wdata <= apb_pwdata;
  end

  // Answer
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= answer;
      apb_pslverr <= fail | (done & ack_error);
    end
  end

  clock_gate u_answer_gate (
    .clk       (pclk),
    .enable    (answer),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_prdata <= '0;
    end else if (core_reset_flag) begin
      apb_prdata <= '0;
    end else begin
      apb_prdata <= ack_rdata;
    end
  end

  // The answer is registered, so it is only correct while the master holds the access phase
  ready_in_access_phase: assert property (
    @(posedge pclk) disable iff (!apb_rst_n)
    apb_pready |-> apb_psel & apb_penable
  );

endmodule

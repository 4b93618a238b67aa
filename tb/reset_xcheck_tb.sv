// Control outputs known from reset on, netlist started from an unknown state
`timescale 1ns/10ps

module reset_xcheck_tb;

  real clk_period_ns;
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam int RESET_PCLK_CYCLES = 6;
  localparam int IDLE_CLK_CYCLES = 400;
  localparam int APB_WAIT_LIMIT = 16;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        clocks_on = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic [11:0] apb_paddr = '0;
  wire         drn_valid;
  wire  [63:0] drn_data;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [8:0]  scan_out;

  // Functional inputs at their idle values
  frame_store dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pix_valid       (1'b0),
    .pix_frame_start (1'b0),
    .pix_line_start  (1'b0),
    .pix_data        (64'd0),
    .drn_valid       (drn_valid),
    .drn_data        (drn_data),
    .drn_ready       (1'b1),
    .pclk            (pclk),
    .presetn         (presetn),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (1'b0),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (32'd0),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (9'd0),
    .scan_out        (scan_out)
  );

  // pclk starts 3 ns after clk, so that their edges do not line up
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      $fatal(1, "RESET XCHECK FAIL: no +period_ns for clk");
    end
    wait (clocks_on);
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    wait (clocks_on);
    #3.0;
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // Output checks, 0.1 ns after every clock edge and reset change
  bit          checking = 1'b0;
  int          samples;
  int          errors;
  int          data_unknown;
  int          prdata_unknown;

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("%t  %s", $realtime, message);
    end
  endtask

  always @(clk or pclk or rst_n or presetn) begin
    #0.1;
    if (checking) begin
      samples++;
      if ($isunknown(drn_valid)) fail($sformatf("drn_valid is %b", drn_valid));
      if ($isunknown(apb_pready)) fail($sformatf("apb_pready is %b", apb_pready));
      if ($isunknown(apb_pslverr)) fail($sformatf("apb_pslverr is %b", apb_pslverr));
      if (!rst_n && drn_valid !== 1'b0) fail("drn_valid is not 0 in core reset");
      if (!presetn && apb_pready !== 1'b0) fail("apb_pready is not 0 in APB reset");
      if (!presetn && apb_pslverr !== 1'b0) fail("apb_pslverr is not 0 in APB reset");
      if (drn_valid === 1'b1 && $isunknown(drn_data)) fail($sformatf("drn_data is %h with drn_valid", drn_data));
      if (apb_pready === 1'b1 && $isunknown(apb_prdata)) fail($sformatf("apb_prdata is %h with apb_pready", apb_prdata));

      // Undefined by the interface outside valid and ready, so only counted
      if (drn_valid !== 1'b1 && $isunknown(drn_data)) data_unknown++;
      if (apb_pready !== 1'b1 && $isunknown(apb_prdata)) prdata_unknown++;
    end
  end

  // An idle block never offers a word.
  always @(posedge clk) begin
    if (checking && drn_valid === 1'b1) fail("drn_valid rose with no frame sent");
  end

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    int waited = 0;
    @(posedge pclk);
    #1.0;
    apb_paddr = address;
    apb_psel = 1'b1;
    @(posedge pclk);
    #1.0;
    apb_penable = 1'b1;
    forever begin
      @(negedge pclk);
      if (apb_pready === 1'b1) break;
      waited++;
      if (waited > APB_WAIT_LIMIT) begin
        fail($sformatf("no apb_pready within %0d cycles", APB_WAIT_LIMIT));
        break;
      end
    end
    data = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    $display("%t  read 0x%h: 0x%h, pslverr %b, %0d wait states", $realtime, address, data, error, waited);
  endtask

  initial begin
    int bg_points;
    int ring_words;
    logic [31:0] id;
    logic id_error;
    logic [31:0] status;
    logic status_error;

    $timeformat(-9, 2, " ns", 12);
    if (!$value$plusargs("bg_points=%d", bg_points)) bg_points = 4;
    if (!$value$plusargs("ring_words=%d", ring_words)) ring_words = 2048;

    // The start must be unknown, or the check proves nothing.
    #1.0;
    if (!$isunknown(drn_valid) || !$isunknown(apb_pready)) begin
      fail($sformatf("outputs start known (drn_valid %b, apb_pready %b), not from X", drn_valid, apb_pready));
    end
    if (!$isunknown(dut.\u_burst_store.u_bank0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[0])) begin
      fail("burst store word 0 starts known, not from X");
    end

    // Both resets from the first edge on, for a few cycles of each clock
    #1.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    checking = 1'b1;
    clocks_on = 1'b1;
    #(RESET_PCLK_CYCLES * PCLK_PERIOD_NS + 1.3);
    rst_n = 1'b1;
    #(PCLK_PERIOD_NS / 2.0);
    presetn = 1'b1;
    $display("%t  resets released", $realtime);

    repeat (IDLE_CLK_CYCLES) @(posedge clk);
    apb_read(12'h000, id, id_error);
    if (id !== ({16'h4653, 4'(ring_words / 4096), 4'h2, 8'(bg_points)}) || id_error !== 1'b0) begin
      fail($sformatf("ID reads 0x%h with pslverr %b", id, id_error));
    end

    // OVERFLOW_SEEN is a control output too: known and clear after the core reset
    apb_read(12'h008, status, status_error);
    if ($isunknown(status) || status[2] !== 1'b0 || status_error !== 1'b0) begin
      fail($sformatf("STATUS reads 0x%h with pslverr %b, OVERFLOW_SEEN not a known 0", status, status_error));
    end
    repeat (100) @(posedge clk);
    #1.0;

    $display("%0d samples, drn_data unknown in %0d and apb_prdata in %0d of them outside valid and ready",
             samples, data_unknown, prdata_unknown);
    if (errors > 0) begin
      $error("RESET XCHECK FAIL: %0d errors", errors);
    end else begin
      $display("RESET XCHECK PASS: %t simulated", $realtime);
    end
    $finish;
  end

endmodule

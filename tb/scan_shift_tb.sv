// Scan shift through every chain of the stitched netlist
`timescale 1ns/10ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 40.0;
  localparam int MAX_SHIFTS = 4 * LONGEST_CHAIN + 1024;

  logic       clk = 1'b0;
  logic       pclk = 1'b0;
  logic [8:0] scan_in = '0;
  wire  [8:0] scan_out;
  wire        drn_valid;
  wire [63:0] drn_data;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;

  // Shift mode, resets held inactive at the pins
  frame_store dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .pix_valid       (1'b0),
    .pix_frame_start (1'b0),
    .pix_line_start  (1'b0),
    .pix_data        (64'd0),
    .drn_valid       (drn_valid),
    .drn_data        (drn_data),
    .drn_ready       (1'b1),
    .pclk            (pclk),
    .presetn         (1'b1),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       (12'd0),
    .apb_pwdata      (32'd0),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Shift history per chain
  bit   shifted [CHAIN_COUNT][MAX_SHIFTS];
  logic observed [CHAIN_COUNT][MAX_SHIFTS];
  int   shift_count [CHAIN_COUNT];
  int   mismatches [CHAIN_COUNT];
  int   unknowns [CHAIN_COUNT];
  int   first_mismatch [CHAIN_COUNT];
  int   state_errors [CHAIN_COUNT];

  function automatic logic expected_out(int chain);
    int age = shift_count[chain] - CHAIN_LENGTH[chain];
    return (age < 0) ? 1'bx : logic'(shifted[chain][age]);
  endfunction

  // Each 40 ns cycle changes scan_in at 5 ns, raises clk at 10 ns and pclk at
  // 20 ns, and reads scan_out at 35 ns.
  task automatic shift_cycle(bit run_clk, bit run_pclk);
    bit [8:0] bits;
    bits = 9'($urandom());
    #5.0;
    scan_in = bits;
    #5.0;
    clk = run_clk;
    #10.0;
    pclk = run_pclk;
    #10.0;
    clk = 1'b0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_ON_PCLK[chain] ? run_pclk : run_clk) begin
        shifted[chain][shift_count[chain]] = bits[chain];
        shift_count[chain]++;
      end
    end
    #5.0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      logic expected = expected_out(chain);
      observed[chain][shift_count[chain]] = scan_out[chain];
      if (expected !== 1'bx && scan_out[chain] !== expected) begin
        if (mismatches[chain] == 0) begin
          first_mismatch[chain] = shift_count[chain];
        end
        mismatches[chain]++;
        if ($isunknown(scan_out[chain])) unknowns[chain]++;
      end
    end
    #5.0;
    pclk = 1'b0;
  endtask

  // Every flop must hold the bit shifted in as many shifts ago as its position.
  task automatic check_state(string phase);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        int age = shift_count[chain] - 1 - position;
        logic expected = (age < 0) ? 1'bx : logic'(shifted[chain][age]);
        if (expected !== 1'bx && chain_state[chain][position] !== expected) begin
          state_errors[chain]++;
          if (state_errors[chain] <= 3) begin
            $display("  %s: chain %0d position %0d holds %b, expected %b", phase, chain, position,
                     chain_state[chain][position], expected);
          end
        end
      end
    end
  endtask

  // The flops are compared every 50 cycles, so that two neighbours swapped
  // against the list are caught whatever the pattern.
  task automatic shift_phase(string phase, bit run_clk, bit run_pclk, int cycles);
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      shift_cycle(run_clk, run_pclk);
      if (cycle % 50 == 0 || cycle == cycles) begin
        check_state(phase);
      end
    end
    $display("phase %s: %0d cycles", phase, cycles);
  endtask

  // Delay at which a failed chain's output follows its input, plain or inverted
  function automatic string measured_length(int chain);
    int total = shift_count[chain];
    for (int delay = 1; delay < total - 16; delay++) begin
      bit plain = 1'b1;
      bit inverted = 1'b1;
      for (int count = delay; count <= total && (plain || inverted); count++) begin
        logic bit_in = logic'(shifted[chain][count - delay]);
        if (observed[chain][count] !== bit_in) plain = 1'b0;
        if (observed[chain][count] !== ~bit_in) inverted = 1'b0;
      end
      if (plain) return $sformatf("%0d", delay);
      if (inverted) return $sformatf("%0d inverted", delay);
    end
    return "none";
  endfunction

  initial begin
    automatic int longest_pclk = 0;
    automatic int failed = 0;

    $timeformat(-9, 0, " ns", 12);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_ON_PCLK[chain] && CHAIN_LENGTH[chain] > longest_pclk) longest_pclk = CHAIN_LENGTH[chain];
    end

    // Both clocks, then each alone, so that a chain which changes clock stops
    // shifting in one of the last two phases
    shift_phase("both", 1'b1, 1'b1, LONGEST_CHAIN + 300);
    shift_phase("clk only", 1'b1, 1'b0, LONGEST_CHAIN + 64);
    shift_phase("pclk only", 1'b0, 1'b1, longest_pclk + 64);

    $display("chain  clock  listed  shifts  mismatches  unknown  flop errors  measured  result");
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      automatic bit pass = (mismatches[chain] == 0 && state_errors[chain] == 0);
      $display("%5d  %5s  %6d  %6d  %10d  %7d  %11d  %8s  %s", chain, CHAIN_ON_PCLK[chain] ? "pclk" : "clk",
               CHAIN_LENGTH[chain], shift_count[chain], mismatches[chain], unknowns[chain], state_errors[chain],
               pass ? $sformatf("%0d", CHAIN_LENGTH[chain]) : measured_length(chain), pass ? "pass" : "FAIL");
      if (!pass) begin
        failed++;
        if (mismatches[chain] > 0) begin
          $display("       first wrong scan_out after shift %0d", first_mismatch[chain]);
        end
      end
    end

    if (failed > 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains broken", failed, CHAIN_COUNT);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0t simulated", CHAIN_COUNT, $realtime);
    end
    $finish;
  end

endmodule

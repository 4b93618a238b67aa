`timescale 1ns/1ps
// Bank schedule at the pins of every SRAM macro

package sram_schedule_pkg;

  // Eight macros in every build: two strip buffers, two background banks, four burst banks
  localparam int MACROS = 8;
  localparam int REPORT_LIMIT = 10;

  // The simulator's runs bind the checker to the macro models and say so with
  // BENCH_SRAM_PINS. Sign-off's bench must not reach inside the design, so its
  // runs build without the binds and leave the pins unchecked.
`ifdef BENCH_SRAM_PINS
  localparam bit PINS_BOUND = 1'b1;
`else
  localparam bit PINS_BOUND = 1'b0;
`endif

  bit armed = 1'b0;
  int macros_watched = 0;
  int violations = 0;

  // Accesses of the two background banks, and how many macros were taken for each
  int background_macros[2] = '{0, 0};
  longint background_reads[2] = '{0, 0};
  longint background_writes[2] = '{0, 0};

  // The bench calls this once its first reset has acted on the bank controls.
  function automatic void arm();
    armed = 1'b1;
    for (int b = 0; b < 2; b++) begin
      background_reads[b] = 0;
      background_writes[b] = 0;
    end
  endfunction

  function automatic void report(string place, string problem);
    violations++;
    if (violations <= REPORT_LIMIT) begin
      $display("BENCH FAIL at %0.3f ns: bank schedule: %s %s", $realtime, place, problem);
    end
  endfunction

  // Where part first occurs in text, or -1
  function automatic int find(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return i;
      end
    end
    return -1;
  endfunction

endpackage

module sram_schedule_check (
  input logic clock,
  input logic memory_enable,
  input logic write_enable,
  input logic read_enable
);

  import sram_schedule_pkg::*;

  string place;
  int background_bank;

  // Which background bank this macro is, from its instance path. Synthesis and
  // the router keep the RTL's names inside escaped flat names (such as
  // u_u_bg_update.u_bank0.u_macro), so both words survive in the netlists, and
  // the workload's count check fails unless each bank is found exactly once.
  // The path is cut at the checker's own name, because Verilator adds the scope
  // of a block with declarations to what %m gives.
  initial begin
    int own_name;
    place = $sformatf("%m");
    own_name = find(place, ".u_schedule_check");
    if (own_name > 0) begin
      place = place.substr(0, own_name - 1);
    end

    background_bank = -1;
    if (find(place, "bg_update") >= 0) begin
      if (find(place, "bank0") >= 0) begin
        background_bank = 0;
      end else if (find(place, "bank1") >= 0) begin
        background_bank = 1;
      end
    end

    macros_watched++;
    if (background_bank >= 0) begin
      background_macros[background_bank]++;
    end
  end

  // Unknown controls never match 1, so nothing fires or counts on them.
  always @(posedge clock) begin
    if (armed) begin
      if (read_enable === 1'b1 && write_enable === 1'b1) begin
        report(place, "reads and writes in one cycle (A_REN and A_WEN both 1)");
      end
      if ((read_enable === 1'b1 || write_enable === 1'b1) && memory_enable !== 1'b1) begin
        report(place, "has a read or write strobe without A_MEN");
      end

      if (background_bank >= 0 && memory_enable === 1'b1) begin
        if (read_enable === 1'b1) begin
          background_reads[background_bank]++;
        end
        if (write_enable === 1'b1) begin
          background_writes[background_bank]++;
        end
      end
    end
  end

endmodule

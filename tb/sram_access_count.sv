`timescale 1ns/1ps
// Access counts of every SRAM wrapper, printed when the run ends
module sram_access_count (
  input logic clk,
  input logic enable,
  input logic write
);

  longint unsigned writes;
  longint unsigned reads;
  longint unsigned idle_write_high;
  longint unsigned idle;

  initial begin
    writes = 0;
    reads = 0;
    idle_write_high = 0;
    idle = 0;
  end

  // Only cycles with known controls count, so a run whose controls are ever
  // unknown shows fewer cycles than the clock had.
  always @(posedge clk) begin
    if (enable === 1'b1 && write === 1'b1) writes <= writes + 1;
    if (enable === 1'b1 && write === 1'b0) reads <= reads + 1;
    if (enable === 1'b0 && write === 1'b1) idle_write_high <= idle_write_high + 1;
    if (enable === 1'b0 && write === 1'b0) idle <= idle + 1;
  end

  final begin
    $display("SRAM_ACCESS %m writes %0d reads %0d idle_write_high %0d idle %0d time_ns %0.3f",
             writes, reads, idle_write_high, idle, $realtime);
  end

endmodule

bind sram_256x64 sram_access_count u_access_count (.clk(clk), .enable(enable), .write(write));
bind sram_512x64 sram_access_count u_access_count (.clk(clk), .enable(enable), .write(write));
bind sram_1024x64 sram_access_count u_access_count (.clk(clk), .enable(enable), .write(write));

`timescale 1ns/1ps
// Background write-backs that would leave the stored word unchanged, printed when the run ends
module bg_skip_count #(
  parameter int LANES = 64
) (
  input logic             clk,
  input logic             compare_valid,
  input logic             seeding,
  input logic [LANES-1:0] region_mean,
  input logic [LANES-1:0] background,
  input logic [LANES-1:0] updated
);

  longint unsigned updates;
  longint unsigned seeding_updates;
  longint unsigned means_equal;
  longint unsigned word_equal;

  initial begin
    updates = 0;
    seeding_updates = 0;
    means_equal = 0;
    word_equal = 0;
  end

  always @(posedge clk) begin
    if (compare_valid === 1'b1) begin
      updates <= updates + 1;
      if (seeding === 1'b1) seeding_updates <= seeding_updates + 1;
      if (seeding === 1'b0 && region_mean === background) means_equal <= means_equal + 1;
      if (seeding === 1'b0 && updated === background) word_equal <= word_equal + 1;
    end
  end

  final begin
    $display("BG_WRITEBACK %m updates %0d seeding %0d means_equal %0d word_unchanged %0d",
             updates, seeding_updates, means_equal, word_equal);
  end

endmodule

bind bg_update bg_skip_count #(.LANES(LANES)) u_skip_count (
  .clk           (clk),
  .compare_valid (compare_valid),
  .seeding       (seeding),
  .region_mean   (region_mean),
  .background    (background),
  .updated       (updated)
);

`timescale 1ns/1ps
// Serializer away after each commit, for the serializer-away power scene
module serializer_away_scene (
  input logic clk,
  input logic drn_valid
);

  // A word offered after this many idle cycles starts a record
  localparam int IDLE_CYCLES = 64;

  int away_cycles;
  int away_left;
  int idle;
  int absences;
  int file;
  string folder;

  // Absence from the scene's folder
  initial begin
    if (!$value$plusargs("vectors_dir=%s", folder)) begin
      $fatal(1, "serializer away: no +vectors_dir");
    end
    file = $fopen({folder, "/serializer_away.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "serializer away: no %s/serializer_away.txt", folder);
    end
    if ($fscanf(file, "%d", away_cycles) != 1 || away_cycles <= 0) begin
      $fatal(1, "serializer away: no cycle count in %s/serializer_away.txt", folder);
    end
    $fclose(file);
    away_left = 0;
    idle = IDLE_CYCLES;
    absences = 0;
  end

  // The bench drives drn_ready high at every falling edge, so a release hands
  // it back at the next one.
  always @(negedge clk) begin
    if (away_left == 0 && drn_valid === 1'b1 && idle >= IDLE_CYCLES) begin
      away_left = away_cycles;
      absences++;
    end
    idle = (drn_valid === 1'b1) ? 0 : idle + 1;
    if (away_left > 0) begin
      away_left--;
      force frame_store_tb.drn_ready = 1'b0;
    end else begin
      release frame_store_tb.drn_ready;
    end
  end

  final begin
    $display("SERIALIZER_AWAY absences %0d cycles %0d", absences, away_cycles);
  end

endmodule

bind frame_store_tb serializer_away_scene u_serializer_away (.clk(clk), .drn_valid(drn_valid));

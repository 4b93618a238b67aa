// Ping-pong strip store: the ingress writes one macro while the coder reads the other
module strip_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [1:0]  write_enable,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,

  input  logic        sb_rd_en,
  input  logic        sb_rd_buffer,
  input  logic [7:0]  sb_rd_addr,
  output logic [63:0] sb_rd_data
);

  logic [1:0]  read_enable;
  logic [63:0] read_data0;
  logic [63:0] read_data1;
  logic        read_select;
  logic        data_select;

  assign read_enable = {sb_rd_en & sb_rd_buffer, sb_rd_en & ~sb_rd_buffer};

  sram_256x64 u_buffer0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (write_enable[0] | read_enable[0]),
    .write      (write_enable[0]),
    .address    (write_enable[0] ? write_address : sb_rd_addr),
    .write_data (write_data),
    .read_data  (read_data0)
  );

  sram_256x64 u_buffer1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (write_enable[1] | read_enable[1]),
    .write      (write_enable[1]),
    .address    (write_enable[1] ? write_address : sb_rd_addr),
    .write_data (write_data),
    .read_data  (read_data1)
  );

  // Read data select, two cycles behind the request and held like the macro data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= 1'b0;
      data_select <= 1'b0;
    end else begin
      if (sb_rd_en) begin
        read_select <= sb_rd_buffer;
      end
      data_select <= read_select;
    end
  end

  assign sb_rd_data = data_select ? read_data1 : read_data0;

  buffers_apart: assert property (@(posedge clk) disable iff (!rst_n) (write_enable & read_enable) == 2'b00);

endmodule

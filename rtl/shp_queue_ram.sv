module shp_queue_ram (
  input  logic        clk,
  input  logic        head_enable,
  input  logic        head_write,
  input  logic [7:0]  head_address,
  input  logic [63:0] head_write_data,
  output logic [63:0] head_read_data,
  input  logic        tail_enable,
  input  logic        tail_write,
  input  logic [7:0]  tail_address,
  input  logic [63:0] tail_write_data,
  output logic [63:0] tail_read_data
);

  fakeram_256x64 u_qhead (
    .clk     (clk),
    .ce_in   (head_enable),
    .we_in   (head_write),
    .addr_in (head_address),
    .wd_in   (head_write_data),
    .rd_out  (head_read_data)
  );

  fakeram_256x64 u_qtail (
    .clk     (clk),
    .ce_in   (tail_enable),
    .we_in   (tail_write),
    .addr_in (tail_address),
    .wd_in   (tail_write_data),
    .rd_out  (tail_read_data)
  );

endmodule

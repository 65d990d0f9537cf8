module shp_link_ram (
  input  logic        clk,
  input  logic [1:0]  chip_enable,
  input  logic [1:0]  write_enable,
  input  logic [15:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  fakeram7_256x32 u_link0 (
    .clk     (clk),
    .ce_in   (chip_enable[0]),
    .we_in   (write_enable[0]),
    .addr_in (address[7:0]),
    .wd_in   (write_data[31:0]),
    .rd_out  (read_data[31:0])
  );

  fakeram7_256x32 u_link1 (
    .clk     (clk),
    .ce_in   (chip_enable[1]),
    .we_in   (write_enable[1]),
    .addr_in (address[15:8]),
    .wd_in   (write_data[63:32]),
    .rd_out  (read_data[63:32])
  );

endmodule

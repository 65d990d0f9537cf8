module shp_csr_port (
  input  logic        reg_clk,
  input  logic        reg_reset,

  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [11:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  output logic        request,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [13:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_data
);

  logic        req_q;
  logic        write_q;
  logic [11:0] address_q;
  logic [13:0] wdata_q;
  logic        acknowledge_sync;
  logic        closing;

  // port registers
  always_ff @(posedge reg_clk) begin
    req_q <= csr_req & !reg_reset;
    write_q <= csr_write;
    address_q <= csr_addr;
    wdata_q <= csr_wdata[13:0];
  end

  shp_sync_bit u_acknowledge_sync (
    .clk      (reg_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // the core sees address and data only while the request is held
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      request <= 1'b0;
      closing <= 1'b0;
      csr_ack <= 1'b0;
      csr_rdata <= '0;
    end else begin
      csr_ack <= request & acknowledge_sync;
      csr_rdata <= (request & acknowledge_sync) ? acknowledge_data : '0;
      if (request & acknowledge_sync) begin
        request <= 1'b0;
        closing <= 1'b1;
      end else if (req_q & !request & !closing & !acknowledge_sync) begin
        request <= 1'b1;
      end else if (!req_q) begin
        closing <= 1'b0;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (req_q & !request & !closing) begin
      request_write <= write_q;
      request_address <= address_q;
      request_data <= wdata_q;
    end
  end

  property no_request_overflow;
    @(posedge reg_clk) disable iff (reg_reset !== 1'b0) request && $past(request) |-> $stable({request_write, request_address, request_data});
  endproperty

  request_overflow : assert property (no_request_overflow)
    else $error("store overflow: register request");

endmodule

module shp_csr #(
  parameter int CONTAINERS = 64
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        request,
  input  logic        request_write,
  input  logic [11:0] request_address,
  input  logic [13:0] request_data,
  output logic        acknowledge,
  output logic [31:0] acknowledge_data,

  input  logic        init_done,
  input  logic        resync_running,
  input  logic        resync_busy,
  input  logic        ingress_open,
  input  logic [9:0]  free_cells,
  output logic        resync_command,
  output logic [39:0] allowance,

  output logic        indirect_valid,
  output logic        indirect_write,
  output logic [7:0]  indirect_queue,
  output logic [13:0] indirect_quantum,
  input  logic        indirect_done,
  input  logic [13:0] indirect_quantum_read,
  input  logic [9:0]  indirect_occupancy,

  input  logic [1:0]  parity_errors,
  input  logic [2:0]  protocol_errors,
  input  logic        count_overrun,
  input  logic        dropped_credit,
  input  logic [15:0] dropped_credit_words,
  input  logic        dropped_packet
);

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    INDIRECT,
    ANSWER
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        withdrawn;
  logic        write;
  logic [11:0] address;
  logic [13:0] data;
  logic [31:0] read_value;
  logic [7:0]  queue_select;
  logic [15:0] counter [5];
  logic [16:0] increment [5];
  logic [4:0]  clear;

  shp_sync_bit u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // address and data are held by the register port while the request is open
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      write <= request_write;
      address <= request_address;
      data <= request_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      withdrawn <= 1'b0;
      acknowledge <= 1'b0;
      acknowledge_data <= '0;
    end else begin
      case (state)
        IDLE: begin
          withdrawn <= 1'b0;
          if (request_sync & init_done) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          withdrawn <= withdrawn | !request_sync;
          if (address == 12'h011 || (address == 12'h012 && !write)) begin
            state <= INDIRECT;
          end else begin
            state <= ANSWER;
            acknowledge_data <= write ? '0 : read_value;
          end
        end
        INDIRECT: begin
          withdrawn <= withdrawn | !request_sync;
          if (indirect_done) begin
            state <= ANSWER;
            acknowledge_data <= write ? '0 : (address[0] ? {18'd0, indirect_quantum_read} : {22'd0, indirect_occupancy});
          end
        end
        ANSWER: begin
          acknowledge <= request_sync & !withdrawn;
          if (!request_sync | withdrawn) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // read values
  always_comb begin
    read_value = '0;
    case (address)
      12'h000: read_value[0] = resync_running;
      12'h001: read_value[2:0] = {ingress_open, resync_busy, init_done};
      12'h002: read_value[9:0] = free_cells;
      12'h003: read_value[6:0] = 7'(CONTAINERS);
      12'h004: read_value[9:0] = allowance[9:0];
      12'h005: read_value[9:0] = allowance[19:10];
      12'h006: read_value[9:0] = allowance[29:20];
      12'h007: read_value[9:0] = allowance[39:30];
      12'h008: read_value[15:0] = counter[0];
      12'h009: read_value[15:0] = counter[1];
      12'h00A: read_value[15:0] = counter[2];
      12'h00B: read_value[15:0] = counter[3];
      12'h00C: read_value[15:0] = counter[4];
      12'h010: read_value[7:0] = queue_select;
      default: read_value = '0;
    endcase
  end

  // writes
  assign resync_command = (state == EXECUTE) & write & (address == 12'h000) & data[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      allowance <= '0;
      queue_select <= '0;
    end else if (state == EXECUTE && write) begin
      for (int index = 0; index < 4; index++) begin
        if (address == 12'h004 + 12'(index)) begin
          allowance[10 * index +: 10] <= data[9:0];
        end
      end
      if (address == 12'h010) begin
        queue_select <= data[7:0];
      end
    end
  end

  assign indirect_valid = state == INDIRECT;
  assign indirect_write = write;
  assign indirect_queue = queue_select;
  assign indirect_quantum = data[13:0];

  // saturating counters, cleared by any write
  assign increment[0] = {15'd0, parity_errors};
  assign increment[1] = {14'd0, protocol_errors};
  assign increment[2] = {16'd0, count_overrun};
  assign increment[3] = dropped_credit ? {1'b0, dropped_credit_words} : 17'd0;
  assign increment[4] = {16'd0, dropped_packet};

  for (genvar index = 0; index < 5; index++) begin : g_counter
    logic [16:0] sum;

    assign clear[index] = (state == EXECUTE) & write & (address == 12'h008 + 12'(index));
    assign sum = {1'b0, counter[index]} + increment[index];

    always_ff @(posedge clk) begin
      if (reset | clear[index]) begin
        counter[index] <= '0;
      end else begin
        counter[index] <= sum[16] ? 16'hFFFF : sum[15:0];
      end
    end
  end

  property no_request_underflow;
    @(posedge clk) disable iff (reset !== 1'b0) $rose(acknowledge) |-> $past(request_sync);
  endproperty

  request_underflow : assert property (no_request_underflow)
    else $error("store underflow: register request");

endmodule

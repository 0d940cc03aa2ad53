module apb_back
  import limoges_pkg::*;
  import register_map_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   request,
  input  logic                   apb_alive,
  input  logic [9:0]             address,
  input  logic                   write,
  input  logic [15:0]            write_data,
  input  logic [FLOW_W-1:0]      flow_index,
  output logic                   ack,
  output logic [31:0]            read_data,
  output logic                   error,

  input  logic                   initialized,
  output logic                   flow_start,
  output logic                   flow_write,
  output logic                   flow_rate,
  output logic [FLOW_W-1:0]      flow,
  output logic [RATE_W-1:0]      flow_value,
  input  logic                   flow_done,
  input  logic [63:0]            record,

  input  logic [BANKS-1:0]       bank_busy,
  input  logic                   full,
  input  logic [31:0]            enqueue_count,
  input  logic [31:0]            dequeue_count,
  input  logic [31:0]            stall_count,
  input  logic [31:0]            split_count,
  input  logic [31:0]            merge_count,
  input  logic [BANKS-1:0][10:0] occupancy,
  input  logic [TIME_W-1:0]      time_now,
  input  logic [RANK_W-1:0]      virtual_time
);

  logic        armed;
  logic        flow_busy;
  logic        take;
  logic        flow_access;
  logic [31:0] register_data;
  logic [31:0] flow_data;

  // address, data and flow index cross without synchronizers, since the apb side holds them while the request is high.
  assign flow_access = address inside {[ADDRESS_FLOW_WEIGHT:ADDRESS_FLOW_STATE]};
  assign flow_write = write;
  assign flow_rate = address == ADDRESS_FLOW_RATE;
  assign flow = flow_index;
  assign flow_value = write_data;

  // a request is served once, and only if it was seen low after this side's reset.
  assign take = request && armed && !ack && !flow_busy && apb_alive;
  assign flow_start = take && flow_access && initialized;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      ack <= 1'b0;
      flow_busy <= 1'b0;
    end else begin
      if (!request) begin
        armed <= 1'b1;
      end
      if (!request || !apb_alive) begin
        ack <= 1'b0;
      end
      if (take) begin
        armed <= 1'b0;
      end
      if (flow_start) begin
        flow_busy <= 1'b1;
      end else if (take) begin
        ack <= 1'b1;
      end
      if (flow_done) begin
        flow_busy <= 1'b0;
        ack <= request && apb_alive;
      end
    end
  end

  // register reads
  always_comb begin
    case (address)
      ADDRESS_STATUS: register_data = {26'b0, full, bank_busy, initialized};
      ADDRESS_ENQ_COUNT: register_data = enqueue_count;
      ADDRESS_DEQ_COUNT: register_data = dequeue_count;
      ADDRESS_STALL_COUNT: register_data = stall_count;
      ADDRESS_SPLIT_COUNT: register_data = split_count;
      ADDRESS_MERGE_COUNT: register_data = merge_count;
      ADDRESS_OCCUPANCY0: register_data = {21'b0, occupancy[0]};
      ADDRESS_OCCUPANCY0 + 10'd1: register_data = {21'b0, occupancy[1]};
      ADDRESS_OCCUPANCY0 + 10'd2: register_data = {21'b0, occupancy[2]};
      ADDRESS_OCCUPANCY3: register_data = {21'b0, occupancy[3]};
      ADDRESS_TIME: register_data = {13'b0, time_now};
      ADDRESS_VTIME: register_data = {14'b0, virtual_time};
      default: register_data = '0;
    endcase
  end

  always_comb begin
    case (address)
      ADDRESS_FLOW_WEIGHT: flow_data = {24'b0, record[44:37]};
      ADDRESS_FLOW_RATE: flow_data = {16'b0, record[60:45]};
      ADDRESS_FLOW_FINISH: flow_data = {14'b0, record[17:0]};
      default: flow_data = {10'b0, record[63:61], record[36:18]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (flow_done) begin
      read_data <= flow_data;
      error <= 1'b0;
    end else if (take && !flow_start) begin
      read_data <= register_data;
      error <= !initialized;
    end
  end

endmodule

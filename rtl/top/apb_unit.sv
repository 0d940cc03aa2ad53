module apb_unit
  import limoges_pkg::*;
(
  input  logic                   apb_clk,
  input  logic                   apb_rst_n,
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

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

  logic              request;
  logic [9:0]        address;
  logic              write;
  logic [15:0]       write_data;
  logic [FLOW_W-1:0] flow_index;
  logic              ack;
  logic [31:0]       main_data;
  logic              main_error;

  logic              request_main;
  logic              apb_alive;
  logic              ack_apb;
  logic              main_ready;

  // apb domain
  apb_front u_front (
    .clk(apb_clk),
    .rst_n(apb_rst_n),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .main_ready(main_ready),
    .ack(ack_apb),
    .main_data(main_data),
    .main_error(main_error),
    .request(request),
    .address(address),
    .write(write),
    .write_data(write_data),
    .flow_index(flow_index)
  );

  bit_sync u_ack_sync (
    .clk(apb_clk),
    .rst_n(apb_rst_n),
    .d(ack),
    .q(ack_apb)
  );

  bit_sync u_ready_sync (
    .clk(apb_clk),
    .rst_n(apb_rst_n),
    .d(initialized),
    .q(main_ready)
  );

  // main domain
  bit_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_main)
  );

  bit_sync u_alive_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(apb_rst_n),
    .q(apb_alive)
  );

  apb_back u_back (
    .clk(clk),
    .rst_n(rst_n),
    .request(request_main),
    .apb_alive(apb_alive),
    .address(address),
    .write(write),
    .write_data(write_data),
    .flow_index(flow_index),
    .ack(ack),
    .read_data(main_data),
    .error(main_error),
    .initialized(initialized),
    .flow_start(flow_start),
    .flow_write(flow_write),
    .flow_rate(flow_rate),
    .flow(flow),
    .flow_value(flow_value),
    .flow_done(flow_done),
    .record(record),
    .bank_busy(bank_busy),
    .full(full),
    .enqueue_count(enqueue_count),
    .dequeue_count(dequeue_count),
    .stall_count(stall_count),
    .split_count(split_count),
    .merge_count(merge_count),
    .occupancy(occupancy),
    .time_now(time_now),
    .virtual_time(virtual_time)
  );

endmodule

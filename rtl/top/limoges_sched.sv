module limoges_sched
  import limoges_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              apb_clk,
  input  logic              apb_rst_n,
  input  logic              scan_clk,

  input  logic              enq_valid,
  output logic              enq_ready,
  input  logic [FLOW_W-1:0] enq_flow,
  input  logic [LEN_W-1:0]  enq_length,

  output logic              deq_valid,
  input  logic              deq_ready,
  output logic [FLOW_W-1:0] deq_flow,

  input  logic              apb_psel,
  input  logic              apb_penable,
  input  logic              apb_pwrite,
  input  logic [11:0]       apb_paddr,
  input  logic [31:0]       apb_pwdata,
  output logic [31:0]       apb_prdata,
  output logic              apb_pready,
  output logic              apb_pslverr,

  input  logic              test_mode,
  input  logic              scan_en,
  input  logic [3:0]        scan_si,
  output logic [3:0]        scan_so
);

  logic                          main_clk;
  logic                          bus_clk;
  logic                          main_rst_n;
  logic                          bus_rst_n;
  logic                          bank_rst_n;

  logic                          initialized;
  logic                          init_last;

  logic                          enq_ready_register;
  logic [5:1]                    enq_stage;
  logic [FLOW_W-1:0]             enq_stage_flow;
  logic [63:0]                   record;
  logic [RANK_W-1:0]             new_finish;
  logic [TIME_W-1:0]             new_elig;
  logic [1:0]                    new_bank;
  logic                          insert_valid;
  logic [1:0]                    insert_bank;
  logic [ENTRY_W-1:0]            insert_entry;
  logic                          full;
  logic [TIME_W-1:0]             time_now;
  logic [RANK_W-1:0]             virtual_time;
  logic [BANKS-1:0][10:0]        occupancy;

  logic                          pick_found;
  logic [BANKS-1:0]              pick_taken;
  logic [RANK_W-1:0]             pick_rank;
  logic                          released;
  logic [FLOW_W-1:0]             released_flow;
  logic [BANKS-1:0]              report_valid;
  logic [BANKS-1:0][RANK_W-1:0]  report_rank;
  logic [BANKS-1:0]              bank_busy;
  logic [BANKS-1:0]              bank_split;
  logic [BANKS-1:0]              bank_merge;

  logic [BANKS-1:0]              dn_valid;
  logic [BANKS-1:0]              dn_op;
  logic [BANKS-1:0]              dn_late;
  logic [BANKS-1:0][ENTRY_W-1:0] dn_payload;
  logic                          dn_outcome_valid;
  logic [BANKS-1:0]              dn_outcome_taken;
  logic [BANKS-1:0]              up_kind;
  logic [BANKS-1:0]              up_valid;
  logic [BANKS-1:0][RANK_W-1:0]  up_rank;
  logic [BANKS-1:0][FLOW_W-1:0]  up_flow;
  logic [BANKS-1:0]              up_busy;
  logic [BANKS-1:0]              up_split;
  logic [BANKS-1:0]              up_merge;
  logic [BANKS-2:0][3:0]         scan_link;

  logic                          flow_start;
  logic                          flow_write;
  logic                          flow_rate;
  logic [FLOW_W-1:0]             flow;
  logic [RATE_W-1:0]             flow_value;
  logic                          flow_done;

  logic                          apb_pready_register;
  logic [31:0]                   enqueue_count;
  logic [31:0]                   dequeue_count;
  logic [31:0]                   stall_count;
  logic [31:0]                   split_count;
  logic [31:0]                   merge_count;

  // clock muxes
  clock_mux u_main_clock_mux (
    .func_clk(clk),
    .test_clk(scan_clk),
    .select_test(test_mode),
    .clk_out(main_clk)
  );

  clock_mux u_apb_clock_mux (
    .func_clk(apb_clk),
    .test_clk(scan_clk),
    .select_test(test_mode),
    .clk_out(bus_clk)
  );

  // reset synchronizers
  reset_sync u_main_reset_sync (
    .clk(main_clk),
    .rst_n_in(rst_n),
    .rst_n_out(main_rst_n)
  );

  reset_sync u_apb_reset_sync (
    .clk(bus_clk),
    .rst_n_in(apb_rst_n),
    .rst_n_out(bus_rst_n)
  );

  always_ff @(posedge main_clk) begin
    bank_rst_n <= main_rst_n;
  end

  // handshake outputs
  // the synchronizer output stops a transfer in the cycle a reset asserts.
  assign enq_ready = enq_ready_register && main_rst_n;
  assign apb_pready = apb_pready_register && bus_rst_n;

  // top units
  flow_state u_flow_state (
    .clk(main_clk),
    .rst_n(main_rst_n),
    .scan_en(scan_en),
    .initialized(initialized),
    .init_last(init_last),
    .enq_stage(enq_stage),
    .enq_flow(enq_stage_flow),
    .enq_finish(new_finish),
    .enq_elig(new_elig),
    .enq_bank(new_bank),
    .record(record),
    .apb_start(flow_start),
    .apb_write(flow_write),
    .apb_rate(flow_rate),
    .apb_flow(flow),
    .apb_value(flow_value),
    .apb_done(flow_done)
  );

  enqueue_unit u_enqueue (
    .clk(main_clk),
    .rst_n(main_rst_n),
    .scan_en(scan_en),
    .initialized(initialized),
    .init_last(init_last),
    .enq_valid(enq_valid),
    .ready(enq_ready_register),
    .enq_flow(enq_flow),
    .enq_length(enq_length),
    .bank_busy(bank_busy),
    .report_valid(report_valid),
    .report_rank(report_rank),
    .pick_found(pick_found),
    .pick_taken(pick_taken),
    .pick_rank(pick_rank),
    .released(released),
    .released_flow(released_flow),
    .stage(enq_stage),
    .stage_flow(enq_stage_flow),
    .record(record),
    .new_finish(new_finish),
    .new_elig(new_elig),
    .new_bank(new_bank),
    .insert_valid(insert_valid),
    .insert_bank(insert_bank),
    .insert_entry(insert_entry),
    .full(full),
    .time_now(time_now),
    .virtual_time(virtual_time),
    .occupancy(occupancy)
  );

  dequeue_unit u_dequeue (
    .clk(main_clk),
    .rst_n(main_rst_n),
    .scan_en(scan_en),
    .initialized(initialized),
    .init_last(init_last),
    .deq_ready(deq_ready),
    .deq_valid(deq_valid),
    .deq_flow(deq_flow),
    .time_now(time_now),
    .insert_valid(insert_valid),
    .insert_bank(insert_bank),
    .insert_entry(insert_entry),
    .dn_valid(dn_valid),
    .dn_op(dn_op),
    .dn_late(dn_late),
    .dn_payload(dn_payload),
    .dn_outcome_valid(dn_outcome_valid),
    .dn_outcome_taken(dn_outcome_taken),
    .up_kind(up_kind),
    .up_valid(up_valid),
    .up_rank(up_rank),
    .up_flow(up_flow),
    .up_busy(up_busy),
    .up_split(up_split),
    .up_merge(up_merge),
    .pick_found(pick_found),
    .pick_taken(pick_taken),
    .pick_rank(pick_rank),
    .released(released),
    .released_flow(released_flow),
    .report_valid(report_valid),
    .report_rank(report_rank),
    .bank_busy(bank_busy),
    .bank_split(bank_split),
    .bank_merge(bank_merge)
  );

  counters u_counters (
    .clk(main_clk),
    .rst_n(main_rst_n),
    .scan_en(scan_en),
    .enqueued(enq_stage[1]),
    .released(released),
    .stalled(|bank_busy),
    .split(bank_split),
    .merge(bank_merge),
    .enqueue_count(enqueue_count),
    .dequeue_count(dequeue_count),
    .stall_count(stall_count),
    .split_count(split_count),
    .merge_count(merge_count)
  );

  apb_unit u_apb (
    .apb_clk(bus_clk),
    .apb_rst_n(bus_rst_n),
    .clk(main_clk),
    .rst_n(main_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready_register),
    .apb_pslverr(apb_pslverr),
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

  // banks and scan chains
  sched_bank u_bank0 (
    .clk(main_clk),
    .rst_n(bank_rst_n),
    .dn_valid(dn_valid[0]),
    .dn_op(dn_op[0]),
    .dn_late(dn_late[0]),
    .dn_payload(dn_payload[0]),
    .dn_outcome_valid(dn_outcome_valid),
    .dn_outcome_taken(dn_outcome_taken[0]),
    .up_kind(up_kind[0]),
    .up_valid(up_valid[0]),
    .up_rank(up_rank[0]),
    .up_flow(up_flow[0]),
    .up_busy(up_busy[0]),
    .up_split(up_split[0]),
    .up_merge(up_merge[0]),
    .scan_en(scan_en),
    .scan_si(scan_si),
    .scan_so(scan_link[0])
  );

  sched_bank u_bank1 (
    .clk(main_clk),
    .rst_n(bank_rst_n),
    .dn_valid(dn_valid[1]),
    .dn_op(dn_op[1]),
    .dn_late(dn_late[1]),
    .dn_payload(dn_payload[1]),
    .dn_outcome_valid(dn_outcome_valid),
    .dn_outcome_taken(dn_outcome_taken[1]),
    .up_kind(up_kind[1]),
    .up_valid(up_valid[1]),
    .up_rank(up_rank[1]),
    .up_flow(up_flow[1]),
    .up_busy(up_busy[1]),
    .up_split(up_split[1]),
    .up_merge(up_merge[1]),
    .scan_en(scan_en),
    .scan_si(scan_link[0]),
    .scan_so(scan_link[1])
  );

  sched_bank u_bank2 (
    .clk(main_clk),
    .rst_n(bank_rst_n),
    .dn_valid(dn_valid[2]),
    .dn_op(dn_op[2]),
    .dn_late(dn_late[2]),
    .dn_payload(dn_payload[2]),
    .dn_outcome_valid(dn_outcome_valid),
    .dn_outcome_taken(dn_outcome_taken[2]),
    .up_kind(up_kind[2]),
    .up_valid(up_valid[2]),
    .up_rank(up_rank[2]),
    .up_flow(up_flow[2]),
    .up_busy(up_busy[2]),
    .up_split(up_split[2]),
    .up_merge(up_merge[2]),
    .scan_en(scan_en),
    .scan_si(scan_link[1]),
    .scan_so(scan_link[2])
  );

  sched_bank u_bank3 (
    .clk(main_clk),
    .rst_n(bank_rst_n),
    .dn_valid(dn_valid[3]),
    .dn_op(dn_op[3]),
    .dn_late(dn_late[3]),
    .dn_payload(dn_payload[3]),
    .dn_outcome_valid(dn_outcome_valid),
    .dn_outcome_taken(dn_outcome_taken[3]),
    .up_kind(up_kind[3]),
    .up_valid(up_valid[3]),
    .up_rank(up_rank[3]),
    .up_flow(up_flow[3]),
    .up_busy(up_busy[3]),
    .up_split(up_split[3]),
    .up_merge(up_merge[3]),
    .scan_en(scan_en),
    .scan_si(scan_link[2]),
    .scan_so(scan_so)
  );

endmodule

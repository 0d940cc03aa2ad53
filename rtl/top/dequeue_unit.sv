module dequeue_unit
  import limoges_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          initialized,
  input  logic                          init_last,

  input  logic                          deq_ready,
  output logic                          deq_valid,
  output logic [FLOW_W-1:0]             deq_flow,

  input  logic [TIME_W-1:0]             time_now,
  input  logic                          insert_valid,
  input  logic [1:0]                    insert_bank,
  input  logic [ENTRY_W-1:0]            insert_entry,

  output logic [BANKS-1:0]              dn_valid,
  output logic [BANKS-1:0]              dn_op,
  output logic [BANKS-1:0]              dn_late,
  output logic [BANKS-1:0][ENTRY_W-1:0] dn_payload,
  output logic                          dn_outcome_valid,
  output logic [BANKS-1:0]              dn_outcome_taken,

  input  logic [BANKS-1:0]              up_kind,
  input  logic [BANKS-1:0]              up_valid,
  input  logic [BANKS-1:0][RANK_W-1:0]  up_rank,
  input  logic [BANKS-1:0][FLOW_W-1:0]  up_flow,
  input  logic [BANKS-1:0]              up_busy,
  input  logic [BANKS-1:0]              up_split,
  input  logic [BANKS-1:0]              up_merge,

  output logic                          pick_found,
  output logic [BANKS-1:0]              pick_taken,
  output logic [RANK_W-1:0]             pick_rank,
  output logic                          released,
  output logic [FLOW_W-1:0]             released_flow,
  output logic [BANKS-1:0]              report_valid,
  output logic [BANKS-1:0][RANK_W-1:0]  report_rank,
  output logic [BANKS-1:0]              bank_busy,
  output logic [BANKS-1:0]              bank_split,
  output logic [BANKS-1:0]              bank_merge
);

  localparam int QUEUE_DEPTH = 3;
  localparam int PICK_DELAY = 8;
  localparam logic [ENTRY_W-1:0] START_PAYLOAD = ENTRY_W'({TIME_W{1'b1}});

  logic                                 issue;
  logic                                 issue_allowed;
  logic [PICK_DELAY:1]                  issued;
  logic [1:0]                           reserved;
  logic                                 pop;
  logic                                 miss;

  logic                                 late_pending;
  logic [BANKS-1:0]                     insert_now;
  logic [BANKS-1:0]                     insert_late;
  logic [BANKS-1:0]                     link_load;
  logic [BANKS-1:0]                     link_clk;
  logic [ENTRY_W-1:0]                   request_payload;

  logic [BANKS-1:0]                     capture_kind;
  logic [BANKS-1:0]                     capture_valid;
  logic [BANKS-1:0][RANK_W-1:0]         capture_rank;
  logic [BANKS-1:0][FLOW_W-1:0]         capture_flow;

  logic                                 pick_enable;
  logic [BANKS-1:0]                     candidate_valid;
  logic [1:0]                           last_winner;
  logic [BANKS-1:0][BANKS-1:0]          upper_first;
  logic [FLOW_W-1:0]                    pick_flow;
  logic                                 outcome_valid;
  logic [BANKS-1:0]                     outcome_taken;

  logic                                 queue_clk;
  logic                                 queue_load;
  logic [QUEUE_DEPTH-1:0]               queue_valid;
  logic [QUEUE_DEPTH-1:0][FLOW_W-1:0]   queue_flow;
  logic [QUEUE_DEPTH-1:0]               shifted_valid;
  logic [QUEUE_DEPTH-1:0][FLOW_W-1:0]   shifted_flow;
  logic [QUEUE_DEPTH-1:0]               next_valid;
  logic [QUEUE_DEPTH-1:0][FLOW_W-1:0]   next_flow;

  // request rule
  // slots are reserved at issue and given back by a pop, or by a request that
  // ends at edge r + 9 without a release.
  assign issue = deq_ready && issue_allowed;
  assign pop = deq_valid && deq_ready;
  assign miss = outcome_valid && !released;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_allowed <= 1'b0;
      issued <= '0;
      reserved <= '0;
    end else begin
      issue_allowed <= (initialized || init_last)
                    && !issue
                    && !issued[1]
                    && !issued[2]
                    && (reserved != 2'd3 || pop || miss);
      issued <= {issued[PICK_DELAY-1:1], issue};
      reserved <= 2'(3'(reserved) + 3'(issue) - 3'(pop) - 3'(miss));
    end
  end

  // down links
  // a request takes every link at its edge, and an insert due then goes one cycle later.
  // in the last cycle of the initialization every link carries the time on its own, as a request
  // with dn_late high, so that a bank knows T before its first entry. T starts from 0 in the next
  // cycle, so the payload is all ones.
  assign request_payload = ENTRY_W'(time_now);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      insert_now[b] = insert_valid && insert_bank == 2'(b) && !issue;
      insert_late[b] = late_pending && insert_bank == 2'(b);
      link_load[b] = issue || insert_now[b] || insert_late[b] || init_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_pending <= 1'b0;
      dn_valid <= '0;
    end else begin
      late_pending <= insert_valid && issue;
      dn_valid <= link_load;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_link
    clock_gate u_link_gate (
      .clk(clk),
      .enable(link_load[b]),
      .test_enable(scan_en),
      .gated_clk(link_clk[b])
    );

    always_ff @(posedge link_clk[b]) begin
      dn_op[b] <= (issue || init_last) ? OP_REQUEST : OP_INSERT;
      dn_late[b] <= insert_late[b] || init_last;
      if (issue) begin
        dn_payload[b] <= request_payload;
      end else if (init_last) begin
        dn_payload[b] <= START_PAYLOAD;
      end else begin
        dn_payload[b] <= insert_entry;
      end
    end
  end

  // up links
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_kind <= '0;
      capture_valid <= '0;
      bank_busy <= '0;
      bank_split <= '0;
      bank_merge <= '0;
      report_valid <= '0;
    end else begin
      capture_kind <= up_kind;
      capture_valid <= up_valid;
      bank_busy <= up_busy;
      bank_split <= up_split;
      bank_merge <= up_merge;
      for (int b = 0; b < BANKS; b++) begin
        if (up_kind[b] == KIND_MIN_RANK) begin
          report_valid[b] <= up_valid[b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    capture_rank <= up_rank;
    capture_flow <= up_flow;
    for (int b = 0; b < BANKS; b++) begin
      if (up_kind[b] == KIND_MIN_RANK) begin
        report_rank[b] <= up_rank[b];
      end
    end
  end

  // pick, edge r + 8
  assign pick_enable = issued[PICK_DELAY];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      candidate_valid[b] = pick_enable && capture_valid[b] && capture_kind[b] == KIND_CANDIDATE;
    end
  end

  // equal ranks go first to the bank after the last one that released, wrapping.
  // the tie term comes from a register, so it adds only one gate after each comparator.
  always_comb begin
    upper_first = '0;
    for (int upper = 1; upper < BANKS; upper++) begin
      for (int lower = 0; lower < upper; lower++) begin
        upper_first[upper][lower] = rank_before(capture_rank[upper], capture_rank[lower])
                                 || (capture_rank[upper] == capture_rank[lower]
                                     && 2'(lower) <= last_winner && last_winner < 2'(upper));
      end
    end
    for (int i = 0; i < BANKS; i++) begin
      pick_taken[i] = candidate_valid[i];
      for (int j = 0; j < BANKS; j++) begin
        if (j < i) begin
          pick_taken[i] = pick_taken[i] && (!candidate_valid[j] || upper_first[i][j]);
        end else if (j > i) begin
          pick_taken[i] = pick_taken[i] && (!candidate_valid[j] || !upper_first[j][i]);
        end
      end
    end
  end

  always_comb begin
    pick_rank = '0;
    pick_flow = '0;
    for (int b = 0; b < BANKS; b++) begin
      pick_rank = pick_rank | (capture_rank[b] & {RANK_W{pick_taken[b]}});
      pick_flow = pick_flow | (capture_flow[b] & {FLOW_W{pick_taken[b]}});
    end
  end

  assign pick_found = |pick_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outcome_valid <= 1'b0;
      outcome_taken <= '0;
    end else begin
      outcome_valid <= pick_enable;
      outcome_taken <= pick_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_found) begin
      released_flow <= pick_flow;
    end
  end

  // after a reset bank 0 comes first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_winner <= 2'(BANKS - 1);
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (outcome_taken[b]) begin
          last_winner <= 2'(b);
        end
      end
    end
  end

  assign dn_outcome_valid = outcome_valid;
  assign dn_outcome_taken = outcome_taken;
  assign released = |outcome_taken;

  // output queue, edge r + 9
  always_comb begin
    if (pop) begin
      shifted_valid = {1'b0, queue_valid[QUEUE_DEPTH-1:1]};
      shifted_flow = {queue_flow[QUEUE_DEPTH-1], queue_flow[QUEUE_DEPTH-1:1]};
    end else begin
      shifted_valid = queue_valid;
      shifted_flow = queue_flow;
    end
    next_valid = shifted_valid;
    next_flow = shifted_flow;
    if (released) begin
      if (!shifted_valid[0]) begin
        next_valid[0] = 1'b1;
        next_flow[0] = released_flow;
      end else if (!shifted_valid[1]) begin
        next_valid[1] = 1'b1;
        next_flow[1] = released_flow;
      end else begin
        next_valid[2] = 1'b1;
        next_flow[2] = released_flow;
      end
    end
  end

  assign queue_load = pop || released;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= next_valid;
    end
  end

  clock_gate u_queue_gate (
    .clk(clk),
    .enable(queue_load),
    .test_enable(scan_en),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue_flow <= next_flow;
  end

  assign deq_valid = queue_valid[0];
  assign deq_flow = queue_flow[0];

endmodule

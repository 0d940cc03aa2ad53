module bank_held_candidate
  import limoges_pkg::*;
  import bank_common_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  input  logic                                    outcome_valid,
  input  logic                                    outcome_taken,

  // new record from the select
  input  logic                                    select_valid,
  input  logic                                    record_load,
  input  logic                                    record_hold,
  input  logic [FLOW_W+RANK_W-1:0]                output_candidate,
  input  logic [SUBLIST_ADDR_W-1:0]               record_address_next,
  input  logic [POSITION_W-1:0]                   record_position_next,
  input  rest_t                                   record_rest_next,

  // insert commit of this edge
  input  logic                                    commit,
  input  move_t                                   commit_move,
  input  logic [INDEX_W-1:0]                      commit_index,
  input  logic [ENTRIES_PER_SUBLIST-1:0]          commit_old_mask,
  input  rest_t                                   commit_rest_lower,
  input  rest_t                                   commit_rest_upper,
  input  logic [SUBLIST_ADDR_W+POSITION_W-1:0]    commit_record_place,
  input  logic                                    commit_record_here,
  input  logic [4:0]                              commit_record_count,
  input  logic [RANK_W-1:0]                       commit_record_rank,
  input  logic [TIME_W-1:0]                       commit_record_eligibility,

  // extract that waits for the primary bus
  input  logic                                    defer,

  output logic                                    extract_now,
  output logic                                    record_valid,
  output logic                                    record_pending,
  output logic [SUBLIST_ADDR_W-1:0]               record_address,
  output logic [POSITION_W-1:0]                   record_position,
  output logic [FLOW_W-1:0]                       record_flow,
  output logic [RANK_W-1:0]                       record_rank,
  output logic [4:0]                              record_rest_count,
  output logic [RANK_W-1:0]                       record_rest_rank,
  output logic [TIME_W-1:0]                       record_rest_eligibility,
  output logic                                    deferred_valid,
  output logic [SUBLIST_ADDR_W-1:0]               deferred_address,
  output logic [RANK_W-1:0]                       deferred_rank,
  output logic [TIME_W-1:0]                       deferred_eligibility,

  // last insert commit, for requests and inserts whose snapshot came before it
  output logic                                    history_valid,
  output logic [2:0]                              history_age,
  output move_t                                   history_move,
  output rest_t                                   history_rest_lower,
  output rest_t                                   history_rest_upper,
  output logic                                    history_record_live,
  output logic                                    last_insert_valid,
  output logic [INDEX_W-1:0]                      last_insert_index,
  output logic [ENTRIES_PER_SUBLIST-1:0]          last_insert_mask
);

  logic outcome_now;
  assign outcome_now = outcome_valid && record_pending;
  assign extract_now = outcome_now && outcome_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_pending <= 1'b0;
      deferred_valid <= 1'b0;
      history_valid <= 1'b0;
      history_age <= '0;
      last_insert_valid <= 1'b0;
    end else begin
      if (record_load || record_hold) begin
        record_valid <= 1'b1;
        record_pending <= 1'b1;
      end else if (select_valid) begin
        record_valid <= 1'b0;
        record_pending <= 1'b0;
      end else if (outcome_now) begin
        record_pending <= 1'b0;
        if (outcome_taken) record_valid <= 1'b0;
      end
      deferred_valid <= defer;
      if (commit) begin
        history_valid <= 1'b1;
        history_age <= '0;
      end else if (history_age != 3'd7) begin
        history_age <= history_age + 3'd1;
      end
      last_insert_valid <= commit;
    end
  end

  always_ff @(posedge clk) begin
    if (record_load) begin
      record_address <= record_address_next;
      record_position <= record_position_next;
      record_flow <= output_candidate[FLOW_W+RANK_W-1:RANK_W];
      record_rank <= output_candidate[RANK_W-1:0];
      record_rest_count <= record_rest_next.count;
      record_rest_rank <= record_rest_next.first_rank[0];
      record_rest_eligibility <= rest_min_eligibility(record_rest_next);
    end else if (commit) begin
      record_address <= commit_record_place[SUBLIST_ADDR_W+POSITION_W-1:POSITION_W];
      record_position <= commit_record_place[POSITION_W-1:0];
      if (commit_record_here) begin
        record_rest_count <= commit_record_count;
        record_rest_rank <= commit_record_rank;
        record_rest_eligibility <= commit_record_eligibility;
      end
    end
    if (defer) begin
      deferred_address <= record_address;
      deferred_rank <= record_rest_rank;
      deferred_eligibility <= record_rest_eligibility;
    end
  end

  logic history_clk;

  clock_gate u_history_gate (
    .clk        (clk),
    .enable     (commit),
    .test_enable(scan_en),
    .gated_clk  (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history_move <= commit_move;
    history_rest_lower <= commit_rest_lower;
    history_rest_upper <= commit_rest_upper;
    history_record_live <= record_load || record_hold || (record_valid && !extract_now);
    last_insert_index <= commit_index;
    last_insert_mask <= commit_old_mask;
  end

endmodule

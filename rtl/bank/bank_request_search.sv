module bank_request_search
  import limoges_pkg::*;
  import bank_common_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,

  input  logic                                         request_now,
  input  logic [TIME_W-1:0]                            time_now,

  // descriptor array
  input  logic [SUBLISTS-1:0]                          used,
  input  logic [SUBLISTS-1:0]                          occupied,
  input  logic [SUBLISTS-1:0][SUBLIST_ADDR_W-1:0]      address,
  input  logic [SUBLISTS-1:0][ENTRIES_PER_SUBLIST-1:0] mask,
  input  logic [SUBLISTS-1:0][TIME_W-1:0]              min_eligibility,

  // held candidate and its outcome
  input  logic                                         record_valid,
  input  logic                                         record_pending,
  input  logic [SUBLIST_ADDR_W-1:0]                    record_address,
  input  logic [POSITION_W-1:0]                        record_position,
  input  logic [4:0]                                   record_rest_count,
  input  logic [TIME_W-1:0]                            record_rest_eligibility,
  input  logic                                         outcome_valid,
  input  logic                                         extract_now,
  input  logic                                         deferred_valid,
  input  logic [SUBLIST_ADDR_W-1:0]                    deferred_address,
  input  logic [TIME_W-1:0]                            deferred_eligibility,

  // new record of this edge, before the insert commit of this edge
  input  logic                                         record_load,
  input  logic                                         record_hold,
  input  logic [SUBLIST_ADDR_W-1:0]                    snapshot_address,
  input  logic [POSITION_W-1:0]                        snapshot_position,
  input  logic                                         snapshot_occupied,
  input  logic [TIME_W-1:0]                            snapshot_eligibility,

  // insert commits
  input  logic                                         commit,
  input  logic                                         commit_split,
  input  logic                                         commit_lower_moves,
  input  logic [SUBLIST_ADDR_W-1:0]                    commit_address,
  input  logic [SUBLIST_ADDR_W-1:0]                    commit_lower_address,
  input  logic [INDEX_W-1:0]                           commit_index,
  input  logic                                         remove,
  input  logic [INDEX_W-1:0]                           remove_index,
  input  logic                                         last_insert_valid,
  input  logic [INDEX_W-1:0]                           last_insert_index,
  input  logic [ENTRIES_PER_SUBLIST-1:0]               last_insert_mask,
  input  logic                                         last_insert_lower_moves,
  input  logic [SUBLIST_ADDR_W-1:0]                    last_insert_address,

  output logic [SUBLISTS-1:0]                          outcome_match,
  output logic                                         stage1_valid,
  output logic                                         stage1_held_valid,
  output logic [SUBLIST_ADDR_W-1:0]                    stage1_held_address,
  output logic                                         stage2_valid,
  output logic                                         stage2_request,
  output logic [TIME_W-1:0]                            stage2_time,
  output logic [SUBLIST_ADDR_W-1:0]                    stage2_address,
  output logic [ENTRIES_PER_SUBLIST-1:0]               stage2_mask,
  output logic                                         stage2_held_valid,
  output logic                                         stage2_held_before,
  output logic                                         stage2_held_in_read,
  output logic [POSITION_W-1:0]                        stage2_held_position
);

  // first stage
  logic [SUBLIST_ADDR_W-1:0] outcome_address;
  logic                      outcome_active;
  logic                      outcome_rest_eligible;

  // an outcome that is known at the snapshot but not yet applied makes its sublist use the rest values
  always_comb begin
    outcome_active = 1'b0;
    outcome_address = record_address;
    outcome_rest_eligible = 1'b0;
    if (deferred_valid) begin
      outcome_active = 1'b1;
      outcome_address = deferred_address;
      outcome_rest_eligible = time_eligible(deferred_eligibility, time_now);
    end else if (extract_now) begin
      outcome_active = 1'b1;
      outcome_rest_eligible = record_rest_count != 0 && time_eligible(record_rest_eligibility, time_now);
    end
    for (int d = 0; d < SUBLISTS; d++) begin
      outcome_match[d] = used[d] && address[d] == outcome_address;
    end
  end

  logic [SUBLISTS-1:0] flags_next;
  always_comb begin
    logic [SUBLISTS-1:0] flags;
    for (int d = 0; d < SUBLISTS; d++) begin
      if (outcome_active && outcome_match[d]) begin
        flags[d] = outcome_rest_eligible && mask[d] != '0;
      end else begin
        flags[d] = occupied[d] && time_eligible(min_eligibility[d], time_now);
      end
    end
    // a split in this edge adds a descriptor that the request must not see, and a reclaim or merge removes one
    flags_next = flags;
    if (commit && commit_split) begin
      for (int d = 1; d < SUBLISTS; d++) begin
        if (d > int'(commit_index) + 1) flags_next[d] = flags[d-1];
        else if (d == int'(commit_index) + 1) flags_next[d] = 1'b0;
      end
    end else if (remove) begin
      flags_next = close_gap(flags, remove_index);
    end
  end

  logic [TIME_W-1:0]         stage1_time;
  logic [SUBLISTS-1:0]       stage1_flags;
  logic [SUBLIST_ADDR_W-1:0] stage1_held_view;
  logic [POSITION_W-1:0]     stage1_held_position;
  logic                      stage1_held_occupied;
  logic [TIME_W-1:0]         stage1_held_eligibility;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_held_valid <= 1'b0;
    end else begin
      stage1_valid <= request_now;
      stage1_held_valid <= record_load || record_hold || (record_valid && record_pending && !outcome_valid);
    end
  end

  // held candidate at the snapshot
  logic [SUBLIST_ADDR_W-1:0] held_address_next;

  assign held_address_next = (record_load || record_hold) ? snapshot_address : record_address;

  always_ff @(posedge clk) begin
    stage1_time <= time_now;
    stage1_flags <= flags_next;
    stage1_held_address <= held_address_next;
    // the split sublist of this edge keeps the lower position in the snapshot, where the array now holds the
    // address that its lower half moved to
    stage1_held_view <= (commit && commit_lower_moves && held_address_next == commit_address)
                        ? commit_lower_address : held_address_next;
    if (record_load || record_hold) begin
      stage1_held_position <= snapshot_position;
      stage1_held_occupied <= snapshot_occupied;
      stage1_held_eligibility <= snapshot_eligibility;
    end else begin
      stage1_held_position <= record_position;
      stage1_held_occupied <= record_rest_count != 0;
      stage1_held_eligibility <= record_rest_eligibility;
    end
  end

  // second stage
  logic [SUBLISTS-1:0]            held_match;
  logic [SUBLISTS-1:0]            eligible;
  logic [SUBLISTS-1:0]            first;
  logic [SUBLISTS-1:0]            first_any;
  logic                           found;
  logic                           held_before;
  logic                           held_in_read;
  logic [SUBLIST_ADDR_W-1:0]      first_address;
  logic [ENTRIES_PER_SUBLIST-1:0] first_mask;

  always_comb begin
    logic rest_eligible;
    logic seen;
    logic seen_any;
    rest_eligible = stage1_held_occupied && time_eligible(stage1_held_eligibility, stage1_time);
    for (int d = 0; d < SUBLISTS; d++) begin
      held_match[d] = stage1_held_valid && used[d] && address[d] == stage1_held_view;
      eligible[d] = held_match[d] ? rest_eligible : stage1_flags[d];
    end
    seen = 1'b0;
    seen_any = 1'b0;
    for (int d = 0; d < SUBLISTS; d++) begin
      first[d] = eligible[d] && !seen;
      seen = seen || eligible[d];
      first_any[d] = (eligible[d] || held_match[d]) && !seen_any;
      seen_any = seen_any || eligible[d] || held_match[d];
    end
    found = seen;
    held_before = (first_any & held_match & ~eligible) != '0;
    held_in_read = (first & held_match) != '0;
    first_address = '0;
    first_mask = '0;
    for (int d = 0; d < SUBLISTS; d++) begin
      if (first[d]) begin
        first_address = first_address | address[d];
        first_mask = first_mask | mask[d];
      end
    end
    // The insert of the previous edge is not in this request's snapshot. A split whose lower half moved has left
    // the snapshot's sublist at its old address.
    if (last_insert_valid && first[last_insert_index]) begin
      first_mask = last_insert_mask;
      if (last_insert_lower_moves) first_address = last_insert_address;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_request <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid && found;
      stage2_request <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_time <= stage1_time;
    stage2_address <= first_address;
    stage2_mask <= first_mask;
    stage2_held_valid <= stage1_held_valid;
    stage2_held_before <= held_before;
    stage2_held_in_read <= held_in_read;
    stage2_held_position <= stage1_held_position;
  end

endmodule

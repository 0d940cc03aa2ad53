module bank_descriptor_commit
  import limoges_pkg::*;
  import bank_common_pkg::*;
(
  input  logic [TIME_W-1:0]                            time_now,
  input  logic                                         time_known,

  // insert commit
  input  logic                                         commit,
  input  logic [INDEX_W-1:0]                           commit_index,
  input  logic                                         commit_split,
  input  logic                                         extract_here,
  input  descriptor_t                                  descriptor_lower,
  input  descriptor_t                                  descriptor_upper,

  // background operations
  input  descriptor_t                                  engine_descriptor,
  input  logic                                         insert_arrives,
  input  logic [ENTRIES_PER_SUBLIST-1:0]               work_valid,
  input  logic                                         merge_commit,
  input  logic                                         reclaim_commit,
  input  logic                                         write_commit,
  input  logic                                         scrub,
  input  logic [INDEX_W-1:0]                           operation_index,
  input  logic [SUBLIST_ADDR_W-1:0]                    first_address,
  input  logic [ENTRIES_PER_SUBLIST-1:0]               first_mask,
  input  logic [RANK_W-1:0]                            first_rank,
  input  logic [TIME_W-1:0]                            first_eligibility,
  input  logic [SUBLIST_ADDR_W-1:0]                    second_address,
  input  logic [ENTRIES_PER_SUBLIST-1:0]               second_mask,
  input  logic [RANK_W-1:0]                            second_rank,
  input  logic [TIME_W-1:0]                            second_eligibility,

  // extracts
  input  logic                                         extract_now,
  input  logic [SUBLISTS-1:0]                          outcome_match,
  input  logic [POSITION_W-1:0]                        record_position,
  input  logic [RANK_W-1:0]                            record_rest_rank,
  input  logic [TIME_W-1:0]                            record_rest_eligibility,
  input  logic                                         deferred_valid,
  input  logic [RANK_W-1:0]                            deferred_rank,
  input  logic [TIME_W-1:0]                            deferred_eligibility,

  output logic [SUBLISTS-1:0]                          take_left,
  output logic [SUBLISTS-1:0]                          take_right,
  output logic [SUBLISTS-1:0]                          take_primary,
  output logic [SUBLISTS-1:0]                          take_upper,
  output logic [SUBLISTS-1:0]                          tags_primary,
  output logic [SUBLISTS-1:0][ENTRIES_PER_SUBLIST-1:0] clear,
  output descriptor_t                                  primary,
  output descriptor_t                                  upper,
  output logic [SUBLIST_ADDR_W-1:0]                    tail_address,
  output logic                                         defer
);

  always_comb begin
    logic primary_busy;
    logic extract_by_engine;
    logic [SUBLISTS-1:0] insert_target;
    logic [SUBLISTS-1:0] operation_target;
    logic [SUBLISTS-1:0] moved;
    insert_target = one_hot(commit_index);
    operation_target = one_hot(operation_index);
    take_left = '0;
    take_right = '0;
    take_primary = '0;
    take_upper = '0;
    tags_primary = '0;
    clear = '0;
    primary = '0;
    upper = descriptor_upper;
    tail_address = engine_descriptor.address;
    primary_busy = 1'b0;

    if (commit) begin
      primary_busy = 1'b1;
      primary = descriptor_lower;
      take_primary = insert_target;
      if (commit_split) begin
        for (int d = 1; d < SUBLISTS; d++) begin
          if (d == int'(commit_index) + 1) take_upper[d] = 1'b1;
          else if (d > int'(commit_index) + 1) take_left[d] = 1'b1;
        end
      end
    end else if (merge_commit) begin
      primary_busy = 1'b1;
      primary.used = 1'b1;
      primary.address = first_address;
      primary.mask = first_mask | second_mask;
      primary.min_rank = (first_mask != '0) ? first_rank : second_rank;
      primary.min_eligibility = eligibility_merge(first_eligibility, first_mask != '0,
                                                  second_eligibility, second_mask != '0, time_now, time_known);
      // the second sublist's minimum now waits for the first one's scrub visit
      if (time_known) primary.min_eligibility = raise_eligibility(primary.min_eligibility, time_now);
      tail_address = second_address;
      take_primary = operation_target;
      for (int d = 0; d < SUBLISTS; d++) begin
        if (d > int'(operation_index)) take_right[d] = 1'b1;
      end
    end else if (reclaim_commit) begin
      for (int d = 0; d < SUBLISTS; d++) begin
        if (d >= int'(operation_index)) take_right[d] = 1'b1;
      end
    end else if (write_commit) begin
      primary_busy = 1'b1;
      primary = engine_descriptor;
      if (scrub) begin
        primary.min_eligibility = raise_eligibility(engine_descriptor.min_eligibility, time_now);
      end else begin
        // a compaction keeps the minima, taken from a copy when an insert's word holds the engine descriptor
        primary.used = 1'b1;
        primary.address = first_address;
        primary.mask = work_valid;
        if (insert_arrives) begin
          primary.min_rank = first_rank;
          primary.min_eligibility = first_eligibility;
        end
      end
      take_primary = operation_target;
    end else if (deferred_valid) begin
      primary_busy = 1'b1;
      primary.min_rank = deferred_rank;
      primary.min_eligibility = deferred_eligibility;
      tags_primary = outcome_match;
    end

    // an extract clears its mask bit at once and writes rank and time on the primary bus when that bus is free
    extract_by_engine = commit && extract_here;
    defer = 1'b0;
    moved = outcome_match;
    if (commit && commit_split) begin
      for (int d = 1; d < SUBLISTS; d++) begin
        if (d > int'(commit_index) + 1) moved[d] = outcome_match[d-1];
        else if (d == int'(commit_index) + 1) moved[d] = 1'b0;
      end
    end
    if (extract_now && !extract_by_engine) begin
      for (int d = 0; d < SUBLISTS; d++) begin
        if (moved[d] && !(commit && insert_target[d])) begin
          clear[d] = ENTRIES_PER_SUBLIST'(1) << record_position;
        end
      end
      if (!primary_busy) begin
        primary.min_rank = record_rest_rank;
        primary.min_eligibility = record_rest_eligibility;
        tags_primary = outcome_match;
      end else begin
        defer = 1'b1;
      end
    end
  end

endmodule

module bank_maintenance
  import limoges_pkg::*;
  import bank_common_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,

  input  logic                                         time_known,

  // inserts and requests in flight
  input  logic                                         external_insert,
  input  logic                                         park_launch,
  input  logic                                         insert_busy,
  input  logic                                         insert_reading,
  input  logic                                         insert_holding,
  input  logic [SUBLIST_ADDR_W-1:0]                    insert_address,
  input  logic                                         insert_searching,
  input  logic                                         insert_target_valid,
  input  logic                                         insert_arrives,
  input  logic                                         insert_commit_next,
  input  logic                                         insert_commit,
  input  logic                                         insert_split,
  input  logic                                         insert_upper,
  input  logic [INDEX_W-1:0]                           insert_index,
  input  logic                                         last_insert_valid,
  input  logic [SUBLIST_ADDR_W-1:0]                    last_insert_address,
  input  logic                                         request_now,
  input  logic                                         stage1_valid,
  input  logic                                         outcome_valid,
  input  logic                                         extract_now,
  input  logic                                         upper_pending,
  input  logic [2:0]                                   free_slots,

  // sublists a layout change must avoid
  input  logic                                         record_valid,
  input  logic [SUBLIST_ADDR_W-1:0]                    record_address,
  input  logic                                         deferred_valid,
  input  logic [SUBLIST_ADDR_W-1:0]                    deferred_address,
  input  logic                                         stage1_held_valid,
  input  logic [SUBLIST_ADDR_W-1:0]                    stage1_held_address,
  input  logic                                         stage2_valid,
  input  logic [SUBLIST_ADDR_W-1:0]                    stage2_address,
  input  logic                                         read_valid,
  input  logic [SUBLIST_ADDR_W-1:0]                    read_address,
  input  logic                                         select_read,
  input  logic [SUBLIST_ADDR_W-1:0]                    select_address,

  // descriptor array and engine
  input  logic [SUBLISTS-1:0]                          used,
  input  logic [SUBLISTS-1:0]                          occupied,
  input  logic [SUBLISTS-1:0][SUBLIST_ADDR_W-1:0]      address,
  input  logic [SUBLISTS-1:0][ENTRIES_PER_SUBLIST-1:0] mask,
  input  descriptor_t                                  engine_descriptor,
  input  logic                                         step_done,
  input  logic                                         read_granted,

  output logic [INDEX_W-1:0]                           probe_index,
  output logic                                         read_request,
  output logic [SUBLIST_ADDR_W-1:0]                    read_request_address,
  output logic                                         scrub,
  output logic                                         compact_low,
  output logic                                         step_active,
  output logic                                         first_arrives,
  output logic                                         second_arrives,
  output logic [POSITION_W-1:0]                        first_last_slot,
  output logic                                         abandon,

  // commits
  output logic                                         merge_commit,
  output logic                                         reclaim_commit,
  output logic                                         write_commit,
  output logic                                         word_commit,
  output logic                                         remove,
  output logic [INDEX_W-1:0]                           remove_index,
  output logic [INDEX_W-1:0]                           operation_index,
  output logic [SUBLIST_ADDR_W-1:0]                    first_address,
  output logic [SUBLIST_ADDR_W-1:0]                    second_address,
  output logic [ENTRIES_PER_SUBLIST-1:0]               first_mask,
  output logic [RANK_W-1:0]                            first_rank,
  output logic [TIME_W-1:0]                            first_eligibility,
  output logic [ENTRIES_PER_SUBLIST-1:0]               second_mask,
  output logic [RANK_W-1:0]                            second_rank,
  output logic [TIME_W-1:0]                            second_eligibility
);

  localparam int SCRUB_GAP = 32;
  // a layout change that waits this long in its commit, which only a held candidate can make it do, gives up
  localparam logic [5:0] COMMIT_WAIT_LIMIT = 6'd63;

  typedef enum logic [2:0] {
    IDLE, READ_FIRST, WAIT_FIRST, STEP, READ_SECOND, WAIT_SECOND, COMMIT
  } state_t;

  localparam logic [2:0] RECLAIM      = 3'd0;
  localparam logic [2:0] SCRUB        = 3'd1;
  localparam logic [2:0] COMPACT_LOW  = 3'd2;
  localparam logic [2:0] COMPACT_HIGH = 3'd3;
  localparam logic [2:0] MERGE        = 3'd4;

  state_t     state;
  logic [2:0] operation;
  logic       dirty;
  logic       commit;
  logic       second_read;

  assign second_read = state == READ_SECOND || state == WAIT_SECOND;

  logic                      insert_pending;
  logic                      reclaim_found;
  logic [INDEX_W-1:0]        reclaim_index;
  logic                      few_free;
  logic                      scan_rest;
  logic [INDEX_W-1:0]        scan_index;
  logic [SUBLIST_ADDR_W-1:0] scrub_address;
  logic [SUBLIST_ADDR_W-1:0] scrub_next;
  logic                      scrub_found;
  logic [INDEX_W-1:0]        scrub_position;
  logic [5:0]                scrub_wait;
  logic [5:0]                commit_wait;

  assign insert_pending = external_insert || park_launch || insert_busy;

  // the engine shows the descriptor that the operation works on
  always_comb begin
    if (state == IDLE) probe_index = scan_index;
    else if (second_read) probe_index = operation_index + INDEX_W'(1);
    else probe_index = operation_index;
  end

  // used descriptors are contiguous from position 0, so one bit tells the free-sublist count
  assign few_free = used[SUBLISTS - 1 - MERGE_FREE];

  // the scrub takes the sublist addresses in turn, because splits, merges and reclaims move descriptors but not addresses
  assign scrub_next = (int'(scrub_address) == SUBLISTS - 1) ? '0 : scrub_address + SUBLIST_ADDR_W'(1);

  always_comb begin
    scrub_found = 1'b0;
    scrub_position = '0;
    for (int d = 0; d < SUBLISTS; d++) begin
      if (occupied[d] && address[d] == scrub_address) begin
        scrub_found = 1'b1;
        scrub_position = scrub_position | INDEX_W'(d);
      end
    end
  end

  always_comb begin
    reclaim_found = 1'b0;
    reclaim_index = '0;
    for (int d = SUBLISTS - 1; d >= 0; d--) begin
      if (used[d] && mask[d] == '0) begin
        reclaim_found = 1'b1;
        reclaim_index = INDEX_W'(d);
      end
    end
  end

  function automatic logic address_protected(input logic [SUBLIST_ADDR_W-1:0] sublist);
    logic result;
    result = 1'b0;
    if (record_valid && record_address == sublist) result = 1'b1;
    if (deferred_valid && deferred_address == sublist) result = 1'b1;
    if (stage2_valid && stage2_address == sublist) result = 1'b1;
    if (read_valid && read_address == sublist) result = 1'b1;
    if (select_read && select_address == sublist) result = 1'b1;
    if (stage1_held_valid && stage1_held_address == sublist) result = 1'b1;
    return result;
  endfunction

  // the merge scan reads one descriptor a cycle through the engine and keeps the previous one
  logic                           previous_valid;
  logic                           previous_used;
  logic [SUBLIST_ADDR_W-1:0]      previous_address;
  logic [ENTRIES_PER_SUBLIST-1:0] previous_mask;
  logic [4:0]                     previous_count;
  logic                           mergeable;

  always_comb begin
    previous_count = count_ones(previous_mask);
    mergeable = previous_valid && previous_used && engine_descriptor.used
                && ({1'b0, previous_count} + {1'b0, count_ones(engine_descriptor.mask)}) <= 6'd16;
  end

  // the scrub pushes its word into the write buffer as the word arrives, so it reads only in a cycle after which no
  // insert completes, no upper half is pushed and the buffer keeps three slots free
  logic scrub_slot;
  logic scrub_replaced;
  logic scrub_push;

  assign scrub_slot = !insert_commit_next && !(insert_commit && insert_upper)
                      && free_slots >= ((insert_commit || upper_pending) ? 3'd4 : 3'd3);
  assign scrub_replaced = last_insert_valid && last_insert_address == first_address;
  assign scrub_push = state == WAIT_FIRST && operation == SCRUB && !scrub_replaced;

  // a split moves the descriptors above it one place up, also the one that the scrub is writing
  function automatic logic [INDEX_W-1:0] follow(input logic [INDEX_W-1:0] index);
    if (insert_commit && insert_split && index > insert_index) return index + INDEX_W'(1);
    return index;
  endfunction

  // a compaction moves entries only inside its word, so it can write what it has done while an insert is still
  // searching, and it keeps that progress when the insert then takes the engine
  logic compaction;
  logic insert_here;

  logic insert_in_pair;
  logic engine_lost;

  assign compaction = operation == COMPACT_LOW || operation == COMPACT_HIGH;
  assign insert_here = insert_holding && insert_address == first_address;
  assign insert_in_pair = insert_here || (insert_holding && insert_address == second_address);
  // in the word stages no commit can happen, so these match abandon there without waiting for the commit decision
  assign engine_lost = compaction ? (dirty || insert_arrives || insert_here || insert_pending)
                                  : (dirty || insert_arrives || insert_in_pair);

  always_comb begin
    logic quiet;
    logic steady;
    logic reclaim_quiet;
    logic merge_quiet;
    logic blocked;
    quiet = !insert_pending && !outcome_valid && !deferred_valid && !upper_pending && free_slots >= 3'd3;
    steady = !outcome_valid && !deferred_valid && !upper_pending && free_slots >= 3'd3 && !insert_commit
             && !insert_arrives && !insert_reading && !insert_here;
    // a reclaim needs no engine, so it also takes place between inserts, whose descriptor positions follow it
    reclaim_quiet = !outcome_valid && !deferred_valid && !upper_pending && !insert_commit && !insert_arrives
                    && !insert_searching && !insert_target_valid && !park_launch
                    && !(insert_holding && insert_address == engine_descriptor.address);
    // a merge keeps its first descriptor in registers, so it can write until an insert's word replaces its own in
    // the engine, and the searches follow its removal like a reclaim's
    merge_quiet = !outcome_valid && !deferred_valid && !upper_pending && free_slots >= 3'd3 && !insert_commit
                  && !insert_searching && !insert_target_valid && !park_launch && !insert_in_pair;
    if (operation == RECLAIM) begin
      blocked = address_protected(engine_descriptor.address) || !engine_descriptor.used
                || engine_descriptor.mask != '0;
    end else begin
      blocked = address_protected(first_address) || (operation == MERGE && address_protected(second_address));
    end
    commit = 1'b0;
    if (operation == SCRUB) begin
      // the descriptor follows in the first cycle in which the primary bus is free
      commit = state == COMMIT && !insert_arrives && !insert_commit && !extract_now && !deferred_valid;
    end else if (state == COMMIT && !dirty) begin
      // a layout change waits while a request is in its search stages, except a reclaim, whose removal the
      // request search follows
      if (operation == RECLAIM) commit = reclaim_quiet && !blocked;
      else if (operation == MERGE) commit = merge_quiet && !request_now && !stage1_valid && !blocked;
      else commit = (compaction ? steady : quiet) && !request_now && !stage1_valid && !blocked;
    end
    // a scrub changes no layout, so inserts and extracts do not stop it, but it gives way before its read to a reclaim or
    // merge scan that finds no insert in flight
    if (operation == SCRUB) begin
      abandon = state == READ_FIRST && !insert_pending && (reclaim_found || (few_free && !scan_rest));
    end else if (operation == RECLAIM) begin
      // a reclaim waits for its edge in every cycle, since between inserts only one edge in four is open to it
      abandon = state == COMMIT && !commit
                && ((!insert_arrives && (!engine_descriptor.used || engine_descriptor.mask != '0))
                    || commit_wait == COMMIT_WAIT_LIMIT);
    end else if (compaction) begin
      abandon = dirty || insert_arrives || insert_here
                || (insert_pending && (state == READ_FIRST || state == WAIT_FIRST))
                || (state == COMMIT && commit_wait == COMMIT_WAIT_LIMIT);
    end else begin
      abandon = dirty || (insert_arrives && !commit) || insert_in_pair
                || (state == COMMIT && commit_wait == COMMIT_WAIT_LIMIT);
    end
  end

  always_comb begin
    read_request = 1'b0;
    read_request_address = first_address;
    if (operation == SCRUB) begin
      read_request = state == READ_FIRST && scrub_slot && !abandon;
    end else if (!insert_pending || operation == MERGE) begin
      if (state == READ_FIRST) begin
        read_request = 1'b1;
      end else if (state == READ_SECOND) begin
        read_request = 1'b1;
        read_request_address = second_address;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      operation <= RECLAIM;
      operation_index <= '0;
      first_address <= '0;
      second_address <= '0;
      first_last_slot <= '0;
      dirty <= 1'b0;
      scan_index <= '0;
      scrub_address <= '0;
      scrub_wait <= '0;
    end else begin
      if (scrub_wait != '0) scrub_wait <= scrub_wait - 6'd1;
      if ((operation == SCRUB || operation == RECLAIM) && state != IDLE) operation_index <= follow(operation_index);
      if (state != IDLE && extract_now && (record_address == first_address || record_address == second_address)) begin
        dirty <= 1'b1;
      end
      case (state)
        IDLE: begin
          dirty <= 1'b0;
          if (reclaim_found && !insert_commit && !park_launch) begin
            operation <= RECLAIM;
            operation_index <= reclaim_index;
            state <= COMMIT;
          end else if (!insert_pending && few_free && !scan_rest) begin
            if (mergeable && !address_protected(previous_address)
                         && !address_protected(engine_descriptor.address)) begin
              operation_index <= scan_index - INDEX_W'(1);
              scan_index <= scan_index - INDEX_W'(1);
              first_address <= previous_address;
              second_address <= engine_descriptor.address;
              first_last_slot <= last_set(previous_mask)[POSITION_W-1:0];
              // a merge needs the first word packed low and the second packed high
              if (last_set(previous_mask)[POSITION_W-1:0] < first_set(engine_descriptor.mask)[POSITION_W-1:0]
                  || previous_mask == '0 || engine_descriptor.mask == '0) begin
                operation <= MERGE;
              end else if (previous_mask != ENTRIES_PER_SUBLIST'((32'd1 << previous_count) - 32'd1)) begin
                operation <= COMPACT_LOW;
              end else begin
                operation <= COMPACT_HIGH;
                operation_index <= scan_index;
                first_address <= engine_descriptor.address;
              end
              state <= READ_FIRST;
            end else begin
              scan_index <= (int'(scan_index) == SUBLISTS - 1) ? '0 : scan_index + INDEX_W'(1);
            end
          end else if (time_known && scrub_wait == '0 && scrub_found) begin
            // the scrub also runs while inserts are in flight
            operation <= SCRUB;
            operation_index <= follow(scrub_position);
            first_address <= scrub_address;
            state <= READ_FIRST;
          end else if (scrub_wait == '0) begin
            scrub_address <= scrub_next;
          end
        end
        READ_FIRST: begin
          if (abandon) state <= IDLE;
          else if (read_granted) state <= WAIT_FIRST;
        end
        WAIT_FIRST: begin
          if (operation == SCRUB) begin
            // an insert that rewrote the sublist as it was read has raised the word and the descriptor itself
            if (scrub_replaced) begin
              state <= IDLE;
              scrub_address <= scrub_next;
              scrub_wait <= 6'(SCRUB_GAP - 1);
            end else begin
              state <= COMMIT;
            end
          end else if (abandon) state <= IDLE;
          else if (operation == MERGE) state <= READ_SECOND;
          else state <= STEP;
        end
        STEP: begin
          if (abandon) state <= IDLE;
          else if (step_done || insert_pending) state <= COMMIT;
        end
        READ_SECOND: begin
          if (abandon) state <= IDLE;
          else if (read_granted) state <= WAIT_SECOND;
        end
        WAIT_SECOND: begin
          if (abandon) state <= IDLE;
          else state <= COMMIT;
        end
        COMMIT: begin
          if (commit) begin
            state <= IDLE;
            if (operation == SCRUB) begin
              scrub_address <= scrub_next;
              scrub_wait <= 6'(SCRUB_GAP - 1);
            end
          end else if (abandon) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // The scan passes a pair that a held candidate protects, so a request that takes long to come
  // cannot hold the scrub behind a waiting merge.
  always_ff @(posedge clk) begin
    if (!rst_n || state != COMMIT) begin
      commit_wait <= '0;
    end else if (commit_wait != COMMIT_WAIT_LIMIT) begin
      commit_wait <= commit_wait + 6'd1;
    end
  end

  // A merge scan that ends without a merge gives the scrub one turn, so that a bank held busy still
  // scrubs. The turn lasts until the scrub has passed free addresses and visited the next sublist,
  // since the scrub gives way to the scan before its read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
      scan_rest <= 1'b0;
    end else begin
      previous_valid <= state == IDLE && !insert_pending && !reclaim_found && few_free && !scan_rest
                        && !mergeable && int'(scan_index) != SUBLISTS - 1;
      if (state == IDLE && !insert_pending && !reclaim_found && !(scan_rest && time_known && scrub_wait == '0)) begin
        scan_rest <= few_free && !scan_rest && int'(scan_index) == SUBLISTS - 1;
      end
    end
  end

  always_ff @(posedge clk) begin
    previous_used <= engine_descriptor.used;
    previous_address <= engine_descriptor.address;
    previous_mask <= engine_descriptor.mask;
  end

  // merge descriptors
  always_ff @(posedge clk) begin
    if (state == WAIT_FIRST) begin
      first_mask <= engine_descriptor.mask;
      first_rank <= engine_descriptor.min_rank;
      first_eligibility <= engine_descriptor.min_eligibility;
    end
    if (state == WAIT_SECOND) begin
      second_mask <= engine_descriptor.mask;
      second_rank <= engine_descriptor.min_rank;
      second_eligibility <= engine_descriptor.min_eligibility;
    end
  end

  // controls of the engine
  assign scrub = operation == SCRUB;
  assign compact_low = operation == COMPACT_LOW;
  assign step_active = state == STEP;
  assign first_arrives = state == WAIT_FIRST && operation != SCRUB && !engine_lost;
  assign second_arrives = state == WAIT_SECOND && !engine_lost;

  assign merge_commit = commit && operation == MERGE;
  assign remove = commit && (operation == MERGE || operation == RECLAIM);
  assign remove_index = (operation == MERGE) ? operation_index + INDEX_W'(1) : operation_index;
  assign reclaim_commit = commit && operation == RECLAIM;
  assign write_commit = commit && operation != RECLAIM && operation != MERGE;
  assign word_commit = (commit && operation != RECLAIM && operation != SCRUB) || scrub_push;

endmodule

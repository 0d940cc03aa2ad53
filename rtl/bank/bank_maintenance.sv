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
  input  logic                                         insert_holding,
  input  logic [SUBLIST_ADDR_W-1:0]                    insert_address,
  input  logic                                         insert_searching,
  input  logic                                         insert_target_valid,
  input  logic [SUBLISTS-1:0]                          insert_target_options,
  input  logic                                         insert_arrives,
  input  logic                                         insert_commit_next,
  input  logic                                         insert_commit,
  input  logic                                         insert_split,
  input  logic                                         insert_lower_moves,
  input  logic [INDEX_W-1:0]                           insert_index,
  input  logic                                         last_insert_valid,
  input  logic [SUBLIST_ADDR_W-1:0]                    last_insert_address,
  input  logic                                         request_now,
  input  logic                                         stage1_valid,
  input  logic                                         outcome_valid,
  input  logic                                         extract_now,
  input  logic [2:0]                                   free_slots,

  // sublists a layout change must avoid
  input  logic                                         record_valid,
  input  logic [SUBLIST_ADDR_W-1:0]                    record_address,
  input  logic [POSITION_W-1:0]                        record_position,
  input  logic [RANK_W-1:0]                            record_rest_rank,
  input  logic [TIME_W-1:0]                            record_rest_eligibility,
  input  logic                                         deferred_valid,
  input  logic [SUBLIST_ADDR_W-1:0]                    deferred_address,
  input  logic [RANK_W-1:0]                            deferred_rank,
  input  logic [TIME_W-1:0]                            deferred_eligibility,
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
  input  logic                                         read_granted,
  input  logic                                         hold_free,
  input  logic                                         hold_lost,

  output logic [INDEX_W-1:0]                           probe_index,
  output logic                                         read_request,
  output logic [SUBLIST_ADDR_W-1:0]                    read_request_address,
  output logic                                         scrub,

  // the operation's word in the write buffer
  output logic                                         hold_push,
  output logic [ENTRIES_PER_SUBLIST-1:0]               hold_entry_load,
  output logic                                         step_active,
  output logic                                         step_write,
  output logic                                         compact_low,
  output logic [4:0]                                   step_hole,
  output logic [ENTRIES_PER_SUBLIST-1:0]               work_valid,
  output logic                                         hold_release,
  output logic                                         hold_drop,

  // commits
  output logic                                         merge_commit,
  output logic                                         reclaim_commit,
  output logic                                         write_commit,
  output logic                                         scrub_push,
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
  // While inserts keep the merge scan's operations waiting for their cycles, the scrub spaces its visits further,
  // which still visits every sublist far within the time bound.
  localparam int SCRUB_GAP_BUSY = 256;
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
  logic [INDEX_W-1:0]        scan_index;
  logic [SUBLIST_ADDR_W-1:0] scrub_address;
  logic [SUBLIST_ADDR_W-1:0] scrub_next;
  logic                      scrub_found;
  logic [INDEX_W-1:0]        scrub_position;
  logic [7:0]                scrub_wait;
  logic [7:0]                scrub_gap;
  logic [5:0]                commit_wait;
  logic                      abandon;
  logic [POSITION_W-1:0]     first_last_slot;
  logic                      scrub_first;
  logic                      scan_now;
  logic                      scan_hold;
  logic                      deferred_last;

  assign insert_pending = external_insert || park_launch || insert_busy;

  // A due scrub examination goes ahead of the scan, so a visit waits for one operation at most. The scan waits out
  // the cycles in which an insert's word takes the engine descriptor or an insert completes, and keeps its place
  // and its last descriptor meanwhile, since a scan that restarted there would meet the same cycles of every later
  // insert.
  assign scrub_first = time_known && scrub_wait == '0;
  assign scrub_gap = (insert_pending && few_free) ? 8'(SCRUB_GAP_BUSY - 1) : 8'(SCRUB_GAP - 1);
  assign scan_hold = !reclaim_found && !scrub_first && (insert_arrives || insert_commit);
  assign scan_now = !reclaim_found && !scrub_first && !insert_arrives && !insert_commit;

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

  // moves of a low compaction of the first word and of a high compaction of the second
  logic       high_first;

  always_comb begin
    logic [4:0] first_last;
    logic [4:0] second_first;
    logic [4:0] second_count;
    logic [4:0] low_moves;
    logic [4:0] high_moves;
    logic       low_enough;
    logic       high_enough;
    first_last = {1'b0, last_set(previous_mask)[POSITION_W-1:0]};
    second_first = {1'b0, first_set(engine_descriptor.mask)[POSITION_W-1:0]};
    second_count = count_ones(engine_descriptor.mask);
    low_moves = first_last + 5'd1 - count_ones(previous_mask);
    high_moves = 5'd16 - second_first - second_count;
    low_enough = second_first >= count_ones(previous_mask);
    high_enough = first_last + second_count < 5'd16;
    high_first = high_moves != '0 && high_enough && (!low_enough || high_moves < low_moves);
  end

  always_comb begin
    previous_count = count_ones(previous_mask);
    mergeable = previous_valid && previous_used && engine_descriptor.used
                && ({1'b0, previous_count} + {1'b0, count_ones(engine_descriptor.mask)}) <= 6'd16;
  end

  // the scrub pushes its word into the write buffer as the word arrives, so it reads only in a cycle after which no
  // insert completes and the buffer keeps three slots free
  logic scrub_slot;
  logic scrub_replaced;

  assign scrub_slot = !insert_commit_next && free_slots >= (insert_commit ? 3'd4 : 3'd3);
  assign scrub_replaced = last_insert_valid && last_insert_address == first_address;

  // A split moves the descriptors above it one place up, also the one that an operation is writing. When the lower
  // half moves to the free sublist, the split sublist itself moves up with its upper half.
  function automatic logic [INDEX_W-1:0] follow(input logic [INDEX_W-1:0] index);
    if (insert_commit && insert_split && (index > insert_index || (insert_lower_moves && index == insert_index))) begin
      return index + INDEX_W'(1);
    end
    return index;
  endfunction

  // a compaction moves entries only inside its word, so it can write while an insert is still searching
  logic compaction;
  logic insert_here;
  logic insert_in_pair;

  assign compaction = operation == COMPACT_LOW || operation == COMPACT_HIGH;
  assign insert_here = insert_holding && insert_address == first_address;
  assign insert_in_pair = insert_here || (insert_holding && insert_address == second_address);

  // An insert in its second search stage reads its target at once. The operation's write avoids every position
  // that stage can still choose, since the chosen address comes too late in the cycle to compare.
  logic insert_may_read_first;
  logic insert_may_read_second;

  assign insert_may_read_first = (insert_target_options & one_hot(operation_index)) != '0;
  assign insert_may_read_second = (insert_target_options & one_hot(operation_index + INDEX_W'(1))) != '0;

  // a merge or compaction reads only in a cycle after which no insert completes, since its word goes into the write
  // buffer as it arrives
  logic operation_slot;
  logic holding;

  assign operation_slot = !insert_commit_next;
  assign holding = (operation == MERGE || compaction)
                   && (state == STEP || state == READ_SECOND || state == WAIT_SECOND || state == COMMIT);

  always_comb begin
    logic steady;
    logic reclaim_quiet;
    logic merge_quiet;
    logic blocked;
    // the copy of the minima that a compaction writes in a cycle with an insert's word misses a deferred write of
    // the edge before
    steady = !outcome_valid && !deferred_valid && free_slots >= 3'd3 && !insert_commit
             && !insert_may_read_first && !insert_here && !(insert_arrives && deferred_last);
    // a reclaim needs no engine, so it also takes place between inserts, whose descriptor positions follow it
    reclaim_quiet = !outcome_valid && !deferred_valid && !insert_commit && !insert_arrives
                    && !insert_searching && !insert_target_valid && !park_launch
                    && !(insert_holding && insert_address == engine_descriptor.address);
    // an insert search follows a merge's removal, also into the merged sublist, but an insert that reads either
    // sublist in the cycle of the write would get its old word
    merge_quiet = !outcome_valid && !deferred_valid && free_slots >= 3'd3 && !insert_commit
                  && !park_launch && !insert_in_pair && !insert_may_read_first && !insert_may_read_second;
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
      else commit = steady && !request_now && !stage1_valid && !blocked;
    end
    // a scrub changes no layout, so inserts and extracts do not stop it, but it gives way before its read to a reclaim or
    // merge scan that finds no insert in flight
    if (operation == SCRUB) begin
      abandon = state == READ_FIRST && !insert_pending && reclaim_found;
    end else if (operation == RECLAIM) begin
      // a reclaim waits for its edge in every cycle, since between inserts only one edge in four is open to it
      abandon = state == COMMIT && !commit
                && ((!insert_arrives && (!engine_descriptor.used || engine_descriptor.mask != '0))
                    || commit_wait == COMMIT_WAIT_LIMIT);
    end else if (compaction) begin
      abandon = dirty || insert_here || hold_lost || (state == COMMIT && commit_wait == COMMIT_WAIT_LIMIT);
    end else begin
      abandon = dirty || insert_in_pair || hold_lost || (state == COMMIT && commit_wait == COMMIT_WAIT_LIMIT);
    end
  end

  always_comb begin
    read_request = 1'b0;
    read_request_address = first_address;
    if (operation == SCRUB) begin
      read_request = state == READ_FIRST && scrub_slot && !abandon;
    end else if (state == READ_FIRST) begin
      read_request = operation_slot && hold_free && free_slots >= 3'd2;
    end else if (state == READ_SECOND) begin
      read_request = operation_slot;
      read_request_address = second_address;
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
      if (scrub_wait != '0) scrub_wait <= scrub_wait - 8'd1;
      if (state != IDLE) operation_index <= follow(operation_index);
      // a compaction has moved the entries that an extract names by position, but a merge keeps them in place
      if (compaction && state != IDLE && state != READ_FIRST && extract_now && record_address == first_address) begin
        dirty <= 1'b1;
      end
      case (state)
        IDLE: begin
          dirty <= 1'b0;
          if (reclaim_found && !insert_commit && !park_launch) begin
            operation <= RECLAIM;
            operation_index <= reclaim_index;
            state <= COMMIT;
          end else if (scan_now) begin
            if (mergeable && !address_protected(previous_address) && !address_protected(engine_descriptor.address)
                && !(insert_holding && (insert_address == previous_address
                                        || insert_address == engine_descriptor.address))) begin
              operation_index <= scan_index - INDEX_W'(1);
              scan_index <= scan_index - INDEX_W'(1);
              first_address <= previous_address;
              second_address <= engine_descriptor.address;
              first_last_slot <= last_set(previous_mask)[POSITION_W-1:0];
              // a merge needs the first word's entries below the second's, and the compaction that needs fewer
              // moves goes first when either alone would do
              if (last_set(previous_mask)[POSITION_W-1:0] < first_set(engine_descriptor.mask)[POSITION_W-1:0]
                  || previous_mask == '0 || engine_descriptor.mask == '0) begin
                operation <= MERGE;
              end else if (previous_mask != ENTRIES_PER_SUBLIST'((32'd1 << previous_count) - 32'd1)
                           && !high_first) begin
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
              scrub_wait <= scrub_gap;
            end else begin
              state <= COMMIT;
            end
          end else if (abandon) state <= IDLE;
          else if (operation == MERGE) state <= READ_SECOND;
          else state <= STEP;
        end
        STEP: begin
          if (abandon) state <= IDLE;
          else if (step_done) state <= COMMIT;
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
              scrub_wait <= scrub_gap;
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
    end else begin
      // an insert that completes while the scan waits changes the kept descriptor, or moves the pair apart
      if (state == IDLE && scan_hold) begin
        previous_valid <= previous_valid
                          && !(insert_commit && (insert_index == scan_index - INDEX_W'(1)
                                                 || (insert_split && insert_index < scan_index)));
      end else begin
        previous_valid <= state == IDLE && scan_now && !mergeable && int'(scan_index) != SUBLISTS - 1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!scan_hold) begin
      previous_used <= engine_descriptor.used;
      previous_address <= engine_descriptor.address;
      previous_mask <= engine_descriptor.mask;
    end
  end

  // merge descriptors, which take the extracts from either sublist after they are read
  logic extract_first;
  logic extract_second;

  always_ff @(posedge clk) begin
    deferred_last <= deferred_valid;
  end

  assign extract_first = operation == MERGE && extract_now && record_address == first_address
                         && (state == WAIT_FIRST || state == READ_SECOND || state == WAIT_SECOND || state == COMMIT);
  assign extract_second = operation == MERGE && extract_now && record_address == second_address
                          && (state == WAIT_SECOND || state == COMMIT);

  always_ff @(posedge clk) begin
    if (state == WAIT_FIRST) begin
      first_mask <= engine_descriptor.mask;
      first_rank <= engine_descriptor.min_rank;
      first_eligibility <= engine_descriptor.min_eligibility;
    end
    // a compaction's copy follows the descriptor, which only a deferred extract changes meanwhile
    if (compaction && (state == STEP || state == COMMIT) && !insert_arrives) begin
      first_rank <= engine_descriptor.min_rank;
      first_eligibility <= engine_descriptor.min_eligibility;
    end
    // an extract's minima that wait for the descriptor bus are taken as the descriptor's own
    if (operation == MERGE && deferred_valid && deferred_address == first_address
        && (state == WAIT_FIRST || state == READ_SECOND || state == WAIT_SECOND || state == COMMIT)) begin
      first_rank <= deferred_rank;
      first_eligibility <= deferred_eligibility;
    end
    if (extract_first) begin
      first_mask <= ((state == WAIT_FIRST) ? engine_descriptor.mask : first_mask)
                    & ~(ENTRIES_PER_SUBLIST'(1) << record_position);
      first_rank <= record_rest_rank;
      first_eligibility <= record_rest_eligibility;
    end
    if (state == WAIT_SECOND) begin
      second_mask <= engine_descriptor.mask;
      second_rank <= engine_descriptor.min_rank;
      second_eligibility <= engine_descriptor.min_eligibility;
    end
    if (operation == MERGE && deferred_valid && deferred_address == second_address
        && (state == WAIT_SECOND || state == COMMIT)) begin
      second_rank <= deferred_rank;
      second_eligibility <= deferred_eligibility;
    end
    if (extract_second) begin
      second_mask <= ((state == WAIT_SECOND) ? engine_descriptor.mask : second_mask)
                     & ~(ENTRIES_PER_SUBLIST'(1) << record_position);
      second_rank <= record_rest_rank;
      second_eligibility <= record_rest_eligibility;
    end
  end

  // compaction step, which closes the lowest hole for a low compaction and the highest for a high one
  logic       step_done;
  logic [ENTRIES_PER_SUBLIST-1:0] step_range;

  always_comb begin
    logic above;
    logic below;
    logic [ENTRIES_PER_SUBLIST-1:0] gap_low;
    logic [ENTRIES_PER_SUBLIST-1:0] gap_high;
    above = 1'b0;
    below = 1'b0;
    for (int j = ENTRIES_PER_SUBLIST - 1; j >= 0; j--) begin
      gap_low[j] = !work_valid[j] && above;
      above = above || work_valid[j];
    end
    for (int j = 0; j < ENTRIES_PER_SUBLIST; j++) begin
      gap_high[j] = !work_valid[j] && below;
      below = below || work_valid[j];
    end
    step_hole = '0;
    if (operation == COMPACT_LOW) begin
      step_done = gap_low == '0;
      for (int j = ENTRIES_PER_SUBLIST - 1; j >= 0; j--) begin
        if (gap_low[j]) step_hole = 5'(j);
      end
    end else begin
      step_done = gap_high == '0;
      for (int j = 0; j < ENTRIES_PER_SUBLIST; j++) begin
        if (gap_high[j]) step_hole = 5'(j);
      end
    end
    for (int j = 0; j < ENTRIES_PER_SUBLIST; j++) begin
      step_range[j] = (operation == COMPACT_LOW) ? 5'(j) >= step_hole : 5'(j) <= step_hole;
    end
  end

  // the step shifts the held word through the engine's network, which an insert uses at its completion
  assign step_active = state == STEP && !insert_commit;
  assign step_write = step_active && !abandon && !step_done;
  assign compact_low = operation == COMPACT_LOW;

  logic [ENTRIES_PER_SUBLIST-1:0] step_valid;

  assign step_valid = (operation == COMPACT_LOW) ? work_valid >> 1 : work_valid << 1;

  always_ff @(posedge clk) begin
    if (hold_push) begin
      work_valid <= engine_descriptor.mask;
    end else if (step_write) begin
      work_valid <= (step_range & step_valid) | (~step_range & work_valid);
    end
  end

  // controls of the held word
  assign scrub = operation == SCRUB;
  assign hold_push = state == WAIT_FIRST && operation != SCRUB && !abandon;
  assign hold_release = commit && (operation == MERGE || compaction);
  assign hold_drop = holding && abandon && !commit && !hold_lost;
  assign scrub_push = state == WAIT_FIRST && operation == SCRUB && !scrub_replaced;

  always_comb begin
    hold_entry_load = '0;
    if (step_write) begin
      hold_entry_load = '1;
    end else if (state == WAIT_SECOND && !abandon) begin
      for (int j = 0; j < ENTRIES_PER_SUBLIST; j++) begin
        hold_entry_load[j] = POSITION_W'(j) > first_last_slot || first_mask == '0;
      end
    end
  end

  assign merge_commit = commit && operation == MERGE;
  assign remove = commit && (operation == MERGE || operation == RECLAIM);
  assign remove_index = (operation == MERGE) ? operation_index + INDEX_W'(1) : operation_index;
  assign reclaim_commit = commit && operation == RECLAIM;
  assign write_commit = commit && operation != RECLAIM && operation != MERGE;

endmodule

module bank_sublist_engine
  import limoges_pkg::*;
  import bank_common_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         scan_en,

  input  logic [TIME_W-1:0]                            time_now,
  input  logic                                         time_known,

  // insert between its read and its commit
  input  logic                                         insert_valid,
  input  logic                                         insert_read_done,
  input  logic                                         insert_complete,
  input  entry_t                                       insert_entry,
  input  logic [INDEX_W-1:0]                           insert_index,
  input  logic [SUBLIST_ADDR_W-1:0]                    insert_address,
  input  logic [TIME_W-1:0]                            insert_time,

  // word read and its eligibility
  input  logic                                         read_for_engine,
  input  word_t                                        read_word,
  input  logic [ENTRIES_PER_SUBLIST-1:0]               word_eligible,
  input  word_t                                        raised_word,
  input  logic [7:0]                                   pair_future_valid,
  input  logic [7:0][TIME_W-1:0]                       pair_future,

  // descriptor array
  input  logic [SUBLISTS-1:0]                          used,
  input  logic [SUBLISTS-1:0][SUBLIST_ADDR_W-1:0]      address,
  input  logic [SUBLISTS-1:0][ENTRIES_PER_SUBLIST-1:0] mask,
  input  logic [SUBLISTS-1:0][RANK_W-1:0]              min_rank,
  input  logic [SUBLISTS-1:0][TIME_W-1:0]              min_eligibility,

  // held candidate
  input  logic                                         record_valid,
  input  logic [SUBLIST_ADDR_W-1:0]                    record_address,
  input  logic [POSITION_W-1:0]                        record_position,
  input  logic [4:0]                                   record_rest_count,
  input  logic [RANK_W-1:0]                            record_rest_rank,
  input  logic [TIME_W-1:0]                            record_rest_eligibility,
  input  logic                                         extract_now,

  // background operation, whose compaction shifts its word held in the write buffer
  input  logic [INDEX_W-1:0]                           probe_index,
  input  logic                                         step_active,
  input  word_t                                        hold_word,
  input  logic [ENTRIES_PER_SUBLIST-1:0]               work_valid,
  input  logic                                         compact_low,
  input  logic [4:0]                                   step_hole,

  output logic                                         insert_arrives,
  output descriptor_t                                  engine_descriptor,

  // insert commit
  output move_t                                        move,
  output logic                                         no_free,
  output logic                                         extract_here,
  output logic [ENTRIES_PER_SUBLIST-1:0]               old_mask,
  output descriptor_t                                  descriptor_lower,
  output descriptor_t                                  descriptor_upper,
  output word_t                                        word_lower,
  output word_t                                        word_upper,
  output rest_t                                        rest_lower,
  output rest_t                                        rest_upper,
  output logic [SUBLIST_ADDR_W+POSITION_W-1:0]         record_place,
  output logic                                         record_here,
  output logic [4:0]                                   record_count,
  output logic [RANK_W-1:0]                            record_rank,
  output logic [TIME_W-1:0]                            record_eligibility
);

  logic word_arrives;
  assign word_arrives = insert_valid && insert_read_done && read_for_engine;
  assign insert_arrives = word_arrives;

  // engine descriptor, which an insert needs only in the cycle in which its word arrives
  logic [INDEX_W-1:0] engine_index;
  always_comb begin
    logic [SUBLISTS-1:0] selected;
    engine_index = word_arrives ? insert_index : probe_index;
    selected = one_hot(engine_index);
    engine_descriptor = '0;
    for (int d = 0; d < SUBLISTS; d++) begin
      if (selected[d]) begin
        engine_descriptor = engine_descriptor
                          | {used[d], address[d], mask[d], min_rank[d], min_eligibility[d]};
      end
    end
  end

  // first stage, the plan of the entry moves
  logic       target_last;
  logic       plan_split;
  logic [4:0] plan_low;
  logic [4:0] plan_high;
  logic       plan_up;
  logic [4:0] plan_bound;
  logic       plan_eligible;

  always_comb begin
    logic [ENTRIES_PER_SUBLIST-1:0] at_or_below;
    logic [POSITION_W:0] last_at_or_below;
    logic [4:0] slot;
    logic hole_above_found;
    logic [4:0] hole_above;
    logic [4:0] hole_below;
    for (int j = 0; j < ENTRIES_PER_SUBLIST; j++) begin
      at_or_below[j] = engine_descriptor.mask[j] && !rank_before(entry_rank(insert_entry), entry_rank(read_word[j]));
    end
    last_at_or_below = last_set(at_or_below);
    slot = last_at_or_below[POSITION_W] ? {1'b0, last_at_or_below[POSITION_W-1:0]} + 5'd1 : 5'd0;
    hole_above_found = 1'b0;
    hole_above = '0;
    hole_below = '0;
    for (int j = ENTRIES_PER_SUBLIST - 1; j >= 0; j--) begin
      if (!engine_descriptor.mask[j] && 5'(j) >= slot) begin
        hole_above_found = 1'b1;
        hole_above = 5'(j);
      end
    end
    for (int j = 0; j < ENTRIES_PER_SUBLIST; j++) begin
      if (!engine_descriptor.mask[j] && 5'(j) < slot) hole_below = 5'(j);
    end
    plan_split = engine_descriptor.mask == '1;
    target_last = (used & (one_hot(insert_index) << 1)) == '0;
    if (plan_split) begin
      plan_low = slot;
      plan_high = 5'd16;
      plan_up = 1'b1;
    end else if (hole_above_found) begin
      plan_low = slot;
      plan_high = hole_above;
      plan_up = 1'b1;
    end else begin
      plan_low = hole_below;
      plan_high = {1'b0, last_at_or_below[POSITION_W-1:0]};
      plan_up = 1'b0;
    end
    // rising ranks leave full sublists behind the tail instead of halves
    if (plan_split && target_last && slot == 5'd16) plan_bound = 5'd16;
    else if (slot <= 5'd8) plan_bound = 5'd9;
    else plan_bound = 5'd8;

    plan_eligible = time_known && time_eligible(entry_eligibility(insert_entry), insert_time);
  end

  // target descriptor, kept up to date with extracts
  descriptor_t target;
  descriptor_t target_next;
  logic        target_load;

  always_comb begin
    target_next = word_arrives ? engine_descriptor : target;
    target_load = word_arrives;
    if (insert_valid && !insert_complete && extract_now && record_address == insert_address) begin
      target_next.mask = target_next.mask & ~(ENTRIES_PER_SUBLIST'(1) << record_position);
      target_next.min_rank = record_rest_rank;
      target_next.min_eligibility = record_rest_eligibility;
      target_load = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (target_load) begin
      target <= target_next;
    end
  end

  logic                           move_split;
  logic [4:0]                     move_low;
  logic [4:0]                     move_high;
  logic                           move_up;
  logic [4:0]                     move_bound;
  logic [ENTRIES_PER_SUBLIST-1:0] move_word_eligible;
  logic                           move_new_eligible;
  logic [7:0]                     move_pair_future_valid;
  logic [7:0][TIME_W-1:0]         move_pair_future;
  logic [TIME_W-1:0]              move_time;

  logic plan_clk;

  clock_gate u_plan_gate (
    .clk        (clk),
    .enable     (word_arrives),
    .test_enable(scan_en),
    .gated_clk  (plan_clk)
  );

  always_ff @(posedge plan_clk) begin
    move_split <= plan_split;
    move_low <= plan_low;
    move_high <= plan_high;
    move_up <= plan_up;
    move_bound <= plan_bound;
    move_word_eligible <= word_eligible;
    move_new_eligible <= plan_eligible;
    move_pair_future_valid <= pair_future_valid;
    move_pair_future <= pair_future;
    move_time <= insert_time;
  end

  // the insert's target as its commit sees it
  logic [ENTRIES_PER_SUBLIST-1:0] current_mask;

  assign record_here = record_valid && record_address == insert_address && !move_bound[4];
  assign extract_here = extract_now && record_address == insert_address;
  assign no_free = move_split && used[SUBLISTS-1];

  always_comb begin
    current_mask = target.mask;
    if (extract_here) current_mask = current_mask & ~(ENTRIES_PER_SUBLIST'(1) << record_position);
  end

  // shift network, on the insert's word or the held word of a compaction
  word_t                          engine_word;
  word_t                          source_word;
  logic                           shift_up;
  logic [4:0]                     shift_low;
  logic [4:0]                     shift_high;
  logic                           shift_new_valid;
  logic [ENTRIES_PER_SUBLIST-1:0] shift_valid;
  extended_word_t                 shifted_word;
  logic [ENTRIES_PER_SUBLIST:0]   shifted_valid;

  always_comb begin
    source_word = step_active ? hold_word : engine_word;
    if (step_active) begin
      shift_valid = work_valid;
      shift_new_valid = 1'b0;
      shift_up = !compact_low;
      shift_low = compact_low ? step_hole : 5'd0;
      shift_high = compact_low ? 5'd15 : step_hole;
    end else begin
      shift_valid = current_mask;
      shift_new_valid = 1'b1;
      shift_up = move_up;
      shift_low = move_low;
      shift_high = move_high;
    end
    for (int j = 0; j <= ENTRIES_PER_SUBLIST; j++) begin
      entry_t own_entry;
      logic own_valid;
      entry_t previous_entry;
      logic previous_valid;
      entry_t next_entry;
      logic next_valid;
      own_entry = (j < ENTRIES_PER_SUBLIST) ? source_word[(j < ENTRIES_PER_SUBLIST) ? j : 0] : '0;
      own_valid = (j < ENTRIES_PER_SUBLIST) ? shift_valid[(j < ENTRIES_PER_SUBLIST) ? j : 0] : 1'b0;
      previous_entry = (j > 0) ? source_word[(j > 0) ? j - 1 : 0] : '0;
      previous_valid = (j > 0) ? shift_valid[(j > 0) ? j - 1 : 0] : 1'b0;
      next_entry = (j < ENTRIES_PER_SUBLIST - 1) ? source_word[(j < ENTRIES_PER_SUBLIST - 1) ? j + 1 : 0] : '0;
      next_valid = (j < ENTRIES_PER_SUBLIST - 1) ? shift_valid[(j < ENTRIES_PER_SUBLIST - 1) ? j + 1 : 0] : 1'b0;
      shifted_word[j] = own_entry;
      shifted_valid[j] = own_valid;
      if (shift_up) begin
        if (5'(j) == shift_low) begin
          shifted_word[j] = insert_entry;
          shifted_valid[j] = shift_new_valid;
        end else if (5'(j) > shift_low && 5'(j) <= shift_high) begin
          shifted_word[j] = previous_entry;
          shifted_valid[j] = previous_valid;
        end
      end else begin
        if (5'(j) == shift_high) begin
          shifted_word[j] = insert_entry;
          shifted_valid[j] = shift_new_valid;
        end else if (5'(j) >= shift_low && 5'(j) < shift_high) begin
          shifted_word[j] = next_entry;
          shifted_valid[j] = next_valid;
        end
      end
    end
  end

  // second stage, the commit of an insert
  always_comb begin
    logic [RANK_W-1:0] base_rank;
    logic [TIME_W-1:0] base_eligibility;
    logic base_occupied;
    logic bound_nine;
    logic tail_split;
    logic new_in_lower;
    rest_t lower;
    rest_t upper;
    logic [ENTRIES_PER_SUBLIST-1:0] lower_mask;
    logic [ENTRIES_PER_SUBLIST-1:0] upper_mask;
    logic [1:0] lower_eligible;
    logic [1:0] upper_eligible;
    logic [1:0] lower_quad_valid;
    logic [1:0][TIME_W-1:0] lower_quad;
    logic [1:0] upper_quad_valid;
    logic [1:0][TIME_W-1:0] upper_quad;
    logic lower_future_valid;
    logic upper_future_valid;
    logic [TIME_W-1:0] lower_future;
    logic [TIME_W-1:0] upper_future;
    rest_t record_rest;

    // the half that takes the new entry moves to the free sublist, the other one stays in its word
    move.address = insert_address;
    move.lower_address = (move_split && move_bound == 5'd9) ? address[SUBLISTS-1] : insert_address;
    move.upper_address = (move_split && move_bound == 5'd9) ? insert_address : address[SUBLISTS-1];
    move.split = move_split;
    move.low = move_low;
    move.high = move_high;
    move.up = move_up;
    move.new_slot = move_up ? move_low : move_high;
    move.bound = move_bound;
    move.entry = insert_entry;
    old_mask = current_mask;

    // ordinary insert
    if (extract_here) begin
      base_occupied = record_rest_count != 0;
      base_rank = record_rest_rank;
      base_eligibility = record_rest_eligibility;
    end else begin
      base_occupied = current_mask != '0;
      base_rank = target.min_rank;
      base_eligibility = target.min_eligibility;
    end
    descriptor_lower.used = 1'b1;
    descriptor_lower.address = move.lower_address;
    descriptor_lower.mask = shifted_valid[ENTRIES_PER_SUBLIST-1:0];
    descriptor_lower.min_rank = rank_merge(base_rank, base_occupied, entry_rank(insert_entry), 1'b1);
    // raised as the scrub raises it, because this commit overwrites any scrub of the sublist since the read
    if (time_known) base_eligibility = raise_eligibility(base_eligibility, time_now);
    descriptor_lower.min_eligibility = eligibility_merge(base_eligibility, base_occupied,
                                                         entry_eligibility(insert_entry), 1'b1,
                                                         time_now, time_known);
    word_lower = shifted_word[ENTRIES_PER_SUBLIST-1:0];

    // The old entries of a split divide 8 and 8 by slot and the new one joins its half, except at the tail. The
    // upper half sits one position below its shifted slots, so an upper half without the new entry keeps the
    // positions of its old word.
    bound_nine = move_bound == 5'd9;
    tail_split = move_bound[4];
    new_in_lower = bound_nine;
    // an upper half uses positions 7 to 15 and a tail split's entry position 0, so the others carry nothing
    for (int j = 0; j < ENTRIES_PER_SUBLIST; j++) begin
      lower_mask[j] = shifted_valid[j] && 5'(j) < move_bound;
      upper_mask[j] = 1'b0;
      word_upper[j] = '0;
      if (j == 0) word_upper[j] = shifted_word[16];
      else if (j >= 7) word_upper[j] = shifted_word[j+1];
      if (tail_split) begin
        if (j == 0) upper_mask[j] = shifted_valid[16];
      end else if (5'(j) + 5'd1 >= move_bound) begin
        upper_mask[j] = shifted_valid[j+1];
      end
    end
    lower = rest_of_word(lower_mask, shifted_word[ENTRIES_PER_SUBLIST-1:0], move_time);
    upper = rest_of_word(upper_mask, word_upper, move_time);
    lower_eligible = '0;
    upper_eligible = '0;
    for (int j = 0; j < ENTRIES_PER_SUBLIST; j++) begin
      if (current_mask[j] && move_word_eligible[j]) begin
        if (j < 8) begin
          if (lower_eligible != 2'd3) lower_eligible = lower_eligible + 2'd1;
        end else begin
          if (upper_eligible != 2'd3) upper_eligible = upper_eligible + 2'd1;
        end
      end
    end
    if (move_new_eligible) begin
      if (new_in_lower) begin
        if (lower_eligible != 2'd3) lower_eligible = lower_eligible + 2'd1;
      end else begin
        if (upper_eligible != 2'd3) upper_eligible = upper_eligible + 2'd1;
      end
    end
    lower.eligible_count = lower_eligible;
    upper.eligible_count = upper_eligible;
    for (int m = 0; m < 2; m++) begin
      lower_quad_valid[m] = move_pair_future_valid[2*m] || move_pair_future_valid[2*m+1];
      lower_quad[m] = earliest(move_pair_future_valid[2*m], move_pair_future[2*m],
                               move_pair_future_valid[2*m+1], move_pair_future[2*m+1]);
      upper_quad_valid[m] = move_pair_future_valid[4+2*m] || move_pair_future_valid[4+2*m+1];
      upper_quad[m] = earliest(move_pair_future_valid[4+2*m], move_pair_future[4+2*m],
                               move_pair_future_valid[4+2*m+1], move_pair_future[4+2*m+1]);
    end
    lower_future_valid = lower_quad_valid[0] || lower_quad_valid[1];
    lower_future = earliest(lower_quad_valid[0], lower_quad[0], lower_quad_valid[1], lower_quad[1]);
    upper_future_valid = upper_quad_valid[0] || upper_quad_valid[1];
    upper_future = earliest(upper_quad_valid[0], upper_quad[0], upper_quad_valid[1], upper_quad[1]);
    if (!move_new_eligible) begin
      if (new_in_lower) begin
        lower_future = earliest(lower_future_valid, lower_future, 1'b1, entry_eligibility(insert_entry));
        lower_future_valid = 1'b1;
      end else begin
        upper_future = earliest(upper_future_valid, upper_future, 1'b1, entry_eligibility(insert_entry));
        upper_future_valid = 1'b1;
      end
    end
    lower.future_valid = lower_future_valid;
    lower.future_min = lower_future;
    upper.future_valid = upper_future_valid;
    upper.future_min = upper_future;
    rest_lower = lower;
    rest_upper = upper;

    descriptor_upper.used = 1'b1;
    descriptor_upper.address = move.upper_address;
    descriptor_upper.min_rank = upper.first_rank[0];
    descriptor_upper.min_eligibility = rest_min_eligibility(upper);
    descriptor_upper.mask = upper_mask;
    if (move_split) begin
      descriptor_lower.mask = lower_mask;
      descriptor_lower.min_rank = lower.first_rank[0];
      descriptor_lower.min_eligibility = rest_min_eligibility(lower);
    end

    // a tail split leaves the full sublist's entries and minima as they are, and the new one alone
    if (tail_split) begin
      descriptor_lower.min_eligibility = base_eligibility;
      descriptor_upper.min_eligibility = entry_eligibility(insert_entry);
    end

    // held record
    record_place = remap_entry(record_address, record_position, move);
    if (move_split) begin
      record_rest = (record_place[SUBLIST_ADDR_W+POSITION_W-1:POSITION_W] == move.upper_address) ? upper : lower;
      record_rest = rest_exclude(record_rest, record_place[POSITION_W-1:0]);
      record_count = record_rest.count;
      record_rank = record_rest.first_rank[0];
      record_eligibility = rest_min_eligibility(record_rest);
    end else begin
      record_rest = '0;
      record_count = record_rest_count + 5'd1;
      record_rank = rank_merge(record_rest_rank, record_rest_count != 0, entry_rank(insert_entry), 1'b1);
      record_eligibility = eligibility_merge(record_rest_eligibility, record_rest_count != 0,
                                             entry_eligibility(insert_entry), 1'b1, time_now, time_known);
    end

    // extract in the same edge
    if (extract_here) begin
      if (move_split && record_place[SUBLIST_ADDR_W+POSITION_W-1:POSITION_W] == move.upper_address) begin
        descriptor_upper.mask[record_place[POSITION_W-1:0]] = 1'b0;
      end else begin
        descriptor_lower.mask[record_place[POSITION_W-1:0]] = 1'b0;
      end
    end
  end

  // engine word register, loaded only by inserts
  for (genvar j = 0; j < ENTRIES_PER_SUBLIST; j++) begin : g_slot
    logic   slot_clk;
    entry_t slot_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (word_arrives),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= raised_word[j];
    end

    assign engine_word[j] = slot_q;
  end

endmodule
